`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 6.667;
  localparam real APB_PERIOD = 25.0;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_SHIFT = 12'h004;
  localparam logic [11:0] A_INFO = 12'h020;
  localparam logic [11:0] A_STATUS = 12'h100;
  localparam logic [11:0] A_SETS = 12'h104;
  localparam logic [11:0] A_TABLE = 12'h800;

  localparam int TRACKS = 4;
  localparam int SETS_PER_TRACK = 48;
  localparam int BACKGROUND = 1000;
  localparam int PEAK = 30000;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        apb_presetn = 1'b0;

  logic        smp_valid = 1'b0;
  logic [15:0] smp_ch0 = '0;
  logic [15:0] smp_ch1 = '0;
  logic [15:0] smp_ch2 = '0;
  logic [15:0] smp_ch3 = '0;
  logic [15:0] smp_angle = '0;
  logic        smp_track = 1'b0;

  logic        dfct_valid;
  logic [63:0] dfct_data;
  logic        dfct_ready = 1'b1;
  logic        haze_valid;
  logic [63:0] haze_data;
  logic        haze_ready = 1'b1;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hds_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_apb    (clk_apb),
    .apb_presetn(apb_presetn),
    .smp_valid  (smp_valid),
    .smp_ch0    (smp_ch0),
    .smp_ch1    (smp_ch1),
    .smp_ch2    (smp_ch2),
    .smp_ch3    (smp_ch3),
    .smp_angle  (smp_angle),
    .smp_track  (smp_track),
    .dfct_valid (dfct_valid),
    .dfct_data  (dfct_data),
    .dfct_ready (dfct_ready),
    .haze_valid (haze_valid),
    .haze_data  (haze_data),
    .haze_ready (haze_ready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // output checks, from the release of both resets on
  bit checking = 1'b0;
  int errors = 0;
  int core_checks = 0;
  int apb_checks = 0;
  int dfct_records = 0;
  int haze_records = 0;
  int apb_transfers = 0;

  function automatic void unknown(string name, logic [63:0] value);
    errors++;
    if (errors <= 20)
      $error("%0.3f ns: %s is unknown after reset (%h)", $realtime, name, value);
  endfunction

  // BIST enable pins, from the fifth clk_core edge after the core reset pin fell: two edges for the
  // macro reset, one for the access enables and one more for BIST_EN
  localparam int BIST_MACROS = 10;
  localparam int BIST_CHECK_EDGE = 5;

  int core_edges = 0;
  int bist_macros = 0;
  int bist_checks = 0;

  always @(posedge clk_core)
    core_edges <= core_edges + 1;

  function automatic void bist_pin(string name, logic value);
    bist_checks++;
    if ($isunknown(value))
      unknown(name, 64'(value));
    else if (value) begin
      errors++;
      if (errors <= 20)
        $error("%0.3f ns: %s is high after reset", $realtime, name);
    end
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(dfct_valid))
        unknown("dfct_valid", 64'(dfct_valid));
      else if (dfct_valid && $isunknown(dfct_data))
        unknown("dfct_data", dfct_data);
      if ($isunknown(haze_valid))
        unknown("haze_valid", 64'(haze_valid));
      else if (haze_valid && $isunknown(haze_data))
        unknown("haze_data", haze_data);
      if (dfct_valid === 1'b1 && dfct_ready)
        dfct_records++;
      if (haze_valid === 1'b1 && haze_ready)
        haze_records++;
    end
  end

  always @(posedge clk_apb) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown(apb_pready))
        unknown("apb_pready", 64'(apb_pready));
      else if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", 64'(apb_pslverr));
      else if (apb_pready && $isunknown(apb_prdata))
        unknown("apb_prdata", 64'(apb_prdata));
    end
  end

  // host accesses
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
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
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1) begin
      errors++;
      $error("%0.3f ns: no pready for the access at %h", $realtime, addr);
    end else if (apb_pslverr !== 1'b0) begin
      errors++;
      $error("%0.3f ns: pslverr for the access at %h", $realtime, addr);
    end
    rdata = apb_prdata;
    apb_transfers++;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, addr, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_access(1'b0, addr, '0, data);
    if ((data & mask) !== (expected & mask)) begin
      errors++;
      $error("%0.3f ns: read %h at %h, expected %h", $realtime, data, addr, expected);
    end
  endtask

  function automatic logic [31:0] table_word(int index);
    return {4'(index % 7), 12'd0, 16'(16'h1000 + index * 37)};
  endfunction

  // One set a cycle, the angle stepping by half a bin. From the second track on, each track
  // has a peak of four sets on every channel, placed so that no two tracks' peaks meet.
  task automatic send_track(int track);
    for (int set = 0; set < SETS_PER_TRACK; set++) begin
      logic [15:0] level;
      level = 16'(BACKGROUND + (set * 7) % 13);
      if (track > 0 && set >= 12 * track && set < 12 * track + 4)
        level = 16'(PEAK);
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_track = set == 0;
      smp_angle = 16'(set * 64);
      smp_ch0 = level;
      smp_ch1 = level + 16'd3;
      smp_ch2 = level + 16'd5;
      smp_ch3 = level + 16'd9;
    end
    @(negedge clk_core);
    smp_valid = 1'b0;
    smp_track = 1'b0;
    repeat (16) @(negedge clk_core);
  endtask

  initial begin
    // reset, every input at a known value
    repeat (8) @(negedge clk_apb);
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;

    // local registers
    apb_read(A_INFO, 32'(hds_pkg::GROUP_WINDOW), 32'hF);
    apb_read(A_SHIFT, 32'd6, 32'hF);
    apb_write(A_SHIFT, 32'd5);
    apb_read(A_SHIFT, 32'd5, 32'hF);

    // A table or status access within 8 clk_apb cycles of the release may end in an error,
    // so the crossing is used only after that. The table has no reset and must be loaded
    // whole, or a record can carry an unknown type and size.
    repeat (10) @(negedge clk_apb);
    for (int index = 0; index < 512; index++)
      apb_write(A_TABLE + 12'(index * 4), table_word(index));
    apb_read(A_TABLE + 12'h0A4, table_word(12'h0A4 / 4), 32'hFFFF_FFFF);
    apb_read(A_STATUS, '0, '0);

    // the clear sweep after a core reset takes 516 cycles
    repeat (600) @(negedge clk_core);
    apb_write(A_CTRL, 32'd1);
    repeat (200) @(negedge clk_core);

    // tracks, then two more strobes to close the objects
    for (int track = 0; track < TRACKS; track++)
      send_track(track);
    haze_ready = 1'b0;
    dfct_ready = 1'b0;
    repeat (20) @(negedge clk_core);
    haze_ready = 1'b1;
    dfct_ready = 1'b1;
    for (int track = 0; track < 2; track++) begin
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_track = 1'b1;
      smp_angle = '0;
      @(negedge clk_core);
      smp_valid = 1'b0;
      smp_track = 1'b0;
      repeat (100) @(negedge clk_core);
    end
    apb_read(A_SETS, '0, '0);
    apb_read(A_CTRL, 32'd1, 32'h3);
    repeat (200) @(negedge clk_core);

    $display("xcheck: %0d core and %0d apb cycles checked, %0d apb transfers, %0d defect and %0d haze records",
             core_checks, apb_checks, apb_transfers, dfct_records, haze_records);
    $display("xcheck: BIST enable pins of %0d macros low from clk_core edge %0d on, %0d pin checks",
             bist_macros, BIST_CHECK_EDGE, bist_checks);
    if (bist_macros != BIST_MACROS) begin
      errors++;
      $error("the BIST enable pins of %0d macros were checked, %0d expected", bist_macros, BIST_MACROS);
    end
    if (dfct_records == 0 || haze_records == 0) begin
      errors++;
      $error("no %s record was seen, so its data went unchecked", dfct_records == 0 ? "defect" : "haze");
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $error("XCHECK FAIL: the run did not end in time");
    $finish;
  end

endmodule

// The macro models take an unknown enable as low, so the enables and addresses are checked
// at the wrappers, where an unknown would otherwise stay hidden.
module xcheck_macro_2p #(
  parameter int ADDR_W = 9
) (
  input logic              clk,
  input logic              rd_en,
  input logic [ADDR_W-1:0] rd_addr,
  input logic              wr_en,
  input logic [ADDR_W-1:0] wr_addr
);

  always @(posedge clk) begin
    if (xcheck_tb.checking) begin
      if ($isunknown({rd_en, wr_en}))
        xcheck_tb.unknown($sformatf("%m: macro enable"), 64'({rd_en, wr_en}));
      else if ((rd_en && $isunknown(rd_addr)) || (wr_en && $isunknown(wr_addr)))
        xcheck_tb.unknown($sformatf("%m: macro address"), 64'({rd_addr, wr_addr}));
    end
  end

endmodule

module xcheck_macro_1p (
  input logic       clk,
  input logic       en,
  input logic       write,
  input logic [8:0] addr
);

  always @(posedge clk) begin
    if (xcheck_tb.checking) begin
      if ($isunknown(en) || (en && $isunknown(write)))
        xcheck_tb.unknown($sformatf("%m: macro enable"), 64'({en, write}));
      else if (en && $isunknown(addr))
        xcheck_tb.unknown($sformatf("%m: macro address"), 64'(addr));
    end
  end

endmodule

// Every BIST enable pin stays low without a test. The pins carry the macros' own names, which the
// netlist keeps, so the same binding serves both.
module xcheck_bist_2p (
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN,
  input logic B_BIST_EN,
  input logic B_BIST_MEN,
  input logic B_BIST_WEN,
  input logic B_BIST_REN
);

  initial xcheck_tb.bist_macros++;

  always @(posedge xcheck_tb.clk_core) begin
    if (xcheck_tb.core_edges >= xcheck_tb.BIST_CHECK_EDGE - 1) begin
      xcheck_tb.bist_pin($sformatf("%m: A_BIST_EN"), A_BIST_EN);
      xcheck_tb.bist_pin($sformatf("%m: A_BIST_MEN"), A_BIST_MEN);
      xcheck_tb.bist_pin($sformatf("%m: A_BIST_WEN"), A_BIST_WEN);
      xcheck_tb.bist_pin($sformatf("%m: A_BIST_REN"), A_BIST_REN);
      xcheck_tb.bist_pin($sformatf("%m: B_BIST_EN"), B_BIST_EN);
      xcheck_tb.bist_pin($sformatf("%m: B_BIST_MEN"), B_BIST_MEN);
      xcheck_tb.bist_pin($sformatf("%m: B_BIST_WEN"), B_BIST_WEN);
      xcheck_tb.bist_pin($sformatf("%m: B_BIST_REN"), B_BIST_REN);
    end
  end

endmodule

module xcheck_bist_1p (
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  initial xcheck_tb.bist_macros++;

  always @(posedge xcheck_tb.clk_core) begin
    if (xcheck_tb.core_edges >= xcheck_tb.BIST_CHECK_EDGE - 1) begin
      xcheck_tb.bist_pin($sformatf("%m: A_BIST_EN"), A_BIST_EN);
      xcheck_tb.bist_pin($sformatf("%m: A_BIST_MEN"), A_BIST_MEN);
      xcheck_tb.bist_pin($sformatf("%m: A_BIST_WEN"), A_BIST_WEN);
      xcheck_tb.bist_pin($sformatf("%m: A_BIST_REN"), A_BIST_REN);
    end
  end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist xcheck_bist_2p u_xcheck_bist (.*);
bind RM_IHPSG13_2P_256x32_c2_bm_bist xcheck_bist_2p u_xcheck_bist (.*);
bind RM_IHPSG13_1P_512x32_c2_bm_bist xcheck_bist_1p u_xcheck_bist (.*);

// a netlist keeps the macros but not their wrappers
`ifdef XCHECK_NETLIST

