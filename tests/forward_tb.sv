`timescale 1ns/1ps

module forward_tb;

  import hds_model_pkg::*;

  localparam int A_CTRL   = 'h000;
  localparam int A_SHIFT  = 'h004;
  localparam int A_K0     = 'h010;
  localparam int A_STATUS = 'h100;
  localparam int A_SETS   = 'h104;
  localparam int A_OVF    = 'h108;
  localparam int A_TABLE  = 'h800;

  // a strobe needs this many clk_core cycles after a configuration transfer starts
  localparam int CFG_MARGIN = 100;

  localparam int SHIFT = 5;
  localparam int K [4] = '{'h40, 'h30, 'h58, 'h24};

  // what a channel's sample does to its bin
  localparam int HOLD = 0;
  localparam int MOVE = 1;
  localparam int NUDGE = 2;
  localparam int EDGE_ON = 3;
  localparam int EDGE_OFF = 4;
  localparam int DROP = 5;

  // what fills the cycles between the leaving set and the reader
  localparam int GAP = 0;
  localparam int STAY = 1;
  localparam int OTHERS = 2;
  localparam string FILL_NAME [3] = '{"gaps", "sets in the left bin", "sets in other bins"};

  // clocks, resets and ports

  real core_period = 8.333;
  real apb_period = 25.0;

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
    .smp_ch0    (smp_ch0),
    .smp_ch1    (smp_ch1),
    .smp_ch2    (smp_ch2),
    .smp_ch3    (smp_ch3),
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

  // bench state

  string test = "learn";
  int errors = 0;
  longint cycle = 0;
  longint drive_cycle = -1;
  longint cfg_cycle = -1000;
  longint release_cycle = 0;
  longint last_output_cycle = 0;
  longint dfct_seen = 0;
  longint haze_seen = 0;
  longint probes = 0;
  bit monitor_on = 1'b0;

  hds_model model;
  hds_cfg_t host = CFG_RESET;

  int unsigned rng = 32'h1f3a_92c5;
  int unsigned port_rng = 32'h7b21_04e9;

  // clocks and watchdog

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(apb_period / 2.0) clk_apb = ~clk_apb;
  end

  initial begin
    int limit_us;
    limit_us = 1000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    finish_bench();
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // the bench drives and samples a quarter period after each rising edge
  event core_tick;
  event apb_tick;

  always @(posedge clk_core) begin
    #(core_period / 4.0);
    -> core_tick;
  end

  always @(posedge clk_apb) begin
    #(apb_period / 4.0);
    -> apb_tick;
  end

  // without a set the sample inputs carry noise, which must be ignored
  always @(core_tick) begin
    #0.1;
    if (drive_cycle != cycle + 1) begin
      smp_valid = 1'b0;
      smp_track = port_rand32() % 2 == 0;
      smp_angle = port_rand32();
      smp_ch0 = port_rand32();
      smp_ch1 = port_rand32();
      smp_ch2 = port_rand32();
      smp_ch3 = port_rand32();
    end
  end

  // reporting

  function automatic void fail(string text);
    $display("ERROR %0.3f ns [%s] %s", $realtime, test, text);
    errors++;
    if (errors >= 10)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    if (model != null)
      foreach (model.errors[i]) begin
        $display("ERROR model %s", model.errors[i]);
        errors++;
      end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int unsigned port_rand32();
    port_rng ^= port_rng << 13;
    port_rng ^= port_rng >> 17;
    port_rng ^= port_rng << 5;
    return port_rng;
  endfunction

  function automatic int urand(int n);
    return int'(rand32() % n);
  endfunction

  function automatic string dfct_text(bit [63:0] r);
    return $sformatf("runs %0d peak %0d size %0d type %0d stop %0d start %0d",
                     r[63:56], r[55:44], r[43:28], r[27:24], r[23:12], r[11:0]);
  endfunction

  function automatic string haze_text(bit [63:0] r);
    return $sformatf("%0d %0d %0d %0d", r[15:0], r[31:16], r[47:32], r[63:48]);
  endfunction

  // scoreboard

  always @(core_tick) begin
    if (monitor_on && rst_core_n) begin
      if (dfct_valid) begin
        if (model.dfct_q.size() == 0)
          fail($sformatf("unexpected defect record %s", dfct_text(dfct_data)));
        else if (model.dfct_q[0] != dfct_data)
          fail($sformatf("defect record %0d is %s, expected %s", dfct_seen, dfct_text(dfct_data),
                         dfct_text(model.dfct_q.pop_front())));
        else
          void'(model.dfct_q.pop_front());
        dfct_seen++;
        last_output_cycle = cycle;
      end
      if (haze_valid) begin
        if (model.haze_q.size() == 0)
          fail($sformatf("unexpected haze record %s", haze_text(haze_data)));
        else if (model.haze_q[0] != haze_data)
          fail($sformatf("haze record %0d is %s, expected %s", haze_seen, haze_text(haze_data),
                         haze_text(model.haze_q.pop_front())));
        else
          void'(model.haze_q.pop_front());
        haze_seen++;
        last_output_cycle = cycle;
      end
    end
  end

  // sample port

  function automatic int clamp(int x);
    return x < 0 ? 0 : (x > 65535 ? 65535 : x);
  endfunction

  // the sample of one channel, from the state that the model will judge it against
  function automatic int sample(int c, bit [8:0] bin, int kind);
    int e;
    int m;
    int step;
    e = model.estimate(c, bin);
    m = model.deviation(c, bin);
    case (kind)
      MOVE: begin
        step = 3000 + urand(6000);
        return clamp(e < 30000 ? e + step : e - step);
      end
      DROP: return clamp(e - 750 - urand(1500));
      NUDGE: return clamp(e + (urand(2) == 0 ? 1 : -1) * (100 + urand(500)));
      EDGE_ON: return clamp(e + int'(model.active.k[c]) * m / 16 + 1);
      EDGE_OFF: return clamp(e + int'(model.active.k[c]) * m / 16);
      default: return e;
    endcase
  endfunction

  task automatic put(bit strobe, int angle, int kinds [4], output longint at);
    int x [4];
    for (int c = 0; c < 4; c++)
      x[c] = sample(c, angle[15:7], kinds[c]);
    @(core_tick);
    if (strobe && cycle + 1 - cfg_cycle < CFG_MARGIN)
      fail($sformatf("bench: strobe %0d cycles after a configuration transfer", cycle + 1 - cfg_cycle));
    smp_valid = 1'b1;
    smp_track = strobe;
    smp_angle = angle[15:0];
    smp_ch0 = x[0][15:0];
    smp_ch1 = x[1][15:0];
    smp_ch2 = x[2][15:0];
    smp_ch3 = x[3][15:0];
    drive_cycle = cycle + 1;
    at = drive_cycle;
    model.present(strobe, angle[15:0], x);
  endtask

  task automatic put_all(bit strobe, int angle, int kind);
    int kinds [4];
    longint at;
    kinds = '{kind, kind, kind, kind};
    put(strobe, angle, kinds, at);
  endtask

  task automatic idle(int n);
    repeat (n)
      @(core_tick);
  endtask

  // APB

  task automatic apb_access(bit write, int addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited;
    @(apb_tick);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr[11:0];
    apb_pwdata = wdata;
    @(apb_tick);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready && waited < 3000) begin
      @(apb_tick);
      waited++;
    end
    rdata = apb_prdata;
    if (!apb_pready)
      fail($sformatf("APB access to 0x%03x did not complete", addr));
    else if (apb_pslverr)
      fail($sformatf("APB access to 0x%03x ended with PSLVERR", addr));
    @(apb_tick);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_write(int addr, bit [31:0] data);
    bit [31:0] rdata;
    apb_access(1, addr, data, rdata);
  endtask

  task automatic reg_read(int addr, output bit [31:0] data);
    apb_access(0, addr, 0, data);
  endtask

  task automatic cfg_write(int addr, bit [31:0] data);
    reg_write(addr, data);
    case (addr)
      A_CTRL: begin
        host.enable = data[0];
        if (data[1])
          host.clear = 1;
      end
      A_SHIFT: host.shift = data[3:0];
      default: host.k[(addr - A_K0) / 4] = data[7:0];
    endcase
    model.config_received(host);
    host.clear = 0;
    cfg_cycle = cycle;
  endtask

  // every entry, with a type and coefficient of its own
  task automatic table_fill();
    for (int i = 0; i < 512; i++) begin
      bit [31:0] word;
      word = {4'(i ^ (i >> 4)), 12'h0, 16'hffff - 16'(37 * i)};
      reg_write(A_TABLE + 4 * i, word);
      model.table_write(i, word);
    end
  endtask

  // resets and bring-up

  task automatic wait_sweep();
    bit [31:0] status;
    int polls;
    polls = 0;
    reg_read(A_STATUS, status);
    while (!status[0] && polls < 400) begin
      polls++;
      reg_read(A_STATUS, status);
    end
    if (!status[0])
      fail("the clear sweep did not end");
    model.sweep_end();
  endtask

  task automatic settle();
    while (cycle + 1 - cfg_cycle < CFG_MARGIN)
      @(core_tick);
  endtask

  task automatic bring_up();
    model = new("model");
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    idle(8);
    monitor_on = 1;
    @(apb_tick);
    apb_presetn = 1'b1;
    @(core_tick);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    cfg_cycle = cycle;
    model.config_received(host);
    repeat (10)
      @(apb_tick);
    wait_sweep();
    cfg_write(A_SHIFT, SHIFT);
    for (int c = 0; c < 4; c++)
      cfg_write(A_K0 + 4 * c, K[c]);
    table_fill();
    cfg_write(A_CTRL, 1);
    settle();
  endtask

  // a core reset while write-backs are in flight, and the sweep after it
  task automatic core_reset();
    rst_core_n = 1'b0;
    model.dfct_q.delete();
    model.haze_q.delete();
    model.reset_core();
    model.config_received(host);
    idle(6);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    cfg_cycle = cycle;
    repeat (10)
      @(apb_tick);
    wait_sweep();
    settle();
  endtask

  // waits until every expected record has come out and the outputs have been quiet for a while
  task automatic drain();
    longint start;
    start = cycle;
    while ((model.dfct_q.size() > 0 || model.haze_q.size() > 0 || cycle - last_output_cycle < 200)
           && cycle - start < 20000)
      @(core_tick);
    if (model.dfct_q.size() > 0)
      fail($sformatf("%0d defect records missing, the next expected is %s", model.dfct_q.size(),
                     dfct_text(model.dfct_q[0])));
    if (model.haze_q.size() > 0)
      fail($sformatf("%0d haze records missing, the next expected is %s", model.haze_q.size(),
                     haze_text(model.haze_q[0])));
    model.dfct_q.delete();
    model.haze_q.delete();
    while (model.errors.size() > 0)
      fail({"model ", model.errors.pop_front()});
    foreach (model.unknown_table[i])
      fail($sformatf("bench: a record uses table entry %0d, which was not loaded", model.unknown_table[i]));
  endtask

  task automatic check_status(string where);
    bit [31:0] status;
    bit [31:0] sets;
    bit [31:0] ovf;
    bit [31:0] want;
    bit [6:0] flags;
    for (int i = 0; i < 7; i++) begin
      reg_read(A_OVF + 4 * i, ovf);
      flags[i] = model.ovf[i] > 0;
      if (ovf != model.ovf[i])
        fail($sformatf("%s: counter 0x%03x is %0d, expected %0d", where, A_OVF + 4 * i, ovf, model.ovf[i]));
    end
    want = {20'b0, model.discarded, flags, flags != 0, model.processing, model.processing && model.learning,
            !model.sweeping};
    reg_read(A_STATUS, status);
    if (status != want)
      fail($sformatf("%s: STATUS is 0x%03x, expected 0x%03x", where, status, want));
    reg_read(A_SETS, sets);
    if (sets != model.taken)
      fail($sformatf("%s: SETS is %0d, expected %0d", where, sets, model.taken));
    $display("%s: %0d sets, %0d defect and %0d haze records%s", where, sets, dfct_seen, haze_seen,
             probes > 0 ? $sformatf(", %0d probes", probes) : "");
  endtask

  // probes

  // Bin A is entered, left backward for A - 1 (a leave that gives no haze record), and read again
  // exactly d cycles after the leaving set entered the input register. The visit of the reader ends
  // with a forward leave, whose haze record holds the estimates that followed from the word read. In a
  // judged track the reader and the set after it sit on each side of 16 x residual = K x MAD of the
  // target channel, so that the word's estimate and MAD decide the flags.
  task automatic probe(int a, int d, int fill, int target, bit first_on);
    bit [31:0] older [4];
    int kinds [4];
    longint left;
    longint read;
    longint at;
    longint flagged;
    longint hazed;
    bit judged;
    string where;

    where = $sformatf("bin %0d, distance %0d, %s", a, d, FILL_NAME[fill]);
    judged = !model.learning;
    for (int c = 0; c < 4; c++)
      older[c] = model.profile[c][a];

    // the visit that is written back
    put_all(0, 128 * a + 8, MOVE);
    put_all(0, 128 * a + 16, DROP);
    kinds = '{HOLD, HOLD, HOLD, HOLD};
    put(0, 128 * (a - 1) + 100, kinds, left);
    for (int c = 0; c < 4; c++)
      if (model.profile[c][a][31:16] == older[c][31:16] || model.profile[c][a][15:0] == older[c][15:0])
        fail($sformatf("bench: %s, the word written back equals the older one on channel %0d", where, c));

    case (fill)
      GAP: idle(d - 1);
      STAY:
        for (int j = 1; j < d; j++)
          put_all(0, 128 * (a - 1) + 100 - 8 * j, HOLD);
      default:
        for (int j = 1; j < d; j++)
          put_all(0, 128 * (a - 1 - j) + 64, HOLD);
    endcase

    // reader and the set after it
    for (int c = 0; c < 4; c++)
      kinds[c] = judged ? EDGE_OFF : HOLD;
    if (judged)
      kinds[target] = first_on ? EDGE_ON : EDGE_OFF;
    flagged = model.flagged_sets;
    put(0, 128 * a + 32, kinds, read);
    if (read - left != d)
      fail($sformatf("bench: %s, the reader came %0d cycles after the leaving set", where, read - left));
    if (judged && (model.flagged_sets != flagged) != first_on)
      fail($sformatf("bench: %s, the model %0sflags the reader", where, first_on ? "does not " : ""));
    if (judged)
      kinds[target] = first_on ? EDGE_OFF : EDGE_ON;
    flagged = model.flagged_sets;
    put(0, 128 * a + 40, kinds, at);
    if (judged && (model.flagged_sets != flagged) == first_on)
      fail($sformatf("bench: %s, the model %0sflags the set after the reader", where, first_on ? "" : "does not "));

    hazed = model.haze_total;
    put_all(0, 128 * (a + 1) + 8, HOLD);
    if (model.haze_total != hazed + 1)
      fail($sformatf("bench: %s, the forward leave gives no haze record of the bin", where));
    probes++;
  endtask

  // two sets in each listed bin, ascending, so that each bin but the last gives a haze record that
  // follows from its stored estimates; in a judged track the first set is just flagged on one channel
  // by the stored MAD, and the second ends the run
  task automatic readout(int visited [$], int first_angle);
    int kinds [4];
    longint at;
    put_all(1, first_angle, HOLD);
    foreach (visited[i]) begin
      kinds = '{EDGE_OFF, EDGE_OFF, EDGE_OFF, EDGE_OFF};
      if (!model.learning)
        kinds[i % 4] = EDGE_ON;
      put(0, 128 * visited[i] + 48, kinds, at);
      put_all(0, 128 * visited[i] + 56, HOLD);
    end
    put_all(0, 128 * (visited[visited.size() - 1] + 1) + 48, HOLD);
  endtask

  // every distance and fill in the learning track, read back by a judged track
  task automatic test_learn();
    int visited [$];
    bring_up();
    put_all(1, 128 * 4, HOLD);
    for (int p = 0; p < 36; p++) begin
      probe(12 + 13 * p, 1 + p % 6, (p / 6) % 3, 0, 0);
      visited.push_back(12 + 13 * p);
    end
    readout(visited, 128 * 4);
    put_all(1, 128 * 4, HOLD);
    put_all(1, 128 * 4, HOLD);
    idle(20);
    drain();
    check_status("learn");
  endtask

  // every distance, fill, channel and flag side with the configured shift, 24 probes a track, each
  // track followed by one without runs so that its objects close
  task automatic test_shift();
    int track;
    bring_up();
    put_all(1, 128 * 4, HOLD);
    put_all(0, 128 * 5, HOLD);
    for (int p = 0; p < 144; p++) begin
      track = p / 24;
      if (p % 24 == 0) begin
        put_all(1, 128 * 4, HOLD);
        put_all(1, 128 * 4, HOLD);
      end
      probe(20 + 20 * (p % 24) + 3 * track, 1 + p % 6, (p / 6) % 3, (p / 18) % 4, p / 72);
    end
    put_all(1, 128 * 4, HOLD);
    put_all(1, 128 * 4, HOLD);
    idle(20);
    drain();
    check_status("shift");
  endtask

  // Dither across the edge between visited a - 1 and a. Each set's samples move, hold or sit on
  // the flag edge of the state that the model holds for its bin. Pattern 0 alternates every cycle,
  // 1 puts 0 to 5 idle cycles between sets, 2 makes visits of 1 to 3 sets with 0 to 3 idle cycles
  // between them.
  task automatic dither(int a, int count, int pattern);
    int kinds [4];
    int side;
    int run;
    longint at;
    side = 0;
    run = 1;
    for (int i = 0; i < count; i++) begin
      for (int c = 0; c < 4; c++) begin
        if (model.learning)
          kinds[c] = urand(3) == 0 ? HOLD : MOVE;
        else
          case (urand(8))
            0: kinds[c] = EDGE_ON;
            1, 2: kinds[c] = NUDGE;
            3: kinds[c] = HOLD;
            default: kinds[c] = EDGE_OFF;
          endcase
      end
      put(0, side ? 128 * a + (i % 8) : 128 * a - 1 - (i % 8), kinds, at);
      case (pattern)
        0: side = !side;
        1: begin
          side = !side;
          idle(urand(6));
        end
        default: begin
          run--;
          if (run == 0) begin
            side = !side;
            run = 1 + urand(3);
            idle(urand(4));
          end
        end
      endcase
    end
  endtask

  // both visited are visited first, so that their MAD is well above zero
  task automatic dither_track(int a, int count, int pattern);
    put_all(1, 128 * a - 64, HOLD);
    put_all(0, 128 * a - 60, MOVE);
    put_all(0, 128 * a - 56, DROP);
    put_all(0, 128 * a + 4, MOVE);
    put_all(0, 128 * a + 8, DROP);
    put_all(0, 128 * a - 52, HOLD);
    dither(a, count, pattern);
    put_all(0, 128 * (a + 1) + 8, HOLD);
  endtask

  task automatic test_dither();
    int pairs [$];
    bring_up();

    // learning shift
    put_all(1, 128 * 60 - 64, HOLD);
    dither(60, 64, 0);
    dither(60, 64, 1);
    dither(60, 48, 2);
    put_all(0, 128 * 61 + 8, HOLD);
    pairs = '{59, 60};
    readout(pairs, 128 * 58);

    // configured shift, with the bin edge at 0 among them
    for (int t = 0; t < 8; t++) begin
      int a;
      a = (t == 7) ? 0 : 100 + 40 * t;
      dither_track(a, 96, t % 3);
      pairs = '{(a + 511) % 512, a};
      readout(pairs, 128 * ((a + 510) % 512));
    end
    put_all(1, 128 * 4, HOLD);
    put_all(1, 128 * 4, HOLD);
    idle(20);
    drain();
    check_status("dither");
  endtask

  // After a clear sweep the write registers hold the sweep's last words (visited 508 to 511, all zero).
  // Each sweep here starts while write-backs of those visited, with other words, are in flight, and the
  // first sets after it read them.
  task automatic sweep_reads();
    int visited [$];
    visited = '{508, 509, 510, 511, 0, 1};
    put_all(1, 128 * 507 + 64, MOVE);
    foreach (visited[i]) begin
      put_all(0, 128 * visited[i] + 8, HOLD);
      put_all(0, 128 * visited[i] + 16, MOVE);
      put_all(0, 128 * visited[i] + 24, DROP);
    end
    put_all(0, 128 * 2 + 8, HOLD);
  endtask

  task automatic sweep_writes();
    for (int b = 504; b < 516; b++) begin
      put_all(0, 128 * (b % 512) + 8, MOVE);
      put_all(0, 128 * (b % 512) + 16, DROP);
    end
  endtask

  task automatic test_sweep();
    bring_up();
    sweep_reads();
    put_all(1, 128 * 400, HOLD);
    sweep_writes();
    put_all(1, 128 * 400, HOLD);
    put_all(1, 128 * 400, HOLD);
    drain();

    // clear at a strobe right behind write-backs of 511 down to 508; no object is open
    cfg_write(A_CTRL, 3);
    settle();
    for (int b = 511; b >= 507; b--)
      put_all(0, 128 * b + 100, HOLD);
    put_all(1, 128 * 300, HOLD);
    idle(600);
    wait_sweep();
    settle();
    sweep_reads();
    put_all(1, 128 * 400, HOLD);
    sweep_writes();
    sweep_reads();
    drain();

    // core reset behind the same write-backs
    for (int b = 511; b >= 507; b--)
      put_all(0, 128 * b + 100, HOLD);
    idle(2);
    core_reset();
    sweep_reads();
    put_all(1, 128 * 400, HOLD);
    sweep_reads();
    put_all(1, 128 * 400, HOLD);
    put_all(1, 128 * 400, HOLD);
    idle(20);
    drain();
    check_status("sweep");
  endtask

  // run selection

  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "learn": test_learn();
      "shift": test_shift();
      "dither": test_dither();
      "sweep": test_sweep();
      default: fail($sformatf("unknown test %s", test));
    endcase
    idle(50);
    finish_bench();
  end

endmodule
