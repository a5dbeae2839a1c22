module hds_apb_regs
  import hds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output cfg_t        cfg,
  output logic        cfg_changed,
  input  logic        cfg_clear_sent,

  output logic        acc_req,
  output logic        acc_table,
  output logic        acc_write,
  output logic [8:0]  acc_index,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_err,
  input  logic [31:0] acc_rdata
);

  logic [9:0] word;
  logic is_cfg;
  logic is_minres;
  logic is_info;
  logic is_status;
  logic is_table;
  logic is_bist_ctrl;
  logic is_bist_read;
  logic start;
  logic remote;
  logic cfg_write;
  logic minres_write;
  logic set_clear;
  logic [7:0] word_write;
  logic [3:0] minres_load;
  logic acc_load;
  logic reply;
  logic [31:0] local_rdata;

  // gated clocks
  logic shift_clk;
  logic mask_clk;
  logic refch_clk;
  logic acc_clk;
  logic reply_clk;

  // address decode, word addresses
  assign word = paddr[11:2];
  assign is_cfg = word[9:3] == 7'd0;
  assign is_info = word == 10'h008;
  assign is_minres = word[9:2] == 8'h03;
  assign is_status = (word[9:6] == 4'h1) & (word[5:0] <= 6'(STAT_COUNT - 1));
  assign is_table = word[9];
  assign is_bist_ctrl = word == 10'h050;
  assign is_bist_read = (word == 10'h051) | ((word[9:5] == 5'h03) & (word[4:0] <= 5'd19));

  // first cycle of the access phase
  assign start = psel & penable & !pready & !acc_req;
  assign remote = is_table | ((is_status | is_bist_read) & !pwrite) | is_bist_ctrl;
  assign cfg_write = start & pwrite & is_cfg;
  assign minres_write = start & pwrite & is_minres;
  assign set_clear = cfg_write & (word[2:0] == 3'd0) & pwdata[1];

  // local read data
  always_comb begin
    local_rdata = '0;
    if (is_cfg) begin
      case (word[2:0])
        3'd0: local_rdata[1:0] = {cfg.clear, cfg.enable};
        3'd1: local_rdata[3:0] = cfg.shift;
        3'd2: local_rdata[3:0] = cfg.mask;
        3'd3: local_rdata[1:0] = cfg.refch;
        default: local_rdata[7:0] = cfg.k[word[1:0]];
      endcase
    end else if (is_info) begin
      local_rdata[3:0] = 4'(GROUP_WINDOW);
    end else if (is_minres) begin
      local_rdata[15:0] = cfg.minres[word[1:0]];
    end
  end

  // configuration registers, a clock gate a word. every gate in front of registers with a reset
  // stays open while the reset is low, because a simulator applies a reset that is low from the
  // start only at a clock edge
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_write[w] = cfg_write & (word[2:0] == 3'(w));
    end
    for (int j = 0; j < 4; j++) begin
      minres_load[j] = minres_write & (word[1:0] == 2'(j));
    end
  end

  // the enable bit alone is not worth a gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.enable <= CFG_DEFAULT.enable;
    end else if (word_write[0]) begin
      cfg.enable <= pwdata[0];
    end
  end

  hds_clock_gate u_shift_gate (
    .clk    (clk),
    .en     (word_write[1] | !rst_n),
    .test_en(scan_en),
    .gclk   (shift_clk)
  );

  hds_clock_gate u_mask_gate (
    .clk    (clk),
    .en     (word_write[2] | !rst_n),
    .test_en(scan_en),
    .gclk   (mask_clk)
  );

  hds_clock_gate u_refch_gate (
    .clk    (clk),
    .en     (word_write[3] | !rst_n),
    .test_en(scan_en),
    .gclk   (refch_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.shift <= CFG_DEFAULT.shift;
    end else begin
      cfg.shift <= pwdata[3:0];
    end
  end

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.mask <= CFG_DEFAULT.mask;
    end else begin
      cfg.mask <= pwdata[3:0];
    end
  end

  always_ff @(posedge refch_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.refch <= CFG_DEFAULT.refch;
    end else begin
      cfg.refch <= pwdata[1:0];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_k
    logic k_clk;

    hds_clock_gate u_gate (
      .clk    (clk),
      .en     (word_write[4+j] | !rst_n),
      .test_en(scan_en),
      .gclk   (k_clk)
    );

    always_ff @(posedge k_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg.k[j] <= CFG_DEFAULT.k[j];
      end else begin
        cfg.k[j] <= pwdata[7:0];
      end
    end
  end

  // minimum residuals
  for (genvar j = 0; j < 4; j++) begin : g_minres
    logic minres_clk;

    hds_clock_gate u_gate (
      .clk    (clk),
      .en     (minres_load[j] | !rst_n),
      .test_en(scan_en),
      .gclk   (minres_clk)
    );

    always_ff @(posedge minres_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg.minres[j] <= CFG_DEFAULT.minres[j];
      end else begin
        cfg.minres[j] <= pwdata[15:0];
      end
    end
  end

  // a clear request stays pending until the crossing has sent it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.clear <= 1'b0;
    end else if (set_clear) begin
      cfg.clear <= 1'b1;
    end else if (cfg_clear_sent) begin
      cfg.clear <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_changed <= 1'b0;
    end else begin
      cfg_changed <= cfg_write | minres_write;
    end
  end

  // status and table accesses go through the crossing
  assign acc_load = start & remote;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_req <= 1'b0;
    end else if (acc_load) begin
      acc_req <= 1'b1;
    end else if (acc_done) begin
      acc_req <= 1'b0;
    end
  end

  hds_clock_gate u_acc_gate (
    .clk    (clk),
    .en     (acc_load | !rst_n),
    .test_en(scan_en),
    .gclk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_table <= 1'b0;
      acc_write <= 1'b0;
      acc_index <= '0;
      acc_wdata <= '0;
    end else begin
      acc_table <= is_table;
      acc_write <= pwrite;
      acc_index <= is_table ? word[8:0] : {3'd0, word[5:0]};
      acc_wdata <= pwdata;
    end
  end

  // completion, one cycle after the start at the earliest
  assign reply = (start & !remote) | acc_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
    end else begin
      pready <= reply;
    end
  end

  hds_clock_gate u_reply_gate (
    .clk    (clk),
    .en     (reply | !rst_n),
    .test_en(scan_en),
    .gclk   (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (start & !remote) begin
      pslverr <= 1'b0;
      prdata <= local_rdata;
    end else begin
      pslverr <= acc_err;
      prdata <= acc_rdata;
    end
  end

endmodule
