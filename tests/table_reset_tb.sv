`timescale 1ns/1ps

module table_reset_tb;

  localparam int A_STATUS = 'h100;
  localparam int A_TABLE = 'h800;
  localparam int SWEEP_ENTRY = 165;
  localparam int PROBE_ENTRY = 402;
  localparam real STEP = 0.5;
  localparam int MAX_ERRORS = 20;

  // STATUS once the clear sweep has ended with ENABLE low
  localparam bit [31:0] STATUS_IDLE = 32'h1;

  real core_period = 6.667;
  real apb_period = 25.0;
  real apb_phase = 3.1;
  string test = "sweep";

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        apb_presetn = 1'b0;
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
  // Edge times are counted from zero rather than added up, so the rounding of half of 6.667 ns to the
  // 1 ps step does not pile up. The two clocks then drift by 5 ps every 100 ns, as 15 x 6.667 ns is
  // 100.005 ns, and the phase between them slides through a whole clk_core period every 133 us.
  initial begin
    longint edges;
    void'($value$plusargs("period_ns=%f", core_period));
    edges = 0;
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    longint edges;
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    void'($value$plusargs("apb_phase_ns=%f", apb_phase));
    edges = 0;
    forever begin
      edges++;
      #(apb_phase + edges * apb_period / 2.0 - $realtime);
      clk_apb = ~clk_apb;
    end
  end

  initial begin
    int limit_us;
    limit_us = 10000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    finish_bench();
  end

  // reporting

  int errors = 0;

  function automatic void fail(string text);
    $display("ERROR %0.3f ns [%s] %s", $realtime, test, text);
    errors++;
    if (errors >= MAX_ERRORS)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "table_reset_tb: %0d errors in run %s", errors, test);
    end
  endfunction

  // table contents
  function automatic bit [31:0] entry_value(int index, int round);
    bit [31:0] value;
    value = 32'h9e37_79b9 * (32'(index) + 32'(round) * 32'd521 + 32'd1);
    return value ^ (value >> 15);
  endfunction

  // golden-ratio steps through a period, so successive releases fall at spread phases
  int releases = 0;

  function automatic real spread(real period);
    real step;
    step = 0.618034 * releases;
    releases++;
    return period * (step - $floor(step));
  endfunction

  // APB
  // The bench drives a quarter of a period after each rising edge of clk_apb, clear of both edges.

  task automatic tick();
    @(posedge clk_apb);
    #(apb_period / 4.0);
  endtask

  // one access starting now, on a tick; the end is the edge at which the host samples pready high
  task automatic access(bit write, int addr, bit [31:0] wdata, output bit [31:0] rdata, output bit err,
                        output real end_time);
    int waited;
    rdata = '0;
    err = 1'b0;
    end_time = 0.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr[11:0];
    apb_pwdata = wdata;
    tick();
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready && waited < 200) begin
      tick();
      waited++;
    end
    if (!apb_pready) begin
      fail($sformatf("APB access to 0x%03x (PWRITE %0d) did not complete in %0d clk_apb cycles", addr, write, waited));
      finish_bench();
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge clk_apb);
    end_time = $realtime;
    #(apb_period / 4.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic write_ok(int addr, bit [31:0] data, string what);
    bit [31:0] rdata;
    bit err;
    real end_time;
    tick();
    access(1, addr, data, rdata, err, end_time);
    if (err)
      fail($sformatf("%s: write of 0x%03x ended with PSLVERR", what, addr));
  endtask

  task automatic read_ok(int addr, output bit [31:0] data, input string what);
    bit err;
    real end_time;
    tick();
    access(0, addr, 0, data, err, end_time);
    if (err)
      fail($sformatf("%s: read of 0x%03x ended with PSLVERR", what, addr));
  endtask

  // resets

  task automatic start_up();
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4)
      @(posedge clk_apb);
    #(spread(apb_period));
    apb_presetn = 1'b1;
    #(spread(core_period));
    rst_core_n = 1'b1;
    repeat (9)
      @(posedge clk_apb);
  endtask

  // The pin is held low for four clk_apb edges after it fell and the access ended, then released at a
  // spread phase. Accesses within 8 clk_apb cycles of a release may end with PSLVERR, so nothing is
  // started until nine edges have passed.
  task automatic core_reset_release();
    repeat (4)
      @(posedge clk_apb);
    #(spread(apb_period));
    rst_core_n = 1'b1;
    repeat (9)
      @(posedge clk_apb);
  endtask

  task automatic wait_sweep_done(string what);
    bit [31:0] status;
    int polls;
    read_ok(A_STATUS, status, what);
    polls = 0;
    while (status != STATUS_IDLE && polls < 100) begin
      read_ok(A_STATUS, status, what);
      polls++;
    end
    if (status != STATUS_IDLE)
      fail($sformatf("%s: STATUS reads 0x%08x, 0x%08x expected once the clear sweep has ended", what, status, STATUS_IDLE));
  endtask

  // one access with rst_core_n falling offset ns after it starts, or after the core samples its request
  typedef enum {KIND_WRITE, KIND_READ, KIND_STATUS} kind_t;

  typedef struct {
    bit [31:0] rdata;
    bit err;
    real end_ns;
    real reset_ns;
  } outcome_t;

  task automatic reset_during(kind_t kind, int addr, bit [31:0] wdata, real offset, bit from_request,
                             output outcome_t result);
    real start_time;
    real end_time;
    real reset_time;
    bit [31:0] rdata;
    bit err;
    tick();
    start_time = $realtime;
    fork
      access(kind == KIND_WRITE, addr, wdata, rdata, err, end_time);
      begin
        // The crossing raises its request at the third clk_apb edge after PSEL, and the core samples it at
        // the next clk_core edge. Timed from that edge, the write falls at the same offset for every phase
        // of the two clocks, where an offset from PSEL moves by up to a clk_core period between accesses.
        // A clk_core edge at the very time of the clk_apb edge still samples the old request, so it is skipped.
        if (from_request) begin
          real request_time;
          repeat (3)
            @(posedge clk_apb);
          request_time = $realtime;
          @(posedge clk_core);
          if ($realtime == request_time)
            @(posedge clk_core);
        end
        #(offset);
        rst_core_n = 1'b0;
        reset_time = $realtime;
      end
    join
    result.rdata = rdata;
    result.err = err;
    result.end_ns = end_time - start_time;
    result.reset_ns = reset_time - start_time;
    core_reset_release();
  endtask

  task automatic reference_length(kind_t kind, int addr, output real length);
    bit [31:0] rdata;
    bit err;
    real start_time;
    real end_time;
    tick();
    start_time = $realtime;
    access(kind == KIND_WRITE, addr, 32'h0, rdata, err, end_time);
    if (err)
      fail($sformatf("reference access to 0x%03x ended with PSLVERR", addr));
    length = end_time - start_time;
  endtask

  function automatic string ending(bit err);
    return err ? "PSLVERR" : "OKAY";
  endfunction

  function automatic string outcome_text(kind_t kind, int step, outcome_t result);
    string kind_name;
    case (kind)
      KIND_WRITE: kind_name = "table write";
      KIND_READ: kind_name = "table read";
      default: kind_name = "status read";
    endcase
    return $sformatf("%s step %0d, reset %0.3f ns after PSEL, access ended %s at %0.3f ns", kind_name, step,
                     result.reset_ns, ending(result.err), result.end_ns);
  endfunction

  // DR-16: reset times swept across one access

  typedef struct {
    int accesses;
    int error_no_effect;
    int error_written;
    int okay_reset_before_end;
    int okay_reset_after_end;
    int changes;
    real last_error_ns;
    real first_okay_ns;
  } tally_t;

  task automatic sweep_kind(kind_t kind, string name);
    real length;
    real span;
    real offset;
    int step;
    int addr;
    bit [31:0] word;
    bit [31:0] expected;
    bit [31:0] data;
    bit last_err;
    outcome_t result;
    tally_t tally;

    addr = kind == KIND_STATUS ? A_STATUS : A_TABLE + 4 * SWEEP_ENTRY;
    tally = '{default: 0};
    tally.first_okay_ns = -1.0;
    tally.last_error_ns = -1.0;

    word = entry_value(SWEEP_ENTRY, 0);
    write_ok(A_TABLE + 4 * SWEEP_ENTRY, word, name);
    if (kind == KIND_STATUS)
      wait_sweep_done(name);
    reference_length(kind, kind == KIND_WRITE ? A_TABLE + 4 * PROBE_ENTRY : addr, length);
    span = length + apb_period;

    step = 0;
    last_err = 1'b1;
    for (offset = STEP / 2.0; offset < span; offset += STEP) begin
      bit [31:0] wdata;
      string text;
      wdata = kind == KIND_WRITE ? entry_value(SWEEP_ENTRY, step + 1) : 32'h0;
      if (kind == KIND_STATUS)
        wait_sweep_done(name);

      reset_during(kind, addr, wdata, offset, 1'b0, result);
      text = outcome_text(kind, step, result);
      tally.accesses++;
      if (step > 0 && result.err != last_err)
        tally.changes++;
      last_err = result.err;

      // an access ended with PSLVERR returns 0
      if (result.err && result.rdata != 0)
        fail($sformatf("%s, with read data 0x%08x, 0 expected", text, result.rdata));

      // a read that ended OKAY returns the word
      expected = kind == KIND_STATUS ? STATUS_IDLE : word;
      if (kind != KIND_WRITE && !result.err && result.rdata != expected)
        fail($sformatf("%s, with read data 0x%08x, 0x%08x expected", text, result.rdata, expected));

      // the entry after the core is up again
      if (kind == KIND_STATUS) begin
        if (result.err)
          tally.error_no_effect++;
      end else begin
        read_ok(A_TABLE + 4 * SWEEP_ENTRY, data, text);
        if (kind == KIND_READ && data != word)
          fail($sformatf("%s, entry %0d reads 0x%08x afterwards, 0x%08x expected", text, SWEEP_ENTRY, data, word));
        if (kind == KIND_READ && result.err)
          tally.error_no_effect++;
        if (kind == KIND_WRITE && !result.err && data != wdata)
          fail($sformatf("%s, entry %0d reads 0x%08x afterwards, the written 0x%08x expected", text, SWEEP_ENTRY,
                         data, wdata));
        if (kind == KIND_WRITE && result.err) begin
          if (data == wdata)
            tally.error_written++;
          else if (data == word)
            tally.error_no_effect++;
          else
            fail($sformatf("%s, entry %0d reads 0x%08x afterwards, the old 0x%08x or the new 0x%08x expected", text,
                           SWEEP_ENTRY, data, word, wdata));
        end
        if (kind == KIND_WRITE)
          word = data;
      end

      if (result.err)
        tally.last_error_ns = result.reset_ns;
      else if (tally.first_okay_ns < 0.0)
        tally.first_okay_ns = result.reset_ns;
      if (!result.err && result.reset_ns < result.end_ns)
        tally.okay_reset_before_end++;
      if (!result.err && result.reset_ns >= result.end_ns)
        tally.okay_reset_after_end++;
      step++;
    end

    $display("%s: %0d accesses, reset %0.2f to %0.2f ns after PSEL in steps of %0.2f ns, clean access %0.3f ns",
             name, tally.accesses, STEP / 2.0, offset - STEP, STEP, length);
    if (kind == KIND_WRITE)
      $display("%s: PSLVERR %0d without the write, %0d with the write (window a), OKAY %0d with the reset before the end (window b), %0d after it",
               name, tally.error_no_effect, tally.error_written, tally.okay_reset_before_end, tally.okay_reset_after_end);
    else
      $display("%s: PSLVERR %0d, OKAY %0d with the reset before the end (window b), %0d after it",
               name, tally.error_no_effect, tally.okay_reset_before_end, tally.okay_reset_after_end);
    $display("%s: last PSLVERR at a reset %0.2f ns after PSEL, first OKAY at %0.2f ns, %0d changes of outcome along the sweep",
             name, tally.last_error_ns, tally.first_okay_ns, tally.changes);

    if (kind == KIND_WRITE && tally.error_written == 0)
      fail($sformatf("%s: no access ended with PSLVERR after the write was performed (window a)", name));
    if (kind != KIND_WRITE && tally.error_no_effect == 0)
      fail($sformatf("%s: no access ended with PSLVERR", name));
    if (tally.okay_reset_before_end == 0)
      fail($sformatf("%s: no access ended OKAY with the core reset asserted before its end (window b)", name));
  endtask

  task automatic run_sweep();
    start_up();
    sweep_kind(KIND_WRITE, "table write sweep");
    sweep_kind(KIND_READ, "table read sweep");
    sweep_kind(KIND_STATUS, "status read sweep");
  endtask

  // DR-17: a core reset around a table write leaves every other entry as it was

  bit [31:0] image [512];

  int probes = 0;

  function automatic string origin(bit [31:0] data);
    for (int round = 1; round <= probes; round++)
      if (data == entry_value(PROBE_ENTRY, round))
        return $sformatf(" (the word of probe write %0d to entry %0d)", round, PROBE_ENTRY);
    return "";
  endfunction

  task automatic check_image(string what, int target, bit [31:0] written, bit must_be_written, output int changed);
    bit [31:0] data;
    changed = 0;
    for (int i = 0; i < 512; i++) begin
      read_ok(A_TABLE + 4 * i, data, what);
      if (i == target) begin
        if (data == written)
          image[i] = written;
        else if (data != image[i] || must_be_written)
          fail($sformatf("%s: entry %0d reads 0x%08x, %s0x%08x expected", what, i, data,
                         must_be_written ? "" : $sformatf("the old 0x%08x or the new ", image[i]), written));
      end else if (data != image[i]) begin
        fail($sformatf("%s: entry %0d reads 0x%08x%s, unchanged 0x%08x expected", what, i, data,
                       target >= 0 && data == written ? $sformatf(" (the word written to entry %0d)", target) : origin(data),
                       image[i]));
        changed++;
      end
    end
    if (changed > 0)
      fail($sformatf("%s: %0d other entries changed", what, changed));
  endtask

  // A probe write to one entry with the reset at offset; returns whether the write was performed.
  task automatic probe(real offset, int round, output bit landed);
    outcome_t result;
    bit [31:0] wdata;
    bit [31:0] data;
    string text;
    wdata = entry_value(PROBE_ENTRY, round);
    probes = round;
    reset_during(KIND_WRITE, A_TABLE + 4 * PROBE_ENTRY, wdata, offset, 1'b1, result);
    text = outcome_text(KIND_WRITE, round, result);
    read_ok(A_TABLE + 4 * PROBE_ENTRY, data, text);
    if (result.err && result.rdata != 0)
      fail($sformatf("probe %s, with read data 0x%08x, 0 expected", text, result.rdata));
    if (!result.err && data != wdata)
      fail($sformatf("probe %s, entry %0d reads 0x%08x, the written 0x%08x expected", text, PROBE_ENTRY, data, wdata));
    if (data != wdata && data != image[PROBE_ENTRY])
      fail($sformatf("probe %s, entry %0d reads 0x%08x, the old 0x%08x or the new 0x%08x expected", text, PROBE_ENTRY,
                     data, image[PROBE_ENTRY], wdata));
    landed = data == wdata;
    image[PROBE_ENTRY] = data;
  endtask

  task automatic run_words();
    real length;
    int rounds;
    int targets [7];
    int cycles [7] = '{-2, -1, 0, 1, 2, 4, 8};
    bit landed [7];
    int changed;

    start_up();
    for (int i = 0; i < 512; i++) begin
      image[i] = entry_value(i, 0);
      write_ok(A_TABLE + 4 * i, image[i], "table load");
    end
    check_image("table load", -1, 0, 0, changed);
    reference_length(KIND_WRITE, A_TABLE + 4 * PROBE_ENTRY, length);
    image[PROBE_ENTRY] = 0;
    rounds = 1;

    foreach (cycles[t]) begin
      real low;
      real high;
      real performed;
      real offset;
      bit [31:0] wdata;
      outcome_t result;
      string what;
      string effect;

      // earliest reset time after the request edge at which the write is still performed, to a quarter of a ns
      low = 0.0;
      high = length;
      while (high - low > 0.25) begin
        real middle;
        bit probe_landed;
        middle = (low + high) / 2.0;
        probe(middle, rounds, probe_landed);
        rounds++;
        if (probe_landed)
          high = middle;
        else
          low = middle;
      end

      // The table's enables are registered one clk_core edge ahead of the write, so the write is performed
      // one period after that time. Each trial's reset falls in the middle of a clk_core cycle, cycles[t]
      // periods after the cycle that ends with the write.
      performed = (low + high) / 2.0 + core_period;
      offset = performed + (cycles[t] - 0.5) * core_period;
      targets[t] = (SWEEP_ENTRY + 97 * (t + 1)) % 512;
      wdata = entry_value(targets[t], t + 1);
      reset_during(KIND_WRITE, A_TABLE + 4 * targets[t], wdata, offset, 1'b1, result);
      what = $sformatf("reset %0.2f ns from the write (%0d clk_core cycles), %s", offset - performed, cycles[t],
                       outcome_text(KIND_WRITE, t, result));
      if (result.err && result.rdata != 0)
        fail($sformatf("%s, with read data 0x%08x, 0 expected", what, result.rdata));
      check_image(what, targets[t], wdata, !result.err, changed);
      landed[t] = image[targets[t]] == wdata;
      effect = landed[t] ? "written" : "not written";
      $display("table entries: write to entry %0d with the reset %0.2f ns from the write, at %0.2f ns after PSEL: %s, %s, %0d other entries changed",
               targets[t], offset - performed, result.reset_ns, ending(result.err), effect, changed);
    end

    if (landed[1] || !landed[2])
      fail("the reset one clk_core cycle before the write did not meet a write in flight");
    $display("table entries: %0d probe writes located the write, %0d trials each reread all 512 entries", rounds - 1,
             $size(cycles));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    #0;
    $display("clocks: clk_core %0.3f ns, clk_apb %0.3f ns with its edges %0.3f ns late", core_period, apb_period,
             apb_phase);
    case (test)
      "sweep": run_sweep();
      "words": run_words();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_bench();
  end

endmodule
