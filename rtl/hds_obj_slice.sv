module hds_obj_slice
  import hds_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mac_rst_n,
  input  logic        scan_en,
  input  obj_cmd_t    cmd,
  input  logic [31:0] operand,
  output logic        close_valid,
  output logic [31:0] close_data,
  input  bist_op_t    bist_op,
  output logic [31:0] bist_reply
);

  localparam logic [SUM_W-1:0] SUM_MAX = '1;
  localparam logic [EXT_W-1:0] EXT_MAX = '1;

  obj_op_e s0_op;
  logic [ID_W-1:0] s0_id;
  logic [31:0] s0_operand;

  obj_op_e s1_op;
  logic [ID_W-1:0] s1_id;
  logic [31:0] s1_operand;

  logic s2_new;
  logic s2_add;
  logic s2_fold_add;
  logic s2_fold_read;
  logic s2_close;
  logic [ID_W-1:0] s2_id;
  logic [31:0] s2_operand;

  logic sel_fwd;
  logic sel_w2;
  logic sel_w3;
  logic sel_cap;

  logic rd_en;
  logic wr_en;
  logic [31:0] rd_data;
  logic [31:0] cap_rec;

  logic [31:0] fwd_rec;
  logic [ID_W-1:0] fwd_id;
  logic fwd_wr;
  logic fwd_close;

  logic [31:0] w2_rec;
  logic [ID_W-1:0] w2_id;
  logic w2_wr;
  logic [31:0] w3_rec;

  logic [31:0] fold_rec;
  logic fold_clk;

  logic [31:0] base_rec;
  logic [31:0] add_rec;
  logic [SUM_W:0] sum_wide;
  logic [SUM_W-1:0] sum_new;
  logic [EXT_W-1:0] base_ext;
  logic [EXT_W-1:0] add_ext;
  logic [EXT_W-1:0] ext_new;
  logic [31:0] merged_rec;

  logic s1_match_s2;
  logic s1_match_fwd;
  logic s1_match_w2;

  logic bist_hold;
  logic bist_en;
  logic bist_read;
  logic bist_write;
  logic [ID_W-1:0] bist_addr;
  logic [31:0] bist_data;

  // S0 command register, with the read enable reset only at a clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_op <= OP_NONE;
    end else begin
      s0_op <= cmd.op;
    end
  end

  always_ff @(posedge clk) begin
    s0_id <= cmd.id;
    s0_operand <= operand;
  end

  always_ff @(posedge clk) begin
    if (!mac_rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= cmd.op inside {OP_ADD, OP_FOLD_READ, OP_FOLD_ADD, OP_CLOSE} && !bist_hold;
    end
  end

  // S1, the macro samples the read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_op <= OP_NONE;
    end else begin
      s1_op <= s0_op;
    end
  end

  always_ff @(posedge clk) begin
    s1_id <= s0_id;
    s1_operand <= s0_operand;
  end

  // forwarding selects, decided one stage ahead of the merge
  assign s1_match_s2 = (s2_new | s2_add) & (s1_id == s2_id);
  assign s1_match_fwd = fwd_wr & (s1_id == fwd_id);
  assign s1_match_w2 = w2_wr & (s1_id == w2_id);

  // S2 decoded operation, read word captured beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_new <= 1'b0;
      s2_add <= 1'b0;
      s2_fold_add <= 1'b0;
      s2_fold_read <= 1'b0;
      s2_close <= 1'b0;
      sel_fwd <= 1'b0;
      sel_w2 <= 1'b0;
      sel_w3 <= 1'b0;
      sel_cap <= 1'b0;
    end else begin
      s2_new <= s1_op == OP_NEW;
      s2_add <= s1_op inside {OP_ADD, OP_FOLD_ADD};
      s2_fold_add <= s1_op == OP_FOLD_ADD;
      s2_fold_read <= s1_op == OP_FOLD_READ;
      s2_close <= s1_op == OP_CLOSE;
      sel_fwd <= s1_match_s2;
      sel_w2 <= !s1_match_s2 & s1_match_fwd;
      sel_w3 <= !s1_match_s2 & !s1_match_fwd & s1_match_w2;
      sel_cap <= !s1_match_s2 & !s1_match_fwd & !s1_match_w2;
    end
  end

  always_ff @(posedge clk) begin
    s2_id <= s1_id;
    s2_operand <= s1_operand;
    cap_rec <= rd_data;
  end

  // newest of the three writes in flight, else the macro word
  assign base_rec = ({32{sel_fwd}} & fwd_rec)
                  | ({32{sel_w2}} & w2_rec)
                  | ({32{sel_w3}} & w3_rec)
                  | ({32{sel_cap}} & cap_rec);

  assign add_rec = s2_fold_add ? fold_rec : s2_operand;

  // channel sum
  assign sum_wide = {1'b0, base_rec[SUM_W-1:0]} + {1'b0, add_rec[SUM_W-1:0]};
  assign sum_new = sum_wide[SUM_W] ? SUM_MAX : sum_wide[SUM_W-1:0];

  // extent field of this slice
  assign base_ext = base_rec[31:SUM_W];
  assign add_ext = add_rec[31:SUM_W];

  if (SLICE == 0) begin : g_start
    assign ext_new = (add_ext < base_ext) ? add_ext : base_ext;
  end else if (SLICE == 2) begin : g_runs
    logic [EXT_W:0] runs_wide;
    assign runs_wide = {1'b0, base_ext} + {1'b0, add_ext};
    assign ext_new = runs_wide[EXT_W] ? EXT_MAX : runs_wide[EXT_W-1:0];
  end else begin : g_max
    assign ext_new = (add_ext > base_ext) ? add_ext : base_ext;
  end

  always_comb begin
    if (s2_new) begin
      merged_rec = s2_operand;
    end else if (s2_add) begin
      merged_rec = {ext_new, sum_new};
    end else begin
      merged_rec = base_rec;
    end
  end

  // S3 forward-sum register, written back at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_wr <= 1'b0;
      fwd_close <= 1'b0;
      w2_wr <= 1'b0;
    end else begin
      fwd_wr <= s2_new | s2_add;
      fwd_close <= s2_close;
      w2_wr <= fwd_wr;
    end
  end

  always_ff @(posedge clk) begin
    fwd_rec <= merged_rec;
    fwd_id <= s2_id;
    w2_rec <= fwd_rec;
    w2_id <= fwd_id;
    w3_rec <= w2_rec;
  end

  always_ff @(posedge clk) begin
    if (!mac_rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= (s2_new | s2_add) & !bist_hold;
    end
  end

  // child record of a fold, held until its fold add
  hds_clock_gate u_fold_gate (
    .clk    (clk),
    .en     (s2_fold_read),
    .test_en(scan_en),
    .gclk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_rec <= base_rec;
  end

  // record macro
  hds_sram_2p_256x32 u_rec (
    .clk       (clk),
    .rd_en     (rd_en),
    .rd_addr   (s0_id),
    .rd_data   (rd_data),
    .wr_en     (wr_en),
    .wr_addr   (fwd_id),
    .wr_data   (fwd_rec),
    .bist_en   (bist_en),
    .bist_read (bist_read),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .scan_en   (scan_en)
  );

  hds_bist_collar #(.MACRO(MACRO_SLICE0 + SLICE), .ADDR_W(ID_W)) u_rec_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .op         (bist_op),
    .captured   (cap_rec),
    .hold       (bist_hold),
    .reply      (bist_reply),
    .bist_en    (bist_en),
    .bist_access(),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // close output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= fwd_close;
    end
  end

  always_ff @(posedge clk) begin
    close_data <= fwd_rec;
  end

endmodule