bind RM_IHPSG13_2P_512x32_c2_bm_bist xcheck_macro_2p #(.ADDR_W(9)) u_xcheck (
  .clk    (A_CLK),
  .rd_en  (A_MEN),
  .rd_addr(A_ADDR),
  .wr_en  (B_MEN),
  .wr_addr(B_ADDR)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist xcheck_macro_2p #(.ADDR_W(8)) u_xcheck (
  .clk    (A_CLK),
  .rd_en  (A_MEN),
  .rd_addr(A_ADDR),
  .wr_en  (B_MEN),
  .wr_addr(B_ADDR)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist xcheck_macro_1p u_xcheck (
  .clk  (A_CLK),
  .en   (A_MEN),
  .write(A_WEN),
  .addr (A_ADDR)
);

`else

bind hds_sram_2p_512x32 xcheck_macro_2p #(.ADDR_W(9)) u_xcheck (
  .clk    (clk),
  .rd_en  (rd_en),
  .rd_addr(rd_addr),
  .wr_en  (wr_en),
  .wr_addr(wr_addr)
);

bind hds_sram_2p_256x32 xcheck_macro_2p #(.ADDR_W(8)) u_xcheck (
  .clk    (clk),
  .rd_en  (rd_en),
  .rd_addr(rd_addr),
  .wr_en  (wr_en),
  .wr_addr(wr_addr)
);

bind hds_sram_1p_512x32 xcheck_macro_1p u_xcheck (
  .clk  (clk),
  .en   (en),
  .write(write),
  .addr (addr)
);

`endif
