module hds_haze_out
  import hds_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  ctl_t                  ctl,
  input  logic [3:0][SMP_W-1:0] leave_est,

  output logic                  haze_valid,
  output logic [63:0]           haze_data,
  input  logic                  haze_ready,

  output logic                  ev_haze,

  input  logic                  flush,
  output logic                  haze_idle
);

  localparam int FIFO_AW = $clog2(HAZE_FIFO_DEPTH);

  // record rule (e1)
  logic prev_valid;
  logic [BIN_W-1:0] prev_bin;
  logic recorded;
  logic [BIN_W-1:0] record_bin;
  logic [BIN_W:0] records;
  logic [BIN_W-1:0] leave_step;
  logic [BIN_W-1:0] record_step;
  logic forward;
  logic in_order;
  logic fire;

  // aligned with the channels' write registers (e2 to e4)
  logic fire2;
  logic fire3;
  logic fire4;

  // haze fifo
  logic [HAZE_FIFO_DEPTH-1:0][63:0] fifo_mem;
  logic [FIFO_AW-1:0] wr_ptr;
  logic [FIFO_AW-1:0] rd_ptr;
  logic [FIFO_AW:0] used;
  logic full;
  logic push;
  logic pop;

  // a taken set in another bin leaves the previous one; the leave is judged
  // in the track of the previous set, before a strobe set clears the track
  assign leave_step = ctl.bin - prev_bin;
  assign record_step = prev_bin - record_bin;
  assign forward = leave_step != '0 && !leave_step[BIN_W-1];
  assign in_order = !recorded || (record_step != '0 && !record_step[BIN_W-1]);
  assign fire = ctl.take && prev_valid && forward && in_order && !records[BIN_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
      recorded <= 1'b0;
      records <= '0;
    end else if (ctl.sweep) begin
      prev_valid <= 1'b0;
      recorded <= 1'b0;
      records <= '0;
    end else if (ctl.take) begin
      prev_valid <= 1'b1;
      recorded <= !ctl.first && (recorded || fire);
      records <= ctl.first ? '0 : records + (BIN_W + 1)'(fire);
    end
  end

  always_ff @(posedge clk) begin
    if (ctl.take) begin
      prev_bin <= ctl.bin;
    end
    if (fire) begin
      record_bin <= prev_bin;
    end
  end

  // the estimates reach the write registers three cycles after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire2 <= 1'b0;
      fire3 <= 1'b0;
      fire4 <= 1'b0;
    end else begin
      fire2 <= fire & !flush;
      fire3 <= fire2 & !flush;
      fire4 <= fire3 & !flush;
    end
  end

  // haze fifo
  assign full = used == (FIFO_AW + 1)'(HAZE_FIFO_DEPTH);
  assign push = fire4 && !full && !flush;
  assign pop = haze_valid && haze_ready;

  // one clock gate an entry, so the stored bits need no hold mux
  for (genvar i = 0; i < HAZE_FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;

    hds_clock_gate u_gate (
      .clk    (clk),
      .en     (push && wr_ptr == FIFO_AW'(i)),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= leave_est;
    end

    assign fifo_mem[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      used <= '0;
      ev_haze <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + FIFO_AW'(push);
      rd_ptr <= rd_ptr + FIFO_AW'(pop);
      used <= used + (FIFO_AW + 1)'(push) - (FIFO_AW + 1)'(pop);
      ev_haze <= fire4 && full;
    end
  end

  assign haze_valid = used != '0;

  // nothing waits at the port or is about to enter the fifo, for the self-test start
  assign haze_idle = used == '0 && !fire4;
  assign haze_data = fifo_mem[rd_ptr];

endmodule
