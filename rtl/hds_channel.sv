module hds_channel
  import hds_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mac_rst_n,
  input  logic             scan_en,

  input  logic             smp_valid,
  input  logic [SMP_W-1:0] smp_x,
  input  logic [BIN_W-1:0] smp_bin,

  input  ctl_t             ctl,
  input  logic [7:0]       k,
  input  logic [15:0]      minres,

  output logic             flag,
  output logic             above,
  output logic [SMP_W-1:0] pres,
  output logic [SMP_W-1:0] leave_est,

  // self-test stream, passed on outward, and the replies passed inward
  input  bist_op_t         bist_in,
  output bist_op_t         bist_op,
  input  logic [31:0]      reply_in,
  input  logic [31:0]      slice_reply,
  output logic [31:0]      reply_out
);

  // input register (e0)
  logic rd_en;
  logic [BIN_W-1:0] rd_addr;
  logic [SMP_W-1:0] x0;

  // e1
  logic [SMP_W-1:0] x1;
  logic [15:0] dither_q;
  logic [15:0] dither;
  logic [15:0] dither_mask;
  logic last_valid;
  logic [BIN_W-1:0] last_bin;
  logic cont;
  logic leave;
  logic [BIN_W-1:0] wr_addr_next;
  logic hit_state;
  logic hit_w1;
  logic hit_w2;
  logic hit_w3;

  // e2
  logic [31:0] rd_data;
  logic [31:0] cap;
  logic take2;
  logic learn2;
  logic leave2;
  logic [BIN_W-1:0] leave_addr2;
  logic [3:0] shift2;
  logic [7:0] k2;
  logic [15:0] minres2;
  logic [SMP_W-1:0] x2;
  logic [SMP_W:0] xr2;
  logic [14:0] r2;
  logic cont2;
  logic sel_state;
  logic sel_w1;
  logic sel_w2;
  logic sel_w3;
  logic sel_cap;

  // profile stage (e3)
  logic [31:0] profile;
  logic sel_filt;
  logic take3;
  logic learn3;
  logic leave3;
  logic [BIN_W-1:0] leave_addr3;
  logic [3:0] shift3;
  logic [7:0] k3;
  logic [15:0] minres3;
  logic [SMP_W-1:0] x3;
  logic [SMP_W:0] xr3;
  logic [14:0] r3;

  // filter
  logic [31:0] state;
  logic [15:0] est;
  logic [15:0] mad;
  logic signed [SMP_W:0] res;
  logic [SMP_W-1:0] dev;
  logic signed [SMP_W+1:0] est_diff;
  logic signed [SMP_W+1:0] mad_diff;
  logic [15:0] est_step;
  logic [15:0] mad_step;
  logic [15:0] est_next;
  logic [15:0] mad_next;

  // e4
  logic [15:0] filt_est;
  logic [15:0] filt_mad;
  logic [SMP_W-1:0] dev_prev;
  logic signed [SMP_W:0] res4;
  logic [15:0] mad4;
  logic [7:0] k4;
  logic [15:0] minres4;
  logic take4;
  logic learn4;

  // flag, formed in the transport stage
  logic [23:0] limit;
  logic over;

  // write-back pipeline
  logic wr_en;
  logic [BIN_W-1:0] wr_addr;
  logic [31:0] wr_data;
  logic [BIN_W-1:0] w2_addr;
  logic [31:0] w2_data;
  logic [31:0] w3_data;

  // self-test
  logic stage_hold;
  logic stage_enable;
  logic stage_read;
  logic stage_write;
  logic stage_clear;
  bist_query_e stage_query;
  logic [3:0] stage_macro;
  logic [8:0] stage_addr;
  logic [1:0] stage_pattern;
  logic [BIST_MACROS-1:0] stage_inject;
  logic stage_clk;
  logic reply_clk;
  logic bist_hold;
  logic [31:0] collar_reply;
  logic bist_en;
  logic bist_read;
  logic bist_write;
  logic [BIN_W-1:0] bist_addr;
  logic [31:0] bist_data;

  // input register and profile read
  always_ff @(posedge clk) begin
    if (!mac_rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= smp_valid && !bist_hold;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= smp_bin;
    x0 <= smp_x;
    x1 <= x0;
  end

  hds_sram_2p_512x32 u_prof (
    .clk       (clk),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .bist_en   (bist_en),
    .bist_read (bist_read),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .scan_en   (scan_en)
  );

  // dither generator
  // the register holds the lfsr value xor the seed, so that it resets to zero
  // without a set flip-flop
  logic [15:0] lfsr;
  assign lfsr = dither_q ^ DITHER_SEED[CHANNEL];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither_q <= '0;
    end else if (ctl.sweep) begin
      dither_q <= '0;
    end else if (ctl.take) begin
      dither_q <= (lfsr >> 1) ^ (lfsr[0] ? DITHER_TAPS : 16'h0) ^ DITHER_SEED[CHANNEL];
    end
  end

  assign dither_mask = ~(16'hFFFF << ctl.shift);
  assign dither = lfsr & dither_mask;

  // visit tracking at e1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (ctl.sweep) begin
      last_valid <= 1'b0;
    end else if (ctl.take) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl.take) begin
      last_bin <= ctl.bin;
    end
  end

  assign cont = ctl.take && last_valid && last_bin == ctl.bin;
  assign leave = ctl.take && last_valid && last_bin != ctl.bin;

  // forwarding select, one stage ahead of the profile stage. a read misses any
  // write-back that reaches the macro at or after its own edge (distances 1 to 4),
  // and at the profile stage that word is still in the filter state (1) or in w1,
  // w2 or w3 (2 to 4). held words equal the macro's once a sweep has filled them,
  // so the write registers are compared whether or not they write, but the filter
  // state only on a real leave, since it is stale after a sweep.
  assign wr_addr_next = leave3 ? leave_addr3 : (ctl.sweep_write ? ctl.sweep_addr : wr_addr);

  assign hit_state = leave2 && leave_addr2 == ctl.bin;
  assign hit_w1 = wr_addr_next == ctl.bin;
  assign hit_w2 = wr_addr == ctl.bin;
  assign hit_w3 = w2_addr == ctl.bin;

  always_ff @(posedge clk) begin
    cont2 <= cont;
    sel_state <= hit_state;
    sel_w1 <= !hit_state && hit_w1;
    sel_w2 <= !hit_state && !hit_w1 && hit_w2;
    sel_w3 <= !hit_state && !hit_w1 && !hit_w2 && hit_w3;
    sel_cap <= !hit_state && !hit_w1 && !hit_w2 && !hit_w3;
  end

  // e2 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take2 <= 1'b0;
      learn2 <= 1'b0;
      leave2 <= 1'b0;
    end else begin
      take2 <= ctl.take;
      learn2 <= ctl.learn;
      leave2 <= leave;
    end
  end

  always_ff @(posedge clk) begin
    cap <= rd_data;
    leave_addr2 <= last_bin;
    shift2 <= ctl.shift;
    k2 <= k;
    minres2 <= minres;
    x2 <= x1;
    xr2 <= x1 + dither;
    r2 <= dither[14:0];
  end

  // profile stage
  always_ff @(posedge clk) begin
    profile <= ({32{sel_state}} & {filt_est, filt_mad})
             | ({32{sel_w1}} & wr_data)
             | ({32{sel_w2}} & w2_data)
             | ({32{sel_w3}} & w3_data)
             | ({32{sel_cap}} & cap);
    sel_filt <= cont2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take3 <= 1'b0;
      learn3 <= 1'b0;
      leave3 <= 1'b0;
    end else begin
      take3 <= take2;
      learn3 <= learn2;
      leave3 <= leave2;
    end
  end

  always_ff @(posedge clk) begin
    leave_addr3 <= leave_addr2;
    shift3 <= shift2;
    k3 <= k2;
    minres3 <= minres2;
    x3 <= x2;
    xr3 <= xr2;
    r3 <= r2;
  end

  // filter
  assign state = sel_filt ? {filt_est, filt_mad} : profile;
  assign est = state[31:16];
  assign mad = state[15:0];

  assign res = $signed({1'b0, x3}) - $signed({1'b0, est});
  assign dev = res[SMP_W] ? 16'(-res) : res[SMP_W-1:0];

  assign est_diff = $signed({1'b0, xr3}) - $signed({2'b0, est});
  assign est_step = 16'(est_diff >>> shift3);
  assign est_next = est + est_step;

  // the mad is stepped only while a visit continues, so it can take filt_mad directly
  assign mad_diff = $signed({2'b0, dev_prev}) + $signed({3'b0, r3}) - $signed({2'b0, filt_mad});
  assign mad_step = 16'(mad_diff >>> shift3);
  assign mad_next = sel_filt ? filt_mad + mad_step : mad;

  always_ff @(posedge clk) begin
    if (take3) begin
      filt_est <= est_next;
      filt_mad <= mad_next;
      dev_prev <= dev;
    end
  end

  // flag operands (e4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take4 <= 1'b0;
      learn4 <= 1'b0;
    end else begin
      take4 <= take3;
      learn4 <= learn3;
    end
  end

  always_ff @(posedge clk) begin
    res4 <= res;
    mad4 <= mad;
    k4 <= k3;
    minres4 <= minres3;
  end

  // residual detector outputs, registered at e5 by the run builder
  assign limit = k4 * mad4;
  assign over = {4'b0, res4[SMP_W-1:0], 4'b0} > limit;

  assign flag = take4 && !learn4 && !res4[SMP_W] && over;
  assign above = !res4[SMP_W] && res4[SMP_W-1:0] > minres4;
  assign pres = res4[SMP_W] ? '0 : res4[SMP_W-1:0];

  // write-back of the state that leaves its bin, or a clear sweep word
  always_ff @(posedge clk) begin
    if (!mac_rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= (leave3 || ctl.sweep_write) && !bist_hold;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= wr_addr_next;
    if (leave3) begin
      wr_data <= {filt_est, filt_mad};
    end else if (ctl.sweep_write) begin
      wr_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    w2_addr <= wr_addr;
    w2_data <= wr_data;
    w3_data <= w2_data;
  end

  assign leave_est = wr_data[31:16];

  // self-test stream stage of this tile
  always_ff @(posedge clk) begin
    if (!mac_rst_n) begin
      stage_hold <= 1'b0;
      stage_enable <= 1'b0;
      stage_read <= 1'b0;
      stage_write <= 1'b0;
      stage_clear <= 1'b0;
      stage_query <= QUERY_NONE;
    end else begin
      stage_hold <= bist_in.hold;
      stage_enable <= bist_in.enable;
      stage_read <= bist_in.read;
      stage_write <= bist_in.write;
      stage_clear <= bist_in.clear;
      stage_query <= bist_in.query;
    end
  end

  always_ff @(posedge clk) begin
    stage_macro <= bist_in.query_macro;
  end

  hds_clock_gate u_stage_gate (
    .clk    (clk),
    .en     (bist_in.hold),
    .test_en(scan_en),
    .gclk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_addr <= bist_in.addr;
    stage_pattern <= bist_in.pattern;
    stage_inject <= bist_in.inject;
  end

  assign bist_op = '{hold: stage_hold, enable: stage_enable, read: stage_read, write: stage_write,
                     clear: stage_clear, query: stage_query, query_macro: stage_macro, addr: stage_addr,
                     pattern: stage_pattern, inject: stage_inject};

  hds_bist_collar #(.MACRO(CHANNEL), .ADDR_W(BIN_W)) u_prof_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .op         (bist_op),
    .captured   (cap),
    .hold       (bist_hold),
    .reply      (collar_reply),
    .bist_en    (bist_en),
    .bist_access(),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // reply stage of this tile, loaded while a register read is under way
  hds_clock_gate u_reply_gate (
    .clk    (clk),
    .en     (stage_query != QUERY_NONE),
    .test_en(scan_en),
    .gclk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_out <= reply_in | slice_reply | collar_reply;
  end

endmodule
