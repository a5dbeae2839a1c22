`timescale 1ns/1ps

module reset_sync_tb;

  localparam real CORE_PERIOD = 6.667;
  localparam real APB_PERIOD = 25.0;
  localparam int PULSES = 64;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        scan_en = 1'b0;

  logic        dfct_valid;
  logic [63:0] dfct_data;
  logic        haze_valid;
  logic [63:0] haze_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  hds_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_apb    (clk_apb),
    .apb_presetn(apb_presetn),
    .smp_valid  (1'b0),
    .smp_ch0    (16'd0),
    .smp_ch1    (16'd0),
    .smp_ch2    (16'd0),
    .smp_ch3    (16'd0),
    .smp_angle  (16'd0),
    .smp_track  (1'b0),
    .dfct_valid (dfct_valid),
    .dfct_data  (dfct_data),
    .dfct_ready (1'b1),
    .haze_valid (haze_valid),
    .haze_data  (haze_data),
    .haze_ready (1'b1),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // clocks
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  real core_edge_time = -1.0;
  real apb_edge_time = -1.0;
  int core_edges = 0;
  int core_releases = 0;
  int apb_releases = 0;
  int clears = 0;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_edges++;
  end

  always @(posedge clk_apb)
    apb_edge_time = $realtime;

  // The reset pins are timed on their own clocks with a bound and no hold check. These assertions back
  // that: a pin clears its synchronized reset without a clock, and is released only through two stages
  // on a clock edge.
  always @(negedge rst_core_n) begin
    #0.01;
    core_reset_clears_at_once: assert (!dut.u_core_rst.rst_out_n)
      else $error("core_reset_clears_at_once: rst_core_n fell at %0t and the synchronized core reset is still released",
                  $realtime - 0.01);
    clears++;
  end

  always @(negedge apb_presetn) begin
    #0.01;
    apb_reset_clears_at_once: assert (!dut.u_apb_rst.rst_out_n)
      else $error("apb_reset_clears_at_once: apb_presetn fell at %0t and the synchronized APB reset is still released",
                  $realtime - 0.01);
    clears++;
  end

  always @(posedge dut.u_core_rst.rst_out_n) begin
    core_reset_releases_on_edge: assert ($realtime == core_edge_time)
      else $error("core_reset_releases_on_edge: the synchronized core reset rose at %0t, off the clk_core edge at %0t",
                  $realtime, core_edge_time);
    core_releases++;
  end

  always @(posedge dut.u_apb_rst.rst_out_n) begin
    apb_reset_releases_on_edge: assert ($realtime == apb_edge_time)
      else $error("apb_reset_releases_on_edge: the synchronized APB reset rose at %0t, off the clk_apb edge at %0t",
                  $realtime, apb_edge_time);
    apb_releases++;
  end

  core_reset_release_depth: assert property (@(posedge clk_core)
    $rose(dut.u_core_rst.rst_out_n) |-> $past(rst_core_n, 1) && $past(rst_core_n, 2))
    else $error("core_reset_release_depth: the synchronized core reset rose before rst_core_n was high at two clk_core edges");

  apb_reset_release_depth: assert property (@(posedge clk_apb)
    $rose(dut.u_apb_rst.rst_out_n) |-> $past(apb_presetn, 1) && $past(apb_presetn, 2))
    else $error("apb_reset_release_depth: the synchronized APB reset rose before apb_presetn was high at two clk_apb edges");

  // the macro reset takes both edges of rst_core_n through two stages
  macro_reset_depth: assert property (@(posedge clk_core) core_edges > 2 |-> dut.mac_rst_n == $past(rst_core_n, 2))
    else $error("macro_reset_depth: the macro reset is not rst_core_n as it was two clk_core edges before");

  // Pulses on either pin or both, asserted and released at phases that step by the golden ratio through
  // each clock's period, so that edges fall near and far from the clocks.
  function automatic real phase(int index, real period);
    real step;
    step = 0.618034 * index;
    return period * (step - $floor(step));
  endfunction

  initial begin
    repeat (4)
      @(posedge clk_apb);
    #(phase(1, APB_PERIOD));
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;

    for (int pulse = 0; pulse < PULSES; pulse++) begin
      repeat (3 + pulse % 4)
        @(posedge clk_apb);
      #(phase(2 * pulse, APB_PERIOD));
      if (pulse % 3 != 1)
        rst_core_n = 1'b0;
      if (pulse % 3 != 0)
        apb_presetn = 1'b0;
      repeat (1 + pulse % 3)
        @(posedge clk_core);
      #(phase(2 * pulse + 1, CORE_PERIOD));
      rst_core_n = 1'b1;
      #(phase(3 * pulse + 2, APB_PERIOD));
      apb_presetn = 1'b1;
    end

    repeat (6)
      @(posedge clk_apb);
    if (core_releases < PULSES / 2 || apb_releases < PULSES / 2)
      $error("reset_sync: only %0d core and %0d APB releases were seen", core_releases, apb_releases);
    $display("reset_sync: %0d clears, %0d core and %0d APB releases", clears, core_releases, apb_releases);
    $display("RESET SYNC DONE");
    $finish;
  end

endmodule
