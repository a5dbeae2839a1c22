`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_PERIOD = 6.667;
  localparam real APB_PERIOD = 25.0;

  localparam logic [11:0] A_STATUS = 12'h100;
  localparam logic [11:0] A_BIST_CTRL = 12'h140;
  localparam logic [11:0] A_BIST_STATUS = 12'h144;
  localparam logic [11:0] A_BIST_MASK0 = 12'h180;
  localparam logic [11:0] A_BIST_ADDR0 = 12'h184;

  localparam int MACROS = 10;
  localparam int TEST_LIMIT = 20000;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        apb_presetn = 1'b0;

  logic        smp_valid = 1'b0;
  logic [15:0] smp_ch [4] = '{default: '0};
  logic [15:0] smp_angle = '0;

  logic        dfct_valid;
  logic [63:0] dfct_data;
  logic        haze_valid;
  logic [63:0] haze_data;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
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
    .smp_track  (1'b0),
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

  // clocks
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  longint cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  int errors = 0;

  // Sets arrive in every cycle from just before the start until DONE is read. The core ignores them,
  // but the profile read enable once followed smp_valid, which the wrappers' quiet-cycle assertions
  // must see held low.
  bit sets_on = 1'b0;

  always @(negedge clk_core) begin
    smp_valid = sets_on;
    smp_angle = smp_angle + 16'd64;
    foreach (smp_ch[channel])
      smp_ch[channel] = 16'($urandom_range(900, 30000));
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // host accesses
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 3000);
    if (apb_pready !== 1'b1)
      fail($sformatf("no pready for the access at 0x%03x", addr));
    rdata = apb_prdata;
    error = apb_pslverr !== 1'b0;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_access(1'b0, addr, '0, data, error);
    if (error)
      fail($sformatf("read of 0x%03x ended with pslverr", addr));
  endtask

  // fault cases
  int expected_macro = -1;
  logic [31:0] expected_mask = '0;
  logic [8:0] expected_address = '0;

  function automatic void place(string name, macro_fault::kind_t kind, string unit, int address, int bit_index,
                                bit value, int aggressor = 0, int aggressor_bit = 0);
    macro_fault::kind = kind;
    macro_fault::unit = unit;
    macro_fault::address = address;
    macro_fault::bit_index = bit_index;
    macro_fault::value = value;
    macro_fault::aggressor = aggressor;
    macro_fault::aggressor_bit = aggressor_bit;
    if (kind == macro_fault::NONE)
      $display("mbist: case %s, no fault", name);
    else
      $display("mbist: case %s, %s in %s at 0x%03x bit %0d", name, kind.name(), unit, address, bit_index);
  endfunction

  function automatic void expect_failure(int macro, logic [31:0] mask, logic [8:0] address);
    expected_macro = macro;
    expected_mask = mask;
    expected_address = address;
  endfunction

  // The expectations follow March C- on each background, solid then checkerboard: M0 up w0, M1 up
  // (r0, w1), M2 up (r1, w0), M3 down (r0, w1), M4 down (r1, w0), M5 up r0. The first failing address
  // is that of the first read in time that differs, and the mask gathers every read of both backgrounds.
  function automatic bit choose(string name);
    case (name)
      // Cell 0x0a7 bit 13 stuck at 1 stays 1 after M0. The r0 of M1 at 0x0a7 is the first read that
      // differs, and only bit 13 ever differs.
      "stuck_profile": begin
        place(name, macro_fault::STUCK, "u_ch2", 'h0a7, 13, 1'b1);
        expect_failure(2, 32'h0000_2000, 9'h0a7);
      end

      // Cell 0x0ff bit 0 stuck at 0 passes M1's r0. M2's r1 at 0x0ff, the last word of the slice,
      // is the first read that differs.
      "stuck_slice_top": begin
        place(name, macro_fault::STUCK, "u_obj3", 'h0ff, 0, 1'b0);
        expect_failure(8, 32'h0000_0001, 9'h0ff);
      end

      // Cell 0x1f0 bit 30 cannot rise. M1's w1 leaves it at 0, so M2's r1 at 0x1f0 is the first read
      // that differs. In the checkerboard, where B(0x1f0) is 0x5555_5555, M0's w0 already fails to
      // set the bit, and again only bit 30 differs.
      "transition_table": begin
        place(name, macro_fault::TRANSITION, "u_class", 'h1f0, 30, 1'b1);
        expect_failure(9, 32'h4000_0000, 9'h1f0);
      end

      // A rise of cell 0x040 bit 7 forces cell 0x13b bit 22 to 0. Only the descending M3 writes the
      // aggressor after the victim's w1, so the first read that differs is M4's r1 at 0x13b. The
      // checkerboard rises bit 7 the same way (0x5555_5555 to 0xaaaa_aaaa), with victim bit 22 set
      // in ~B(0x13b) = 0x5555_5555.
      "coupling_store": begin
        place(name, macro_fault::COUPLING, "u_group", 'h13b, 22, 1'b0, 'h040, 7);
        expect_failure(4, 32'h0040_0000, 9'h13b);
      end

      // Address 0x0c6 reaches word 0x021. M1's w1 at 0x021 sets the shared word, so M1's r0 at 0x0c6
      // differs in all 32 bits.
      "decoder_slice": begin
        place(name, macro_fault::DECODER, "u_obj1", 'h021, 0, 1'b0, 'h0c6);
        expect_failure(6, 32'hffff_ffff, 9'h0c6);
      end

      // Read data bit 17 stuck at 0 passes every r0 of the solid background. M2's r1 at address 0
      // is the first read that differs.
      "read_line_profile": begin
        place(name, macro_fault::READ_LINE, "u_ch0", 0, 17, 1'b0);
        expect_failure(0, 32'h0002_0000, 9'h000);
      end

      "none": begin
        place(name, macro_fault::NONE, "", 0, 0, 1'b0);
      end

      default:
        return 1'b0;
    endcase
    return 1'b1;
  endfunction

  initial begin
    string name;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int polls;
    longint started;

    if (!$value$plusargs("case=%s", name) || !choose(name)) begin
      $display("ERROR: no fault case named '%s'", name);
      $display("MBIST FAIL");
      $finish;
    end

    // reset, then the clear sweep of 516 cycles
    repeat (8) @(negedge clk_apb);
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (10) @(negedge clk_apb);
    polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls++;
    end while (!status[0] && polls < 400);
    if (!status[0])
      fail("the clear sweep did not end");

    // start, no injection
    sets_on = 1'b1;
    apb_access(1'b1, A_BIST_CTRL, 32'h1, data, error);
    if (error)
      fail("the start write ended with pslverr");
    started = cycle;

    polls = 0;
    do begin
      reg_read(A_BIST_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && cycle - started < TEST_LIMIT);
    sets_on = 1'b0;
    if (status[1] === 1'b1)
      $display("mbist: DONE read %0d clk_core cycles after the start write", cycle - started);
    else
      fail($sformatf("no DONE within %0d cycles, BIST_STATUS 0x%08x", TEST_LIMIT, status));

    // a renamed unit would leave the fault nowhere
    if (macro_fault::placements != (expected_macro >= 0))
      fail($sformatf("the fault was placed in %0d macros, expected %0d", macro_fault::placements,
                     expected_macro >= 0));

    // status, then each macro's mask and first failing address
    begin
      logic [31:0] expected_status;
      expected_status = 32'h2;
      if (expected_macro >= 0)
        expected_status |= 32'h4 | (32'h1 << (16 + expected_macro));
      if (status !== expected_status)
        fail($sformatf("BIST_STATUS reads 0x%08x, expected 0x%08x", status, expected_status));
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      logic [31:0] mask;
      logic [31:0] address;
      logic [31:0] want_mask;
      logic [31:0] want_address;
      reg_read(A_BIST_MASK0 + 12'(8 * macro), mask);
      reg_read(A_BIST_ADDR0 + 12'(8 * macro), address);
      want_mask = macro == expected_macro ? expected_mask : '0;
      want_address = macro == expected_macro ? 32'(expected_address) : '0;
      if (mask != 0 || macro == expected_macro)
        $display("mbist: macro %0d mask 0x%08x first address 0x%03x", macro, mask, address);
      if (mask !== want_mask || address !== want_address)
        fail($sformatf("macro %0d reports mask 0x%08x at 0x%03x, expected 0x%08x at 0x%03x", macro, mask,
                       address, want_mask, want_address));
    end

    if (errors == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR: the run did not end in time");
    $display("MBIST FAIL");
    $finish;
  end

endmodule
