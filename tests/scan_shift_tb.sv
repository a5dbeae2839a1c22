`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam int MARGIN = 64;
  localparam logic [7:0] PREFIX = 8'b0011_0101;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        dfct_valid;
  logic [63:0] dfct_data;
  logic        haze_valid;
  logic [63:0] haze_data;

  // scan_en high, both resets released, every other input at 0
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
    .dfct_ready (1'b0),
    .haze_valid (haze_valid),
    .haze_data  (haze_data),
    .haze_ready (1'b0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks at the shift period, rising together
  initial forever #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
  initial forever #(SHIFT_PERIOD / 2.0) clk_apb = ~clk_apb;

  // shift protocol

  // The reset pins carry no timing relation to the scan clocks, which holds only while both pins stay
  // high for as long as scan_en is high and scan_en changes with both pins high.
  shift_resets_high_core: assert property (@(posedge clk_core) scan_en |-> rst_core_n && apb_presetn)
    else $error("shift_resets_high: a reset pin is low at a clk_core edge while scan_en is high");

  shift_resets_high_apb: assert property (@(posedge clk_apb) scan_en |-> rst_core_n && apb_presetn)
    else $error("shift_resets_high: a reset pin is low at a clk_apb edge while scan_en is high");

  always @(rst_core_n, apb_presetn)
    if ($time > 0)
      shift_resets_steady: assert (scan_en === 1'b0)
        else $error("shift_resets_steady: a reset pin changed at %0t while scan_en is high", $time);

  always @(scan_en)
    if ($time > 0)
      shift_enable_steady: assert (rst_core_n === 1'b1 && apb_presetn === 1'b1)
        else $error("shift_enable_steady: scan_en changed at %0t while a reset pin is low", $time);

  // Each chain gets its own stream: 0011 0101, then a 16-bit LFSR sequence seeded per chain,
  // then the inverse of all of it. The LFSR part has no short period, so a chain that is
  // shorter or longer by any number of flops cannot line up with the expected stream.
  int span;
  int longest;
  bit stream [CHAINS][$];

  function automatic void build_streams();
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    span = longest + MARGIN;
    foreach (stream[chain]) begin
      logic [15:0] lfsr;
      lfsr = 16'(16'hACE1 + chain * 16'h1F35) | 16'h0001;
      for (int index = 7; index >= 0; index--)
        stream[chain].push_back(PREFIX[index]);
      while (stream[chain].size() < span) begin
        stream[chain].push_back(lfsr[0]);
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hB400 : lfsr >> 1;
      end
      for (int index = 0; index < span; index++)
        stream[chain].push_back(!stream[chain][index]);
    end
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;

  initial begin
    int edges;
    build_streams();
    foreach (stream[chain])
      scan_in[chain] = stream[chain][0];

    // after n rising edges, scan_out of a chain of length L carries bit n - L of its stream
    for (edges = 1; edges < 2 * span + longest + 1; edges++) begin
      @(negedge clk_core);
      foreach (stream[chain]) begin
        int index;
        index = edges - CHAIN_LENGTH[chain];
        if (index >= 0 && index < 2 * span) begin
          compared[chain]++;
          if (scan_out[chain] !== stream[chain][index]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4)
              $display("chain %0d: bit %0d out as %b after %0d edges, expected %b",
                       chain, index, scan_out[chain], edges, stream[chain][index]);
          end
        end
        scan_in[chain] = edges < 2 * span ? stream[chain][edges] : 1'b0;
      end
`ifdef SHIFT_RESET_FAULT
      // deliberate protocol fault for the self-test: rst_core_n drops for one edge in mid-shift, and
      // scan_en pulses low while it is down
      if (edges == span) begin
        rst_core_n = 1'b0;
        #1.0 scan_en = 1'b0;
        #1.0 scan_en = 1'b1;
      end
      if (edges == span + 1)
        rst_core_n = 1'b1;
`endif
    end

    foreach (stream[chain]) begin
      if (mismatches[chain] == 0 && compared[chain] == 2 * span) begin
        $display("chain %0d: %0d flops, %0d bits shifted through, pass", chain, CHAIN_LENGTH[chain],
                 compared[chain]);
      end else begin
        errors++;
        $error("chain %0d: %0d flops, %0d of %0d bits wrong, FAIL", chain, CHAIN_LENGTH[chain],
               mismatches[chain], compared[chain]);
      end
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
