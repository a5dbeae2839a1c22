`timescale 1ns/1ps

`ifndef FLAG_REG
`define FLAG_REG flag5
`endif
`ifndef FLAG_LATENCY
`define FLAG_LATENCY 5
`endif

module flag_latency_tb;

  localparam int A_CTRL = 'h000;
  localparam int A_STATUS = 'h100;
  localparam int LATENCY = `FLAG_LATENCY;
  localparam int WINDOW = 9;

  real core_period = 6.667;
  real apb_period = 25.0;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        apb_presetn = 1'b0;

  logic        smp_valid = 1'b0;
  logic [15:0] smp_ch [4] = '{default: '0};
  logic [15:0] smp_angle = '0;
  logic        smp_track = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        dfct_valid;
  logic [63:0] dfct_data;
  logic        haze_valid;
  logic [63:0] haze_data;
  logic [7:0]  scan_out;

  hds_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_apb    (clk_apb),
    .apb_presetn(apb_presetn),
    .smp_valid  (smp_valid),
    .smp_ch0    (smp_ch[0]),
    .smp_ch1    (smp_ch[1]),
    .smp_ch2    (smp_ch[2]),
    .smp_ch3    (smp_ch[3]),
    .smp_angle  (smp_angle),
    .smp_track  (smp_track),
    .dfct_valid (dfct_valid),
    .dfct_data  (dfct_data),
    .dfct_ready (1'b1),
    .haze_valid (haze_valid),
    .haze_data  (haze_data),
    .haze_ready (1'b1),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  int failures = 0;
  int passes = 0;

  // edges of clk_core since the start, and the run builder's flag register after each
  longint edges = 0;
  longint drive_edge = -1;
  logic [3:0] flag_at [longint];

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(apb_period / 2.0) clk_apb = ~clk_apb;
  end

  initial begin
    #200_000;
    $fatal(1, "FAIL: watchdog, the test did not end within 200 us");
  end

  event core_tick;
  event apb_tick;

  always @(posedge clk_core) begin
    edges <= edges + 1;
    #(core_period / 4.0);
    flag_at[edges] = dut.u_runb.`FLAG_REG;
    -> core_tick;
  end

  always @(core_tick) begin
    #0.1;
    if (drive_edge != edges + 1) begin
      smp_valid = 1'b0;
      smp_track = 1'b0;
    end
  end

  always @(posedge clk_apb) begin
    #(apb_period / 4.0);
    -> apb_tick;
  end

  task automatic apb_access(bit write, int addr, bit [31:0] wdata, output bit [31:0] rdata);
    @(apb_tick);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr[11:0];
    apb_pwdata = wdata;
    @(apb_tick);
    apb_penable = 1'b1;
    while (!apb_pready)
      @(apb_tick);
    rdata = apb_prdata;
    @(apb_tick);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // one set; returns the edge at which it enters the input register
  task automatic put(bit strobe, int bin, int x [4], output longint entry);
    @(core_tick);
    smp_valid = 1'b1;
    smp_track = strobe;
    smp_angle = 16'(128 * bin + 64);
    for (int c = 0; c < 4; c++)
      smp_ch[c] = 16'(x[c]);
    entry = edges + 1;
    drive_edge = entry;
  endtask

  task automatic put_level(bit strobe, int bin, int level);
    longint entry;
    int x [4];
    x = '{level, level, level, level};
    put(strobe, bin, x, entry);
  endtask

  // The set enters between two sets at the level, in a bin whose estimate lies at or above the level, so
  // that only this set can flag, and only on the channel given (none at -1). The flag register is read
  // after each of the WINDOW edges that follow the input register's edge.
  task automatic check_set(int bin, int level, int channel, int rise, bit gaps, string what);
    int x [4];
    longint entry;
    logic [3:0] seen [WINDOW + 1];
    string trace;
    bit good;

    put_level(0, bin, level);
    x = '{level, level, level, level};
    if (channel >= 0)
      x[channel] = level + rise;
    if (gaps)
      repeat (3) @(core_tick);
    put(0, bin, x, entry);
    if (gaps)
      repeat (3) @(core_tick);
    put_level(0, bin, level);
    repeat (WINDOW + 1)
      @(core_tick);

    good = 1;
    trace = "";
    for (int k = 1; k <= WINDOW; k++) begin
      logic [3:0] want;
      seen[k] = flag_at[entry + k];
      want = (channel >= 0 && k == LATENCY) ? 4'(1 << channel) : 4'b0;
      if (seen[k] !== want)
        good = 0;
      trace = {trace, $sformatf(" %0d:%b", k, seen[k])};
    end
    if (good) begin
      passes++;
      if (channel >= 0)
        $display("PASS: %s: %s[%0d] high %0d edges after the input register's edge and low at the others (%s)",
                 what, `"`FLAG_REG`", channel, LATENCY, trace.substr(1, trace.len() - 1));
      else
        $display("PASS: %s: %s low at all %0d edges after the input register's edge", what, `"`FLAG_REG`", WINDOW);
    end else begin
      failures++;
      $display("FAIL: %s: %s after edges 1 to %0d from the input register's edge:%s, expected %s only at edge %0d",
               what, `"`FLAG_REG`", WINDOW, trace, channel >= 0 ? $sformatf("bit %0d", channel) : "no bit", LATENCY);
    end
  endtask

  initial begin
    bit [31:0] status;
    void'($value$plusargs("period_ns=%f", core_period));

    // reset, sweep, ENABLE
    repeat (8) @(core_tick);
    @(apb_tick);
    apb_presetn = 1'b1;
    @(core_tick);
    rst_core_n = 1'b1;
    repeat (10) @(apb_tick);
    status = 0;
    while (!status[0])
      apb_access(0, A_STATUS, 0, status);
    apb_access(1, A_CTRL, 1, status);
    repeat (100) @(core_tick);

    // learning track: bin 20 at 2000, the others stay at zero with a MAD of zero
    put_level(1, 20, 2000);
    for (int i = 0; i < 40; i++)
      put_level(0, 20, 2000);
    put_level(1, 10, 0);

    // sets that must flag, on each channel, back to back and between idle cycles
    for (int c = 0; c < 4; c++) begin
      check_set(30 + 4 * c, 0, c, 1000, 0, $sformatf("channel %0d, sets back to back", c));
      check_set(32 + 4 * c, 0, c, 1000, 1, $sformatf("channel %0d, idle cycles around the set", c));
    end

    // sets that must not flag: samples 500 below the estimate of bin 20, and at the estimate of bin 50
    check_set(20, 1500, -1, 0, 0, "residual near -500");
    check_set(50, 0, -1, 0, 1, "residual 0");

    if (failures > 0)
      $fatal(1, "FAIL: flag latency %0d, %0d of %0d checks failed", LATENCY, failures, failures + passes);
    $display("PASS: flag latency %0d, %0d checks", LATENCY, passes);
    $finish;
  end

endmodule
