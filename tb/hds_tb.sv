`timescale 1ns/1ps

module hds_tb;

  import hds_model_pkg::*;

  localparam int A_CTRL   = 'h000;
  localparam int A_SHIFT  = 'h004;
  localparam int A_MASK   = 'h008;
  localparam int A_REFCH  = 'h00c;
  localparam int A_K0     = 'h010;
  localparam int A_INFO   = 'h020;
  localparam int A_MINRES0 = 'h030;
  localparam int A_STATUS = 'h100;
  localparam int A_SETS   = 'h104;
  localparam int A_OVF    = 'h108;
  localparam int A_TABLE  = 'h800;
  localparam int A_BIST_CTRL   = 'h140;
  localparam int A_BIST_STATUS = 'h144;
  localparam int A_BIST_MASK   = 'h180;
  localparam int A_BIST_ADDR   = 'h184;

  // macros 0 to 4 and 9 have 512 words, the object slices 5 to 8 have 256
  localparam bit [9:0] WIDE_MACROS = 10'h21f;
  localparam bit [9:0] SLICE_MACROS = 10'h1e0;
  localparam bit [9:0] ALL_MACROS = 10'h3ff;

  // operations of one march; the test takes a few hundred cycles more
  localparam int MARCH_OPERATIONS = 10240;

  // a strobe needs this many clk_core cycles after a configuration transfer starts
  localparam int CFG_MARGIN = 100;

  // SETS may run on this many sets past the set that caused the first loss
  localparam int LOSS_LAG = 400;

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

  // every input reaches the design through a copy made by a module process, because the simulator
  // wakes no other process on a write from a class method, so the design would see it late
  real pin_step = 0.25;
  logic pin_rst_core_n;
  logic pin_apb_presetn;
  logic pin_smp_valid;
  logic [15:0] pin_smp_ch0;
  logic [15:0] pin_smp_ch1;
  logic [15:0] pin_smp_ch2;
  logic [15:0] pin_smp_ch3;
  logic [15:0] pin_smp_angle;
  logic pin_smp_track;
  logic pin_dfct_ready;
  logic pin_haze_ready;
  logic pin_apb_psel;
  logic pin_apb_penable;
  logic pin_apb_pwrite;
  logic [11:0] pin_apb_paddr;
  logic [31:0] pin_apb_pwdata;
  logic pin_scan_en;
  logic [7:0]  pin_scan_in;

  always begin
    pin_rst_core_n = rst_core_n;
    pin_apb_presetn = apb_presetn;
    pin_smp_valid = smp_valid;
    pin_smp_ch0 = smp_ch0;
    pin_smp_ch1 = smp_ch1;
    pin_smp_ch2 = smp_ch2;
    pin_smp_ch3 = smp_ch3;
    pin_smp_angle = smp_angle;
    pin_smp_track = smp_track;
    pin_dfct_ready = dfct_ready;
    pin_haze_ready = haze_ready;
    pin_apb_psel = apb_psel;
    pin_apb_penable = apb_penable;
    pin_apb_pwrite = apb_pwrite;
    pin_apb_paddr = apb_paddr;
    pin_apb_pwdata = apb_pwdata;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
    #(pin_step);
  end

  hds_top dut (
    .clk_core   (clk_core),
    .rst_core_n (pin_rst_core_n),
    .clk_apb    (clk_apb),
    .apb_presetn(pin_apb_presetn),
    .smp_valid  (pin_smp_valid),
    .smp_ch0    (pin_smp_ch0),
    .smp_ch1    (pin_smp_ch1),
    .smp_ch2    (pin_smp_ch2),
    .smp_ch3    (pin_smp_ch3),
    .smp_angle  (pin_smp_angle),
    .smp_track  (pin_smp_track),
    .dfct_valid (dfct_valid),
    .dfct_data  (dfct_data),
    .dfct_ready (pin_dfct_ready),
    .haze_valid (haze_valid),
    .haze_data  (haze_data),
    .haze_ready (pin_haze_ready),
    .apb_psel   (pin_apb_psel),
    .apb_penable(pin_apb_penable),
    .apb_pwrite (pin_apb_pwrite),
    .apb_paddr  (pin_apb_paddr),
    .apb_pwdata (pin_apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (pin_scan_en),
    .scan_in    (pin_scan_in),
    .scan_out   (scan_out)
  );

  // bench state

  string test = "workload";
  int errors = 0;
  int max_errors = 8;
  longint cycle = 0;
  longint drive_cycle = -1;
  longint driven = 0;
  longint strobes = 0;
  longint cfg_cycle = -1000;
  bit cfg_guard = 1'b1;
  int window = 4;

  hds_model models [$];
  hds_cfg_t host = CFG_RESET;

  bit [31:0] table_image [512];

  bit monitor_on = 1'b0;
  int dfct_ready_mode = 0;
  int haze_ready_mode = 0;
  bit dfct_stall = 1'b0;
  bit haze_stall = 1'b0;
  bit [63:0] dfct_stall_data = '0;
  bit [63:0] haze_stall_data = '0;
  longint last_output_cycle = 0;
  longint dfct_seen = 0;
  longint dfct_single = 0;
  longint haze_seen = 0;
  int core_reset_edges = 0;
  longint core_release_cycle = 0;

  bit traffic_stop = 1'b0;
  bit idle_sets = 1'b0;
  bit rehearsing = 1'b0;
  longint test_ack_cycle = 0;
  longint test_busy_cycle = 0;
  real test_busy_ns = 0.0;
  bit trace_apb = 1'b0;
  bit apb_abort = 1'b0;
  int apb_reset_edges = 0;
  int release_count = 0;

  // stimulus and timing-dependent noise (idle inputs, ready patterns) draw from separate generators,
  // so that the stimulus does not depend on the design's timing
  int unsigned rng = 32'h2545_f491;
  int unsigned port_rng = 32'h6c07_8965;

  // background and defect shapes
  int bg_mode = 0;
  int noise = 0;
  int steady [4] = '{900, 1300, 700, 1600};
  int noisy_bin = -1;
  int ratio [4][4] = '{'{8, 6, 10, 7}, '{8, 8, 8, 8}, '{6, 9, 7, 11}, '{10, 7, 6, 9}};
  int pattern = 0;
  int threshold [4] = '{'h40, 'h40, 'h40, 'h40};
  bit exact_size = 1'b0;

  // quiet surface: upticks of 1 to 3 counts, on each channel in 3 of blip_odds sets, and rough bins
  // that swing by rough from set to set
  int blip_odds = 120;
  int rough = 100;
  int rough_first = 48;
  int rough_bins = 8;

  typedef struct {
    bit strobe;
    bit [15:0] angle;
    int x [4];
  } sample_t;

  // clocks and watchdog

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    #3.1;
    forever #(apb_period / 2.0) clk_apb = ~clk_apb;
  end

  initial begin
    int limit_us;
    limit_us = 1500;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    bench.fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    bench.finish_bench();
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // the bench drives and samples a quarter period after each rising edge, clear of both edges
  // (the clock gates' latches are open while a clock is low)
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

  // a set is presented for one edge only; without a new one the port goes idle and carries
  // noise on every sample input, which must be ignored without smp_valid; with idle_sets the
  // noise comes as sets without a strobe, which a core that does not process must ignore
  always @(core_tick) begin
    #0.1;
    if (drive_cycle != cycle + 1) begin
      smp_valid = idle_sets;
      smp_track = !idle_sets && bench.port_rand32() % 2 == 0;
      smp_angle = bench.port_rand32();
      smp_ch0 = bench.port_rand32();
      smp_ch1 = bench.port_rand32();
      smp_ch2 = bench.port_rand32();
      smp_ch3 = bench.port_rand32();
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  always @(posedge clk_apb or negedge apb_presetn) begin
    if (!apb_presetn)
      apb_reset_edges <= apb_reset_edges + 1;
    else
      apb_reset_edges <= 0;
  end

  class hds_bench;

    // reporting

    function automatic void fail(string text);
      $display("ERROR %0.3f ns [%s] %s", $realtime, test, text);
      errors++;
      if (errors >= max_errors)
        finish_bench();
    endfunction

    function automatic void note(string text);
      $display("NOTE %0.3f ns [%s] %s", $realtime, test, text);
    endfunction

    function automatic void finish_bench();
      foreach (models[i])
        foreach (models[i].errors[j]) begin
          $display("ERROR model %s", models[i].errors[j]);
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

    // steps by the golden ratio through the window, so that the reset releases spread over its phases
    function automatic real release_delay(real window);
      real step;
      step = 0.618034 * release_count;
      release_count++;
      return window * (step - $floor(step));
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

    function automatic bit match_one(hds_model m, bit defect, bit [63:0] data, output string why);
      if (defect ? m.dfct_q.size() == 0 : m.haze_q.size() == 0) begin
        why = $sformatf("%s: unexpected %s record %s", m.name, defect ? "defect" : "haze",
                        defect ? dfct_text(data) : haze_text(data));
        return 0;
      end
      if (defect) begin
        if (m.dfct_q[0] != data) begin
          why = $sformatf("%s: defect record %0d is %s, expected %s", m.name, dfct_seen, dfct_text(data), dfct_text(m.dfct_q[0]));
          return 0;
        end
        void'(m.dfct_q.pop_front());
      end else begin
        if (m.haze_q[0] != data) begin
          why = $sformatf("%s: haze record %0d is %s, expected %s", m.name, haze_seen, haze_text(data), haze_text(m.haze_q[0]));
          return 0;
        end
        void'(m.haze_q.pop_front());
      end
      return 1;
    endfunction

    // a stream held from before its first record keeps the records that fill its FIFO and drops
    // the later ones
    function automatic void keep_first(bit defect, int kept);
      foreach (models[i])
        if (defect) begin
          while (models[i].dfct_q.size() > kept) begin
            void'(models[i].dfct_q.pop_back());
            if (models[i].ovf[OVF_DFCT] < 65535)
              models[i].ovf[OVF_DFCT]++;
          end
        end else begin
          while (models[i].haze_q.size() > kept) begin
            void'(models[i].haze_q.pop_back());
            if (models[i].ovf[OVF_HAZE] < 65535)
              models[i].ovf[OVF_HAZE]++;
          end
        end
    endfunction

    function automatic void check_record(bit defect, bit [63:0] data);
      hds_model alive [$];
      string why;
      string first;
      foreach (models[i]) begin
        if (match_one(models[i], defect, data, why))
          alive.push_back(models[i]);
        else if (first == "")
          first = why;
      end
      if (alive.size() == 0) begin
        fail(first);
        if (defect)
          void'(models[0].dfct_q.pop_front());
        else
          void'(models[0].haze_q.pop_front());
      end else begin
        if (alive.size() != models.size())
          note($sformatf("%0d of %0d candidates fit, %s", alive.size(), models.size(), first));
        models = alive;
      end
      if (defect && data[63:56] == 1 && data[23:12] == data[11:0])
        dfct_single++;
      if (defect)
        dfct_seen++;
      else
        haze_seen++;
    endfunction

    function automatic bit pick_ready(int mode);
      case (mode)
        0: return 1'b1;
        1: return 1'b0;
        2: return port_rand32() % 2 == 0;
        default: return port_rand32() % 8 != 0;
      endcase
    endfunction

    // sample port

    sample_t rehearsal [$];

    task automatic drive(bit strobe, bit [15:0] angle, int x [4]);
      sample_t s;
      if (rehearsing) begin
        s.strobe = strobe;
        s.angle = angle;
        s.x = x;
        rehearsal.push_back(s);
        return;
      end
      @(core_tick);
      if (traffic_stop)
        return;
      if (strobe && cfg_guard && cycle + 1 - cfg_cycle < CFG_MARGIN)
        fail($sformatf("bench: strobe %0d cycles after a configuration transfer", cycle + 1 - cfg_cycle));
      smp_valid = 1'b1;
      smp_track = strobe;
      smp_angle = angle;
      smp_ch0 = x[0][15:0];
      smp_ch1 = x[1][15:0];
      smp_ch2 = x[2][15:0];
      smp_ch3 = x[3][15:0];
      drive_cycle = cycle + 1;
      foreach (models[i])
        models[i].present(strobe, angle, x);
      driven++;
      strobes += strobe;
    endtask

    task automatic idle(int n);
      repeat (n)
        @(core_tick);
    endtask

    function automatic void background(bit [15:0] angle, output int x [4]);
      int bin;
      int size;
      int draw;
      bin = angle[15:7];
      for (int c = 0; c < 4; c++) begin
        case (bg_mode)
          0: x[c] = 0;
          4: x[c] = steady[c] + urand(2 * noise + 1) - noise;
          default: x[c] = 150 + 5 * bin + 60 * c;
        endcase
        // noise of at least half its size, so that no deviation settles at zero; the two draws stand in
        // separate statements, since the order of calls within one expression is left to the simulator
        if (bg_mode == 2) begin
          size = noise / 2 + urand(noise / 2 + 1);
          x[c] += (urand(2) == 0 ? 1 : -1) * size;
        end
        if (bin == noisy_bin && c == 0)
          x[c] += (rand32() % 2 == 0) ? 6 : -6;
        if (bg_mode == 3) begin
          if (bin >= rough_first && bin < rough_first + rough_bins)
            x[c] += (driven % 2 == 0) ? -rough : rough;
          draw = urand(blip_odds);
          if (draw < 3)
            x[c] += draw + 1;
        end
      end
    endfunction

    task automatic present(bit strobe, int angle, int amp);
      int x [4];
      background(angle[15:0], x);
      for (int c = 0; c < 4; c++) begin
        x[c] += amp * ratio[pattern][c] / 8;
        if (x[c] > 65535)
          x[c] = 65535;
        if (x[c] < 0)
          x[c] = 0;
      end
      drive(strobe, angle[15:0], x);
    endtask

    // a set with its own amplitude on each channel
    task automatic present_each(bit strobe, int angle, int a0, int a1, int a2, int a3);
      int x [4];
      background(angle[15:0], x);
      x[0] += a0;
      x[1] += a1;
      x[2] += a2;
      x[3] += a3;
      drive(strobe, angle[15:0], x);
    endtask

    function automatic void span(ref int list [$], input int first, input int last);
      for (int p = first; p <= last; p++)
        list.push_back(p);
    endfunction

    function automatic void mark(ref int marks [int], input int first, input int last, input int amp);
      for (int p = first; p <= last; p++)
        marks[p] = amp;
    endfunction

    // a track of sets at the listed positions from a strobe at the base angle; long forward
    // jumps are split so that each step stays below half a turn
    task automatic dtrack(int base, int positions [$], int marks [int]);
      int last;
      last = 0;
      foreach (positions[i]) begin
        if (i == 0) begin
          present(1, base, marks.exists(positions[0]) ? marks[positions[0]] : 0);
        end else begin
          while (positions[i] - last > 1500) begin
            last += 1500;
            present(0, base + 16 * last + 8, 0);
          end
          present(0, base + 16 * positions[i] + 8, marks.exists(positions[i]) ? marks[positions[i]] : 0);
        end
        last = positions[i];
      end
    endtask

    task automatic clean_tracks(int base, int n, int length = 8);
      int pos [$];
      int marks [int];
      span(pos, 0, length - 1);
      repeat (n)
        dtrack(base, pos, marks);
    endtask

    // APB

    task automatic apb_access(bit write, int addr, bit [31:0] wdata, output bit [31:0] rdata, output bit err,
                              input bit at_once = 0, output bit done);
      int waited;
      done = 0;
      err = 0;
      rdata = '0;
      if (!at_once)
        @(apb_tick);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr[11:0];
      apb_pwdata = wdata;
      @(apb_tick);
      apb_penable = 1'b1;
      if (apb_pready)
        fail($sformatf("APB access to 0x%03x completed without a wait state", addr));
      waited = 0;
      while (!apb_pready && !apb_abort) begin
        @(apb_tick);
        waited++;
        if (waited > 3000) begin
          fail($sformatf("APB access to 0x%03x did not complete", addr));
          apb_abort = 1;
        end
      end
      if (apb_pready) begin
        done = 1;
        rdata = apb_prdata;
        err = apb_pslverr;
        if (trace_apb)
          note($sformatf("APB %s 0x%03x data 0x%08x err %0d after %0d wait states", write ? "write" : "read", addr,
                         write ? wdata : rdata, err, waited));
      end
      @(apb_tick);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(port_rand32());
      apb_pwdata = port_rand32();
    endtask

    task automatic reg_write(int addr, bit [31:0] data);
      bit [31:0] rdata;
      bit err;
      bit done;
      apb_access(1, addr, data, rdata, err, 0, done);
      if (err)
        fail($sformatf("write to 0x%03x ended with PSLVERR", addr));
    endtask

    task automatic reg_read(int addr, output bit [31:0] data);
      bit err;
      bit done;
      apb_access(0, addr, 0, data, err, 0, done);
      if (err)
        fail($sformatf("read of 0x%03x ended with PSLVERR", addr));
    endtask

    task automatic reg_expect(int addr, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, addr, data, expected));
    endtask

    task automatic check_config(string what);
      reg_expect(A_CTRL, {31'b0, host.enable}, what);
      reg_expect(A_SHIFT, host.shift, what);
      reg_expect(A_MASK, host.mask, what);
      reg_expect(A_REFCH, host.refch, what);
      for (int c = 0; c < 4; c++)
        reg_expect(A_K0 + 4 * c, host.k[c], what);
    endtask

    function automatic void send_config();
      foreach (models[i])
        models[i].config_received(host);
      host.clear = 0;
      cfg_cycle = cycle;
    endfunction

    task automatic cfg_write(int addr, bit [31:0] data);
      reg_write(addr, data);
      case (addr)
        A_CTRL: begin
          host.enable = data[0];
          if (data[1])
            host.clear = 1;
        end
        A_SHIFT: host.shift = data[3:0];
        A_MASK: host.mask = data[3:0];
        A_REFCH: host.refch = data[1:0];
        default:
          if (addr >= A_MINRES0)
            host.minres[(addr - A_MINRES0) / 4] = data[15:0];
          else
            host.k[(addr - A_K0) / 4] = data[7:0];
      endcase
      send_config();
    endtask

    task automatic table_load(int index, bit [31:0] word);
      reg_write(A_TABLE + 4 * index, word);
      foreach (models[i])
        models[i].table_write(index, word);
    endtask

    // the entries that directed objects reach: ratio codes 2 to 5 between channels that carry
    // the defect, 0 and 7 against a channel that carries none
    task automatic load_directed_table();
      for (int i = 0; i < 512; i++) begin
        bit reach;
        reach = 1;
        for (int f = 0; f < 3; f++)
          reach &= ((i >> (3 * f)) & 7) != 1 && ((i >> (3 * f)) & 7) != 6;
        if (reach)
          table_load(i, exact_size ? {table_image[i][31:16], 16'hffff} : table_image[i]);
      end
    endtask

    function automatic void check_table_use();
      foreach (models[i])
        while (models[i].unknown_table.size() > 0) begin
          fail($sformatf("bench: a record uses response table entry %0d, which the run did not load",
                         models[i].unknown_table.pop_front()));
        end
    endfunction

    // status

    task automatic check_status(string where, longint drop_floor = -1);
      bit [31:0] status;
      bit [31:0] sets;
      bit [31:0] ovf [7];
      hds_model alive [$];
      string first;
      reg_read(A_STATUS, status);
      reg_read(A_SETS, sets);
      for (int i = 0; i < 7; i++)
        reg_read(A_OVF + 4 * i, ovf[i]);
      foreach (models[m]) begin
        bit [31:0] want_status;
        bit [6:0] flags;
        bit loss;
        longint low;
        longint high;
        string why;
        why = "";
        for (int i = 0; i < 7; i++) begin
          flags[i] = models[m].ovf[i] > 0;
          if (ovf[i] != models[m].ovf[i])
            why = {why, $sformatf(" counter 0x%03x is %0d, expected %0d;", A_OVF + 4 * i, ovf[i], models[m].ovf[i])};
        end
        loss = flags != 0;
        want_status = {20'b0, models[m].discarded, flags, loss, models[m].processing,
                       models[m].processing && models[m].learning, !models[m].sweeping};
        if (status != want_status)
          why = {why, $sformatf(" STATUS is 0x%03x, expected 0x%03x;", status, want_status)};
        if (!loss) begin
          if (sets != models[m].taken)
            why = {why, $sformatf(" SETS is %0d, expected %0d;", sets, models[m].taken)};
        end else begin
          high = models[m].taken;
          low = high;
          if (models[m].loss) begin
            low = models[m].loss_sets;
            if (low + LOSS_LAG < high)
              high = low + LOSS_LAG;
          end
          if (drop_floor >= 0 && drop_floor < low)
            low = drop_floor;
          if (sets < low || sets > high)
            why = {why, $sformatf(" SETS is %0d, expected %0d to %0d after a loss;", sets, low, high)};
        end
        if (why == "")
          alive.push_back(models[m]);
        else if (first == "")
          first = {models[m].name, ":", why};
      end
      if (alive.size() == 0)
        fail($sformatf("status at %s:%s", where, first));
      else
        models = alive;
    endtask

    task automatic read_sets(output bit [31:0] sets);
      reg_read(A_SETS, sets);
    endtask

    // waits until every expected record has come out and the outputs have been quiet for a while
    task automatic drain(int quiet = 300, int limit = 30000);
      longint start;
      start = cycle;
      forever begin
        bit empty;
        @(core_tick);
        empty = 0;
        foreach (models[i])
          if (models[i].dfct_q.size() == 0 && models[i].haze_q.size() == 0)
            empty = 1;
        if (cycle - last_output_cycle >= quiet && empty)
          break;
        if (cycle - start > limit)
          break;
      end
      begin
        hds_model alive [$];
        foreach (models[i])
          if (models[i].dfct_q.size() == 0 && models[i].haze_q.size() == 0)
            alive.push_back(models[i]);
        if (alive.size() == 0) begin
          if (models[0].dfct_q.size() > 0)
            fail($sformatf("%0d defect records missing, the next expected is %s", models[0].dfct_q.size(),
                           dfct_text(models[0].dfct_q[0])));
          if (models[0].haze_q.size() > 0)
            fail($sformatf("%0d haze records missing, the next expected is %s", models[0].haze_q.size(),
                           haze_text(models[0].haze_q[0])));
          foreach (models[i]) begin
            models[i].dfct_q.delete();
            models[i].haze_q.delete();
          end
        end else begin
          models = alive;
        end
      end
      check_table_use();
      foreach (models[i])
        while (models[i].errors.size() > 0)
          fail(models[i].errors.pop_front());
    endtask

    // resets and bring-up

    task automatic core_reset_assert();
      rst_core_n = 1'b0;
      traffic_stop = 1;
      foreach (models[i]) begin
        models[i].dfct_q.delete();
        models[i].haze_q.delete();
        models[i].reset_core();
        models[i].config_received(host);
      end
      host.clear = 0;
    endtask

    task automatic core_reset_release();
      rst_core_n = 1'b1;
      core_release_cycle = cycle;
      cfg_cycle = cycle;
    endtask

    task automatic wait_sweep(bit expect_running = 1);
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
      if (expect_running && polls == 0)
        fail("SWEEP_DONE was already set at the first poll after the sweep started");
      if (cycle - core_release_cycle < 516 && expect_running)
        fail($sformatf("the sweep ended %0d cycles after the core reset was released", cycle - core_release_cycle));
      foreach (models[i])
        models[i].sweep_end();
      traffic_stop = 0;
    endtask

    task automatic reset_all();
      hds_model model;
      rst_core_n = 1'b0;
      apb_presetn = 1'b0;
      models.delete();
      model = new("model");
      model.tracing = $test$plusargs("trace_model");
      model.echo = $test$plusargs("echo_model");
      models.push_back(model);
      host = CFG_RESET;
      idle(8);
      monitor_on = 1;
      idle(4);
      @(apb_tick);
      apb_presetn = 1'b1;
      @(core_tick);
      core_reset_release();
      repeat (10)
        @(apb_tick);
    endtask

    task automatic read_info();
      bit [31:0] data;
      reg_read(A_INFO, data);
      window = data[3:0];
      if (data[31:4] != 0 || window < 2 || window > 8)
        fail($sformatf("INFO reads 0x%08x, GROUP_WINDOW must lie in 2 to 8", data));
      foreach (models[i])
        models[i].window = window;
    endtask

    // common start of a run: the first track after the sweep learns, with the background
    // visited 64 times in each of the given bin_count (or only a few sets when it is zero)
    task automatic bring_up(int shift, int first_bin, int bin_count);
      reset_all();
      read_info();
      wait_sweep();
      cfg_write(A_SHIFT, shift);
      for (int c = 0; c < 4; c++)
        if (threshold[c] != 'h40)
          cfg_write(A_K0 + 4 * c, threshold[c]);
      load_directed_table();
      cfg_write(A_CTRL, 1);
      idle(CFG_MARGIN);
      learning_track(first_bin, bin_count);
    endtask

    task automatic learning_track(int first_bin, int bin_count);
      int base;
      base = first_bin * 128;
      if (bg_mode == 0) begin
        present(1, base, 0);
        for (int i = 1; i < 16; i++)
          present(0, base + 16 * i, 0);
      end else begin
        present(1, base, 0);
        for (int i = 1; i < bin_count * 64; i++)
          present(0, base + 2 * i, 0);
      end
    endtask

    // scenario checks against the intent of a directed part

    longint part_records;

    function automatic void part_begin();
      part_records = models[0].dfct_total;
    endfunction

    function automatic void part_end(string name, int records);
      longint made;
      made = models[0].dfct_total - part_records;
      if (made != records) begin
        fail($sformatf("bench: %s predicts %0d defect records, the scenario is built for %0d", name, made, records));
        foreach (models[0].trace[i])
          $display("  %s", models[0].trace[i]);
      end
      models[0].trace.delete();
    endfunction

    function automatic bit [63:0] last_record();
      return models[0].dfct_q[models[0].dfct_q.size() - 1];
    endfunction

    // workload

    task automatic build_workload(ref sample_t sets [$]);
      int tracks;
      int per_track;
      int strobe_angle;
      int base [4];
      int spread [4];
      int particle_angle [6];
      int particle_track [6];
      int particle_width [6];
      int particle_amp [6][4];
      int k;
      sample_t s;

      base = '{900, 1300, 700, 1600};
      spread = '{6, 8, 5, 10};
      strobe_angle = 'h1234;
      tracks = 6;
      per_track = 2048;

      particle_angle = '{'h3000, 'h7a40, 'hb100, 'h1200, 'he000, 'h5555};
      particle_track = '{1, 2, 2, 3, 4, 4};
      particle_width = '{4, 10, 3, 6, 16, 5};
      particle_amp[0] = '{400, 250, 600, 300};
      particle_amp[1] = '{2000, 3000, 1500, 2500};
      particle_amp[2] = '{300, 800, 200, 500};
      particle_amp[3] = '{5000, 4000, 6000, 7000};
      particle_amp[4] = '{150, 220, 180, 260};
      particle_amp[5] = '{900, 450, 1800, 700};

      k = 0;
      for (int t = 0; t < tracks; t++) begin
        // the learning track turns slower, so that each bin gets 16 sets
        int n;
        int step;
        n = (t == 0) ? per_track * 4 : per_track;
        step = (t == 0) ? 8 : 32;
        for (int i = 0; i < n; i++) begin
          int angle;
          int bin;
          int jitter;
          jitter = (i == 0) ? 0 : urand(41) - 20;
          angle = strobe_angle + step * i + jitter;
          bin = (angle >> 7) & 511;
          s.strobe = i == 0;
          s.angle = angle[15:0];
          for (int c = 0; c < 4; c++) begin
            int slope;
            slope = (bin < 256) ? bin : 511 - bin;
            s.x[c] = base[c] + (slope * (c + 1)) / 4 + urand(2 * spread[c] + 1) - spread[c];
          end
          // particles spread over three tracks, the middle one widest
          for (int p = 0; p < 6; p++) begin
            int d;
            int width;
            d = t - particle_track[p];
            width = particle_width[p] * ((d == 0) ? 2 : 1);
            if (d >= -1 && d <= 1) begin
              int offset;
              offset = (angle - particle_angle[p]) & 'hffff;
              if (offset < width * step)
                for (int c = 0; c < 4; c++)
                  s.x[c] += particle_amp[p][c] * ((d == 0) ? 2 : 1) / 2;
            end
          end
          // a particle on the seam of tracks 2 and 3
          if ((t == 2 && i >= n - 3) || (t == 3 && i < 3))
            for (int c = 0; c < 4; c++)
              s.x[c] += 700 + 100 * c;
          for (int c = 0; c < 4; c++)
            if (s.x[c] > 65535)
              s.x[c] = 65535;
          sets.push_back(s);
          k++;
        end
      end
    endtask

    task automatic test_workload();
      sample_t sets [$];
      hds_model scratch;
      bit used [512];
      int loaded;
      bit [31:0] taken;
      longint start_cycle;
      real rate;

      reset_all();
      read_info();
      cfg_write(A_SHIFT, 4);
      cfg_write(A_K0 + 0, 'h50);
      cfg_write(A_K0 + 4, 'h50);
      cfg_write(A_K0 + 8, 'h50);
      cfg_write(A_K0 + 12, 'h50);
      cfg_write(A_REFCH, 1);
      cfg_write(A_CTRL, 1);

      // load the response table entries that the workload reaches, found by a dry run of the model
      build_workload(sets);
      scratch = models[0].clone("scratch");
      scratch.sweep_end();
      foreach (sets[i])
        scratch.present(sets[i].strobe, sets[i].angle, sets[i].x);
      scratch.present(1, sets[0].angle, sets[0].x);
      foreach (scratch.unknown_table[i])
        used[scratch.unknown_table[i]] = 1;
      loaded = 0;
      for (int i = 0; i < 512; i++)
        if (used[i] || i % 37 == 0) begin
          table_load(i, table_image[i]);
          loaded++;
        end
      note($sformatf("workload: %0d sets, %0d defect and %0d haze records expected, %0d table entries loaded",
                     sets.size(), scratch.dfct_total, scratch.haze_total, loaded));

      wait_sweep(0);
      idle(CFG_MARGIN);

      // one set per cycle from the first strobe to the end, both ready inputs high
      driven = 0;
      start_cycle = cycle;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      foreach (sets[i])
        drive(sets[i].strobe, sets[i].angle, sets[i].x);
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      idle(64);
      read_sets(taken);
      rate = real'(taken) / real'(driven);
      $display("FIGURE sets_per_cycle %0.4f", rate);
      $display("FIGURE workload_cycles %0d", cycle - start_cycle);
      if (taken != driven)
        fail($sformatf("SETS is %0d after %0d sets driven", taken, driven));

      // the last track's objects close at one more strobe
      drive(1, sets[0].angle, sets[0].x);
      idle(200);
      drain();
      check_status("end of workload");
      test_clean_march(sets[0].angle);
    endtask

    // seam, positions and long runs (DR-1, DR-5)

    task automatic test_seam();
      int base;
      int pos [$];
      int marks [int];

      bg_mode = 0;
      bring_up(15, 0, 0);
      base = 'h5000;

      // DR-1: one particle on the seam over tracks t0 to t3; t1 and t2 also check that a run cut by
      // the strobe is compared with the track before and stored in its own track's half
      part_begin();
      for (int t = 0; t < 6; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 3);
        span(pos, 4088, 4095);
        if (t <= 2)
          mark(marks, 4094, 4095, 400 + 50 * t);
        if (t >= 1 && t <= 3)
          mark(marks, 0, 1, 500 + 30 * t);
        dtrack(base, pos, marks);
      end
      part_end("DR-1 seam particle", 1);

      // DR-1: a continuation that also meets another object of the track before
      part_begin();
      for (int t = 0; t < 4; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 3);
        span(pos, 4088, 4095);
        if (t == 0)
          mark(marks, 4094, 4095, 800);
        if (t <= 1)
          mark(marks, 0, 1, 600);
        dtrack(base, pos, marks);
      end
      part_end("DR-1 seam with a merge", 1);

      // DR-1 while the closes of the boundary before are still being issued, so that the seam's
      // boundary waits behind them after the cut run has been grouped; once with an even and once
      // with an odd number of closes
      for (int n = 20; n < 22; n++) begin
        int seam_pos [$];
        part_begin();
        pos.delete();
        marks.delete();
        span(pos, 0, 3);
        span(pos, 96, 100 + 4 * n);
        for (int i = 0; i < n; i++)
          mark(marks, 100 + 4 * i, 100 + 4 * i, 300 + 5 * i);
        dtrack(base, pos, marks);
        span(seam_pos, 0, 3);
        span(seam_pos, 4088, 4095);
        for (int t = 0; t < 5; t++) begin
          marks.delete();
          if (t == 1)
            mark(marks, 4094, 4095, 450);
          if (t == 2)
            mark(marks, 0, 1, 480);
          dtrack(base, seam_pos, marks);
        end
        part_end("DR-1 seam behind closes", n + 1);
      end

      // DR-5: dither at a position edge, the angle stepping back between two runs
      part_begin();
      pos.delete();
      marks.delete();
      span(pos, 0, 3);
      span(pos, 236, 260);
      mark(marks, 240, 255, 500);
      dtrack(base, pos, marks);
      present(1, base, 0);
      for (int p = 1; p < 4; p++)
        present(0, base + 16 * p + 8, 0);
      for (int p = 250; p <= 255; p++)
        present(0, base + 16 * p + 8, 0);
      present(0, base + 16 * 256 + 2, 700);
      present(0, base + 16 * 255 + 14, 0);
      present(0, base + 16 * 256 + 1, 650);
      present(0, base + 16 * 257 + 3, 620);
      for (int p = 258; p <= 262; p++)
        present(0, base + 16 * p + 8, 0);
      // backward steps inside one run
      for (int p = 295; p <= 299; p++)
        present(0, base + 16 * p + 8, 0);
      present(0, base + 16 * 300 + 8, 500);
      present(0, base + 16 * 301 + 8, 510);
      present(0, base + 16 * 299 + 8, 520);
      present(0, base + 16 * 302 + 8, 530);
      present(0, base + 16 * 300 + 3, 540);
      present(0, base + 16 * 303 + 8, 550);
      present(0, base + 16 * 304 + 8, 0);
      present(0, base + 16 * 305 + 8, 0);
      pos.delete();
      marks.delete();
      span(pos, 0, 3);
      span(pos, 296, 310);
      mark(marks, 303, 306, 450);
      dtrack(base, pos, marks);
      clean_tracks(base, 2);
      part_end("DR-5 dither and backward steps", 2);

      // DR-5: a strobe near the top of the turn, so that the angle wraps inside the track
      part_begin();
      for (int t = 0; t < 4; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 20);
        span(pos, 3995, 4010);
        if (t == 0)
          mark(marks, 10, 12, 600);
        if (t == 1)
          mark(marks, 11, 13, 600);
        if (t == 0)
          mark(marks, 4000, 4005, 300);
        if (t == 1) begin
          mark(marks, 5, 6, 300);
          mark(marks, 4003, 4008, 300);
        end
        dtrack('hff80, pos, marks);
      end
      part_end("DR-5 strobe at a high angle", 3);

      // strobe at 0x2000 with the next set at 0x1fff: the position holds at 0
      part_begin();
      for (int t = 0; t < 4; t++) begin
        present(1, 'h2000, 0);
        present(0, 'h1fff, (t <= 1) ? 500 : 0);
        present(0, 'h2008, (t <= 1) ? 510 : 0);
        present(0, 'h2014, (t <= 1) ? 520 : 0);
        for (int p = 2; p <= 12; p++)
          present(0, 'h2000 + 16 * p + 5, (p >= 5 && p <= 8 && t <= 1) ? 400 : 0);
      end
      part_end("strobe at 0x2000 with dither back", 2);

      // a run [105,200] meets [100,110] of the track before
      part_begin();
      for (int t = 0; t < 4; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 3);
        span(pos, 95, 205);
        if (t == 0)
          mark(marks, 100, 110, 350);
        if (t == 1)
          mark(marks, 105, 200, 250);
        dtrack(base, pos, marks);
      end
      part_end("run joining an overlapped run", 1);

      // scratches longer than a run: 1024, 1025, 1500 and 2100 sets
      part_begin();
      for (int n = 0; n < 4; n++) begin
        int length;
        length = (n == 0) ? 1024 : (n == 1) ? 1025 : (n == 2) ? 1500 : 2100;
        present(1, base, 0);
        for (int i = 0; i < 4; i++)
          present(0, base + 2 * i + 1, 0);
        for (int i = 0; i < length; i++)
          present(0, base + 8 + 2 * i, 300 + (i % 7) * 10);
        for (int i = 0; i < 8; i++)
          present(0, base + 8 + 2 * (length + i), 0);
        clean_tracks(base, 1);
      end
      clean_tracks(base, 1);
      part_end("scratches at the run length limit", 4);

      // a short run of large residuals, whose sums saturate at 2^20 - 1 within the run
      part_begin();
      pos.delete();
      marks.delete();
      span(pos, 0, 3);
      span(pos, 196, 230);
      mark(marks, 200, 223, 60000);
      dtrack(base, pos, marks);
      clean_tracks(base, 2);
      part_end("saturated run sums", 1);

      idle(300);
      drain();
      check_status("end of seam run");
    endtask

    // merges (DR-2) and the compare window

    task automatic test_merges();
      int base;
      int pos [$];
      int marks [int];

      bg_mode = 0;
      bring_up(15, 0, 0);
      base = 'h6000;

      // DR-2: runs take D, A, B; track 2 merges B into A, track 3 merges A into D
      part_begin();
      for (int t = 0; t < 5; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 40);
        if (t == 0) begin
          mark(marks, 10, 12, 300);
          mark(marks, 20, 22, 400);
          mark(marks, 30, 32, 500);
        end
        if (t == 1) begin
          mark(marks, 10, 12, 310);
          mark(marks, 20, 32, 320);
        end
        if (t == 2)
          mark(marks, 10, 22, 330);
        dtrack(base, pos, marks);
      end
      part_end("DR-2 nested merges", 1);

      // DR-2 in one track: B merges into A, then A into D, and A folds before B at the same
      // boundary, so B's sums reach D only through the re-pointed alias entry
      part_begin();
      for (int t = 0; t < 7; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 30);
        case (t)
          0: mark(marks, 10, 26, 200);
          1: begin
            mark(marks, 10, 12, 210);
            mark(marks, 24, 26, 220);
          end
          2: begin
            mark(marks, 10, 12, 230);
            mark(marks, 14, 16, 240);
            mark(marks, 20, 22, 250);
            mark(marks, 24, 26, 260);
          end
          3: begin
            mark(marks, 10, 16, 270);
            mark(marks, 20, 26, 280);
          end
          default: ;
        endcase
        dtrack(base, pos, marks);
      end
      part_end("DR-2 nested merges in one track", 1);

      // the same in eight places at once, so that the re-pointed entries take every alias entry
      // but the last; the second pass starts with one merge more, which moves them by one
      for (int pass = 0; pass < 2; pass++) begin
        part_begin();
        for (int t = 0; t < 7; t++) begin
          pos.delete();
          marks.delete();
          span(pos, 0, 330);
          if (pass == 1 && t == 2) begin
            mark(marks, 2, 3, 150);
            mark(marks, 6, 7, 160);
          end
          if (pass == 1 && t == 3)
            mark(marks, 2, 7, 170);
          for (int k = pass; k < 8; k++) begin
            int o;
            o = 40 * k;
            case (t)
              0: mark(marks, o + 10, o + 26, 200 + k);
              1: begin
                mark(marks, o + 10, o + 12, 210 + k);
                mark(marks, o + 24, o + 26, 220 + k);
              end
              2: begin
                mark(marks, o + 10, o + 12, 230 + k);
                mark(marks, o + 14, o + 16, 240 + k);
                mark(marks, o + 20, o + 22, 250 + k);
                mark(marks, o + 24, o + 26, 260 + k);
              end
              3: begin
                mark(marks, o + 10, o + 16, 270 + k);
                mark(marks, o + 20, o + 26, 280 + k);
              end
              default: ;
            endcase
          end
          dtrack(base, pos, marks);
        end
        part_end("DR-2 nested merges in every alias entry", 8);
      end

      // a child's number folded at a boundary is handed out after the numbers already free, which
      // decides the number of a new object and so the order in which two objects close
      part_begin();
      for (int t = 0; t < 7; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 70);
        case (t)
          0: begin
            mark(marks, 10, 12, 300);
            mark(marks, 14, 16, 310);
            mark(marks, 40, 42, 320);
          end
          1: begin
            mark(marks, 10, 16, 330);
            mark(marks, 40, 42, 340);
          end
          2: begin
            mark(marks, 10, 12, 350);
            mark(marks, 40, 42, 360);
          end
          3: begin
            mark(marks, 40, 42, 370);
            mark(marks, 60, 61, 380);
          end
          default: ;
        endcase
        dtrack(base, pos, marks);
      end
      part_end("number reuse after a fold", 3);

      // a store word written before its object became a child is renamed as it is read
      part_begin();
      for (int t = 0; t < 7; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 70);
        case (t)
          0: mark(marks, 10, 42, 200);
          1: begin
            mark(marks, 10, 12, 210);
            mark(marks, 40, 42, 220);
          end
          2: begin
            mark(marks, 10, 12, 230);
            mark(marks, 30, 32, 240);
            mark(marks, 40, 42, 250);
          end
          3: begin
            mark(marks, 10, 12, 260);
            mark(marks, 30, 42, 270);
            mark(marks, 60, 61, 280);
          end
          4: mark(marks, 10, 12, 290);
          default: ;
        endcase
        dtrack(base, pos, marks);
      end
      part_end("renamed store words", 2);

      // a track of two sets follows six objects, so that its boundary comes while the store words of
      // the six are still being read; the track after it starts six objects at the same positions,
      // which must meet nothing of the short track
      part_begin();
      for (int t = 0; t < 5; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 3);
        span(pos, 996, 1064);
        if (t == 0 || t == 2)
          for (int k = 0; k < 6; k++)
            mark(marks, 1000 + 10 * k, 1001 + 10 * k, 300 + 20 * k + 5 * t);
        if (t == 1) begin
          present(1, base, 0);
          present(0, base + 24, 0);
        end else begin
          dtrack(base, pos, marks);
        end
      end
      part_end("store words never read", 12);

      // exactly GROUP_WINDOW previous runs, and one more
      part_begin();
      for (int t = 0; t < 4; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 3);
        span(pos, 95, 100 + 3 * window + 5);
        span(pos, 195, 200 + 3 * window + 5);
        if (t == 0)
          for (int i = 0; i <= window; i++) begin
            mark(marks, 100 + 3 * i, 100 + 3 * i, 300 + 10 * i);
            mark(marks, 200 + 3 * i, 200 + 3 * i, 400 + 10 * i);
          end
        if (t == 1) begin
          mark(marks, 100, 100 + 3 * (window - 1), 350);
          mark(marks, 200, 200 + 3 * window, 450);
        end
        dtrack(base, pos, marks);
      end
      part_end("window of GROUP_WINDOW and GROUP_WINDOW+1", 4);
      if (models[0].ovf[OVF_WINDOW] != 1)
        fail("bench: the window part should give one window overflow");
      idle(200);
      drain();
      check_status("after the window overflow");

      // more merges than the alias table holds
      part_begin();
      for (int t = 0; t < 4; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 3);
        span(pos, 296, 384);
        if (t == 0)
          for (int i = 0; i < 40; i++)
            mark(marks, 300 + 2 * i, 300 + 2 * i, 200 + 5 * i);
        if (t == 1)
          for (int j = 0; j < 20; j++)
            mark(marks, 300 + 4 * j, 302 + 4 * j, 300);
        dtrack(base, pos, marks);
      end
      part_end("alias table overflow", 24);
      if (models[0].ovf[OVF_ALIAS] != 4)
        fail($sformatf("bench: the alias part gives %0d alias overflows, built for 4", models[0].ovf[OVF_ALIAS]));

      idle(300);
      drain();
      check_status("end of merges run");
      test_refusals(base);
    endtask

    // object numbers (DR-3), 256 open objects, store half

    task automatic test_ids();
      int base;
      int pos [$];
      int marks [int];
      int most;
      int children [$];

      bg_mode = 0;
      bring_up(15, 0, 0);

      // DR-3: a scratch drifting 4 positions a track, broken once a track, over 270 tracks;
      // the strobe angle moves back 64 counts a track while the scratch stays in place
      part_begin();
      most = 0;
      base = 'h4000;
      for (int t = 0; t < 273; t++) begin
        int strobe;
        strobe = base - 64 * t;
        present(1, strobe, 0);
        for (int u = 17; u <= 27; u++) begin
          int amp;
          amp = 0;
          if ((t < 270 && u >= 18 && u <= 22) || (t < 269 && u >= 24 && u <= 26))
            amp = 600 + (t % 5) * 20;
          present(0, base + 16 * u + 8, amp);
        end
        if (models[0].numbers_in_use() > most)
          most = models[0].numbers_in_use();
      end
      clean_tracks(base, 1);
      part_end("DR-3 drifting scratch", 1);
      note($sformatf("DR-3: at most %0d object numbers in use", most));
      if (most > 6)
        fail($sformatf("bench: the drifting scratch held %0d numbers", most));

      // 256 open objects, then a 257th run with no number left; the later parts use bins that the
      // scratch has not raised
      base = 'hb000;
      part_begin();
      pos.delete();
      marks.delete();
      span(pos, 0, 520);
      for (int i = 0; i < 256; i++)
        mark(marks, 2 + 2 * i, 2 + 2 * i, 200 + (i % 13) * 20);
      dtrack(base, pos, marks);
      // the 257th run is cut by the strobe, and its continuation must not join the object of an
      // earlier run; it takes number 0 once the first close of its boundary has been issued
      pos.delete();
      marks.delete();
      span(pos, 0, 3);
      span(pos, 4088, 4095);
      mark(marks, 4094, 4095, 500);
      dtrack(base, pos, marks);
      marks.delete();
      mark(marks, 0, 1, 520);
      dtrack(base, pos, marks);
      clean_tracks(base, 3);
      part_end("256 objects", 257);
      if (models[0].ovf[OVF_IDS] != 1)
        fail("bench: the 257th run should find no free number, and its continuation the first closed one");
      idle(300);
      drain();
      check_status("after the number overflow");

      // objects 0 to 215, of which the lowest 214 stay open for two more tracks while 214 and 215
      // close; sixteen merges in the first of them fill the alias table with children spread up to
      // the top of that range; at the boundary after the second, 214 is the lowest free number with
      // every lower one held, so two new objects take 214 and 215 in position order and close in
      // that order
      children = '{4, 19, 33, 47, 62, 70, 92, 107, 121, 141, 156, 170, 185, 198, 206, 210};
      part_begin();
      for (int t = 0; t < 6; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 4 * 216 + 8);
        case (t)
          0: for (int k = 0; k < 216; k++)
            mark(marks, 4 + 4 * k, 4 + 4 * k, 200 + (k % 11) * 20);
          1: begin
            for (int k = 0; k < 214; k++)
              mark(marks, 4 + 4 * k, 4 + 4 * k, 250 + (k % 7) * 20);
            foreach (children[i])
              mark(marks, 4 * children[i], 4 + 4 * children[i], 300 + 7 * i);
          end
          2: for (int k = 0; k < 214; k++)
            mark(marks, 4 + 4 * k, 4 + 4 * k, 270 + (k % 5) * 20);
          3: begin
            mark(marks, 4 + 4 * 214, 4 + 4 * 214, 410);
            mark(marks, 4 + 4 * 215, 4 + 4 * 215, 430);
          end
          default: ;
        endcase
        dtrack(base, pos, marks);
      end
      part_end("numbers at the top of the range", 202);
      if (models[0].ovf[OVF_ALIAS] != 0)
        fail("bench: the sixteen merges should just fill the alias table");
      idle(300);
      drain();
      check_status("after the numbers at the top of the range");

      child_rotation(base, 80);
      clean_tracks(base, 3);
      idle(300);
      drain();
      check_status("after every number was a child");

      // 257 runs in one track fill the store half; the last is grouped but not stored
      part_begin();
      for (int t = 0; t < 5; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 610);
        if (t == 0)
          mark(marks, 1, 600, 400);
        if (t == 1)
          for (int i = 0; i < 257; i++)
            mark(marks, 2 + 2 * i, 2 + 2 * i, 500);
        if (t == 2) begin
          mark(marks, 2, 2, 310);
          mark(marks, 514, 514, 320);
        end
        dtrack(base, pos, marks);
      end
      part_end("full store half", 2);
      if (models[0].ovf[OVF_STORE] != 1)
        fail("bench: the 257th run of a track should overflow the store half");

      idle(300);
      drain();
      check_status("end of ids run");
    endtask

    // every object number in turn as a child that folds and frees (DR-3): each track starts
    // single-set objects, which close at the next strobe, and merges up to five neighbouring pairs
    // of the track before, picked so that the later one's number has not been a child yet; a lead
    // object joined in every track lets the first new object of a track be a child as well
    typedef struct {
      int start;
      int stop;
    } span_t;

    task automatic child_rotation(int base, int tracks);
      bit covered [256];
      int count;
      int stalled;
      count = 0;
      stalled = 0;
      for (int t = 0; t < tracks && count < 256 && stalled < 6; t++) begin
        hds_word_t prev [$];
        span_t runs [$];
        span_t run;
        int pairs [$];
        bit used [int];
        int children [$];
        int room;
        int p;
        int made;
        int had;

        // bridges, highest uncovered numbers first, as far as the alias table has room after the
        // next boundary
        prev = models[0].cur_words;
        room = ALIASES;
        foreach (models[0].aliases[i])
          if (!models[0].aliases[i].folded)
            room--;
        for (int i = 0; i + 1 < prev.size(); i++)
          if (models[0].resolve(prev[i].obj) != models[0].resolve(prev[i + 1].obj)
              && !covered[models[0].resolve(prev[i + 1].obj)])
            pairs.push_back(i);
        pairs.sort() with (-models[0].resolve(prev[item + 1].obj));
        foreach (pairs[j]) begin
          int i;
          i = pairs[j];
          if (children.size() < 5 && children.size() < room && !used.exists(i) && !used.exists(i + 1)) begin
            used[i] = 1;
            used[i + 1] = 1;
            run.start = prev[i].start;
            run.stop = prev[i + 1].stop;
            runs.push_back(run);
            children.push_back(models[0].resolve(prev[i + 1].obj));
          end
        end

        // an object ahead of the lead whenever the lead's own number has not been a child yet
        if (prev.size() > 0 && prev[0].start >= 2 && !covered[models[0].resolve(prev[0].obj)]) begin
          run.start = 0;
          run.stop = 0;
          runs.push_back(run);
        end

        // the lead, then new objects clear of the track before and of the bridges; 45 a track
        // keep about 140 numbers in use while the low ones are covered, and 83 then reach the top
        made = 0;
        p = 2;
        while (made < ((count < 110) ? 45 : 83)) begin
          bit clash;
          clash = 0;
          foreach (prev[i])
            if (prev[i].start <= p + 1 && prev[i].stop + 1 >= p && p != 2)
              clash = 1;
          foreach (runs[i])
            if (runs[i].start <= p + 1 && runs[i].stop + 1 >= p)
              clash = 1;
          if (clash) begin
            p++;
          end else begin
            run.start = p;
            run.stop = p;
            runs.push_back(run);
            made++;
            p = (p == 2) ? 8 : p + 4;
          end
        end
        runs.sort() with (item.start);

        present(1, base, 0);
        foreach (runs[i]) begin
          int amp;
          amp = 200 + (37 * t + 13 * i) % 300;
          present(0, base + 16 * runs[i].start + 8, amp);
          if (runs[i].stop != runs[i].start)
            present(0, base + 16 * runs[i].stop + 8, amp + 5);
          present(0, base + 16 * (runs[i].stop + 1) + 8, 0);
          present(0, base + 16 * (runs[i].stop + 1) + 9, 0);
        end

        had = count;
        foreach (children[i])
          if (models[0].state[children[i]] == OBJ_CHILD && !covered[children[i]]) begin
            covered[children[i]] = 1;
            count++;
          end
        stalled = (count == had) ? stalled + 1 : 0;
      end
      note($sformatf("rotation: %0d object numbers were children", count));
      if (count < 256)
        fail($sformatf("bench: only %0d object numbers became children", count));
    endtask

    // back-to-back runs on one object from a full run FIFO (DR-4, R-4)

    task automatic test_burst();
      int base;
      int pos [$];
      int marks [int];
      int burst [$];

      // every unit of the sums shows in the size, so that a lost low bit of a forwarded sum fails
      bg_mode = 0;
      exact_size = 1;
      bring_up(15, 0, 0);
      base = 'h3000;

      // X runs on the pieces of X in the track before, Y runs in the gaps between them, where each
      // starts an object of its own
      burst = '{1001, 1004, 1009, 1014, 1021, 1026, 1033, 1038, 1045, 1050};

      for (int round = 0; round < 3; round++) begin
        part_begin();
        pos.delete();
        span(pos, 0, 3);
        span(pos, 96, 164);
        span(pos, 296, 496);
        span(pos, 996, 1058);

        // t0: X wide, five pairs P and forty-eight single objects K
        marks.delete();
        mark(marks, 1000, 1054, 30 + 3 * round);
        for (int j = 0; j < 5; j++) begin
          mark(marks, 100 + 12 * j, 101 + 12 * j, 200 + 10 * j);
          mark(marks, 104 + 12 * j, 105 + 12 * j, 210 + 10 * j);
        end
        for (int i = 0; i < 48; i++)
          mark(marks, 300 + 4 * i, 300 + 4 * i, 150 + 7 * i);
        dtrack(base, pos, marks);

        // t1: X in five pieces, each pair P merged by one run; the K close at the next strobe
        marks.delete();
        for (int j = 0; j < 5; j++) begin
          mark(marks, 1000 + 12 * j, 1006 + 12 * j, 35 + round + j);
          mark(marks, 100 + 12 * j, 105 + 12 * j, 250 + 10 * j);
        end
        dtrack(base, pos, marks);

        // t2: X again, with few sets, so that the strobe of t3 and its burst queue behind this track's
        // boundary while the grouper still closes the K; the P fold at that boundary, and their
        // fold adds fall between the burst's runs
        present(1, base, 0);
        for (int j = 0; j < 5; j++) begin
          present(0, base + 16 * (1000 + 12 * j) + 8, 40 + 5 * j + round);
          present(0, base + 16 * (1003 + 12 * j) + 8, 41 + 5 * j);
          present(0, base + 16 * (1006 + 12 * j) + 8, 42 + 5 * j);
          present(0, base + 16 * (1008 + 12 * j) + 8, 0);
        end

        // t3: the burst, one run every second set and each with its own sums: X X Y X Y X Y X Y X,
        // so that X Y X meet back to back (DR-4), and with a fold add of a P between Y and the
        // next X, X Y P X (R-4)
        present(1, base, 0);
        foreach (burst[i]) begin
          present(0, base + 16 * burst[i] + 8, 301 + 97 * i + 34 * round);
          present(0, base + 16 * (burst[i] + 1) + 8, 0);
        end
        clean_tracks(base, 3);
        part_end("DR-4 and R-4 burst", 58);
      end

      idle(300);
      drain();
      check_status("end of burst run");
      test_every_macro(base);
    endtask

    // long back-pressure on both outputs, and a forced loss (DR-9)

    task automatic ramp_track(int amp_at [int], int first_bin = 40, int bin_count = 24, int step = 16);
      int base;
      base = first_bin * 128;
      present(1, base, amp_at.exists(0) ? amp_at[0] : 0);
      for (int i = 1; i < bin_count * 128 / step; i++)
        present(0, base + step * i, amp_at.exists(i) ? amp_at[i] : 0);
    endtask

    task automatic test_backpressure();
      int marks [int];
      longint floor_sets;
      longint first_driven;
      bit [31:0] frozen;
      bit [31:0] later;
      longint dfct_before;
      longint dfct_made;

      bg_mode = 1;
      bring_up(15, 40, 24);
      first_driven = driven - 24 * 64;

      // random ready on both streams, no drop expected
      dfct_ready_mode = 2;
      haze_ready_mode = 2;
      for (int t = 0; t < 8; t++) begin
        marks.delete();
        mark(marks, 10 + t, 12 + t, 500);
        mark(marks, 60, 61 + t % 3, 800);
        if (t % 2 == 0)
          mark(marks, 120, 125, 300);
        ramp_track(marks);
      end
      marks.delete();
      ramp_track(marks);
      ramp_track(marks);
      idle(100);
      drain();
      dfct_ready_mode = 0;
      haze_ready_mode = 0;
      check_status("after random ready");

      // thirty objects close at one strobe while the defect stream is held; the FIFO keeps exactly
      // the first 8 and drops the rest
      marks.delete();
      for (int i = 0; i < 30; i++)
        mark(marks, 4 + 6 * i, 4 + 6 * i, 400 + 10 * i);
      ramp_track(marks);
      marks.delete();
      ramp_track(marks);
      dfct_ready_mode = 1;
      floor_sets = models[0].taken;
      dfct_before = models[0].dfct_total;
      // a table read meets the classifier's reads of the closes, and must wait for them
      fork
        ramp_track(marks);
        begin
          repeat (12)
            @(core_tick);
          reg_expect(A_TABLE + 4 * 2, models[0].table_word[2], "table entry 2 read while objects close");
        end
      join
      dfct_made = models[0].dfct_total - dfct_before;
      keep_first(1, 8);
      idle(600);
      dfct_ready_mode = 0;
      ramp_track(marks);
      idle(100);
      drain();
      note($sformatf("defect stream held: %0d records made, %0d dropped", dfct_made, models[0].ovf[OVF_DFCT]));
      if (models[0].ovf[OVF_DFCT] == 0)
        fail("bench: holding the defect stream dropped nothing");
      check_status("after the defect stream was held", floor_sets);
      read_sets(frozen);

      // the haze stream held for three tracks; the FIFO keeps the first 8 records, and the last
      // records of the third track reach it before it is released
      haze_ready_mode = 1;
      marks.delete();
      ramp_track(marks);
      ramp_track(marks);
      ramp_track(marks);
      idle(20);
      keep_first(0, 8);
      haze_ready_mode = 0;
      ramp_track(marks);
      idle(100);
      drain();
      note($sformatf("haze stream held: %0d records dropped", models[0].ovf[OVF_HAZE]));
      if (models[0].ovf[OVF_HAZE] < 30)
        fail("bench: holding the haze stream dropped too few records");
      check_status("after the haze stream was held", floor_sets);
      read_sets(later);
      if (later != frozen)
        fail($sformatf("SETS moved from %0d to %0d after the first loss", frozen, later));
      $display("FIGURE sets_per_cycle_loss %0.4f", real'(later) / real'(driven - first_driven));
      if (later >= driven - first_driven)
        fail("the loss run shows no loss in its sets per cycle");

      // the haze stream held for 129 whole turns with a new bin at every set, so that over 65,535
      // records are dropped and the haze overflow counter must stop at its maximum
      bg_mode = 0;
      haze_ready_mode = 1;
      repeat (129)
        turn_track();
      idle(20);
      keep_first(0, 8);
      haze_ready_mode = 0;
      idle(100);
      drain();
      note($sformatf("haze stream held for 129 turns: counter expected at %0d", models[0].ovf[OVF_HAZE]));
      if (models[0].ovf[OVF_HAZE] != 65535)
        fail("bench: the long hold did not reach the haze counter's maximum");
      check_status("after the haze overflow counter saturated", floor_sets);
    endtask

    // one turn from a strobe at angle 0, a bin a set
    task automatic turn_track();
      present(1, 0, 0);
      for (int bin = 1; bin < 512; bin++)
        present(0, 128 * bin, 0);
    endtask

    // background filter settling, and flag rules

    task automatic filter_track(int level [4], int swing);
      int base;
      base = 100 * 128;
      for (int i = 0; i < 256; i++) begin
        int x [4];
        for (int c = 0; c < 4; c++)
          x[c] = level[c] + ((i % 2 == 0) ? -swing : swing);
        drive(i == 0, base + 2 * i, x);
      end
    endtask

    task automatic test_filter();
      int level [4];
      int high [4];
      longint flagged_before;
      bit [31:0] status;

      bg_mode = 0;
      reset_all();
      read_info();
      wait_sweep();
      cfg_write(A_SHIFT, 6);
      load_directed_table();
      cfg_write(A_CTRL, 1);
      idle(CFG_MARGIN);
      for (int c = 0; c < 4; c++) begin
        level[c] = 1000 + 100 * c;
        high[c] = 1040 + 100 * c;
      end

      // learning track: estimates at the level, deviations near 4
      fork
        filter_track(level, 4);
        begin
          repeat (60)
            @(core_tick);
          reg_read(A_STATUS, status);
          if (status[2:0] != 3'b111)
            fail($sformatf("STATUS reads 0x%03x in the learning track", status));
        end
      join
      note($sformatf("filter: bin 100 estimate %0d deviation %0d after learning", models[0].est[0], models[0].mad[0]));

      // MASK and K: only channels 0 and 2 start runs, and channel 2 needs 16 deviations
      fork
        filter_track(level, 4);
        begin
          repeat (20)
            @(core_tick);
          reg_read(A_STATUS, status);
          if (status[2:0] != 3'b101)
            fail($sformatf("STATUS reads 0x%03x after the learning track", status));
          cfg_write(A_MASK, 'h5);
          cfg_write(A_K0 + 8, 'hff);
        end
      join
      settle();
      part_begin();
      begin
        int base;
        base = 100 * 128;
        for (int i = 0; i < 256; i++) begin
          int x [4];
          for (int c = 0; c < 4; c++)
            x[c] = level[c] + ((i % 2 == 0) ? -4 : 4);
          if (i >= 20 && i < 24)
            x[1] += 900;
          if (i >= 60 && i < 64)
            x[2] += 30;
          if (i >= 100 && i < 104) begin
            x[0] += 1000;
            x[1] += 1100;
            x[2] += 2000;
            x[3] += 1200;
          end
          if (i >= 140 && i < 144) begin
            x[0] += 300;
            x[1] += 200;
            x[2] += 250;
            x[3] += 350;
          end
          drive(i == 0, base + 2 * i, x);
        end
      end
      fork
        filter_track(level, 4);
        begin
          repeat (20)
            @(core_tick);
          cfg_write(A_MASK, 'hf);
          cfg_write(A_K0 + 8, 'h40);
        end
      join
      settle();
      filter_track(level, 4);
      part_end("MASK and K", 2);

      // a steady level 40 above: the dither lets the estimate reach it, and the flags stop
      for (int t = 0; t < 16; t++) begin
        if (t == 13)
          flagged_before = models[0].flagged_sets;
        filter_track(high, 0);
      end
      for (int c = 0; c < 4; c++)
        for (int b = 100; b < 103; b++)
          if (models[0].profile[c][b][31:16] != high[c])
            fail($sformatf("bench: the model's estimate of channel %0d bin %0d is %0d, not %0d", c, b,
                           models[0].profile[c][b][31:16], high[c]));
      if (models[0].flagged_sets != flagged_before)
        fail("bench: the clean bin_count still flag after thirteen tracks at the new level");
      filter_track(high, 0);
      filter_track(high, 0);

      idle(300);
      drain();
      check_status("end of filter run");
    endtask

    // configuration changes mid-track, ENABLE and CLEAR

    // a track of the ramp background with a defect on channel 2 alone and one on all channels
    task automatic config_track();
      int base;
      base = 40 * 128;
      present(1, base, 0);
      for (int i = 1; i < 192; i++)
        if (i >= 150 && i < 153)
          present_each(0, base + 16 * i, 0, 0, 700, 0);
        else
          present(0, base + 16 * i, (i >= 40 && i < 43) ? 600 : 0);
    endtask

    task automatic test_config();
      int marks [int];
      bit [31:0] data;
      int polls;
      longint floor_sets;

      // noise keeps the deviations above zero, and a threshold of 12 deviations keeps it from flagging
      bg_mode = 2;
      noise = 6;
      threshold = '{'hc0, 'hc0, 'hc0, 'hc0};
      bring_up(4, 40, 24);

      marks.delete();
      mark(marks, 30, 33, 400);
      mark(marks, 100, 101, 900);
      ramp_track(marks);
      ramp_track(marks);

      // four writes in quick succession in mid-track; the sets after them still run on the old
      // configuration, so the channel 2 defect late in this track flags under MASK 0xf
      fork
        config_track();
        begin
          repeat (10)
            @(core_tick);
          cfg_write(A_SHIFT, 2);
          cfg_write(A_K0 + 4, 'he0);
          cfg_write(A_MASK, 'hb);
          cfg_write(A_REFCH, 2);
        end
      join
      settle();
      // from this strobe on MASK 0xb leaves the channel 2 defect unflagged
      config_track();
      marks.delete();
      ramp_track(marks);
      ramp_track(marks);
      reg_expect(A_SHIFT, 2, "SHIFT after quick writes");
      reg_expect(A_MASK, 'hb, "MASK after quick writes");
      reg_expect(A_REFCH, 2, "REFCH after quick writes");
      reg_expect(A_K0 + 4, 'he0, "K1 after quick writes");

      // ENABLE low for one track
      fork
        ramp_track(marks);
        begin
          repeat (20)
            @(core_tick);
          cfg_write(A_CTRL, 0);
        end
      join
      settle();
      fork
        ramp_track(marks);
        begin
          repeat (20)
            @(core_tick);
          cfg_write(A_CTRL, 1);
        end
      join
      settle();
      marks.delete();
      mark(marks, 70, 72, 700);
      ramp_track(marks);
      marks.delete();
      ramp_track(marks);
      ramp_track(marks);
      idle(200);
      drain();
      check_status("before the clear");

      // CLEAR with ENABLE: the next strobe starts a sweep and is not taken; the counters restart
      cfg_write(A_CTRL, 3);
      reg_read(A_CTRL, data);
      if (data[0] != 1)
        fail($sformatf("CTRL reads 0x%08x after writing ENABLE and CLEAR", data));
      idle(CFG_MARGIN);
      present(1, 40 * 128, 0);
      core_release_cycle = cycle;
      idle(30);
      reg_read(A_CTRL, data);
      if (data != 1)
        fail($sformatf("CTRL reads 0x%08x after the clear was sent", data));
      wait_sweep();
      check_status("after the clear sweep");
      idle(CFG_MARGIN);
      learning_track(40, 24);
      marks.delete();
      mark(marks, 80, 84, 600);
      ramp_track(marks);
      marks.delete();
      ramp_track(marks);
      ramp_track(marks);
      idle(300);
      drain();
      check_status("after the learning track");

      // the haze stream held for a track, so that the clear below has counters, sticky flags and
      // LOSS to clear; the FIFO keeps the first 8 records
      floor_sets = models[0].taken;
      haze_ready_mode = 1;
      ramp_track(marks);
      idle(20);
      keep_first(0, 8);
      haze_ready_mode = 0;
      ramp_track(marks);
      idle(100);
      drain();
      if (models[0].ovf[OVF_HAZE] == 0)
        fail("bench: holding the haze stream dropped nothing");
      check_status("before the clear with a later K0 write", floor_sets);

      // CLEAR, then K0 and REFCH once CTRL shows the clear sent: the words without CLEAR must not
      // cancel it, so the next strobe still starts a sweep, the counters clear and a learning track
      // follows
      cfg_write(A_CTRL, 3);
      polls = 0;
      do begin
        reg_read(A_CTRL, data);
        polls++;
      end while (data[1] && polls < 50);
      if (data != 1)
        fail($sformatf("CTRL reads 0x%08x after the clear had time to be sent", data));
      cfg_write(A_K0, 'hb0);
      cfg_write(A_REFCH, 3);
      idle(CFG_MARGIN);
      present(1, 40 * 128, 0);
      core_release_cycle = cycle;
      wait_sweep();
      check_status("after the clear sweep with a later K0 write");
      idle(CFG_MARGIN);
      learning_track(40, 24);
      marks.delete();
      mark(marks, 60, 63, 600);
      ramp_track(marks);
      marks.delete();
      ramp_track(marks);
      ramp_track(marks);
      idle(300);
      drain();
      check_status("end of config run");
    endtask

    // APB reset alone (DR-6)

    task automatic apb_reset_hold(int cycles);
      apb_presetn = 1'b0;
      host = CFG_RESET;
      repeat (cycles) begin
        @(apb_tick);
        if (apb_reset_edges > 0 && (apb_pready || apb_pslverr || apb_prdata != 0))
          fail("an APB output is active while the APB logic is in reset");
      end
    endtask

    // releases the APB reset and starts a read in the first cycle after it
    task automatic apb_reset_release_read(int addr, output bit [31:0] data);
      bit err;
      bit done;
      @(posedge clk_apb);
      #(0.3 + release_delay(apb_period / 4.0 - 0.6));
      apb_presetn = 1'b1;
      @(apb_tick);
      send_config();
      apb_abort = 0;
      apb_access(0, addr, 0, data, err, 1, done);
      if (err || !done)
        fail($sformatf("the read of 0x%03x in the first cycle after the APB reset did not complete", addr));
    endtask

    task automatic restore_config(int shift);
      cfg_write(A_SHIFT, shift);
      cfg_write(A_CTRL, 1);
    endtask

    task automatic probe_track();
      int base;
      base = 40 * 128;
      present(1, base, 0);
      for (int i = 1; i < 192; i++) begin
        if (i >= 20 && i < 22)
          present_each(0, base + 16 * i, 0, 300, 0, 0);
        else if (i >= 64 && i < 66)
          present(0, base + 16 * i, 2000);
        else if (i >= 104 && i < 106)
          present_each(0, base + 16 * i, 40, 0, 0, 0);
        else
          present(0, base + 16 * i, 0);
      end
    endtask

    task automatic test_apb_reset();
      int marks [int];
      int defect [int];
      int many [int];
      bit [31:0] data;
      bit [31:0] word;
      bit err;
      bit done;
      longint first_strobe;

      bg_mode = 1;
      noisy_bin = 53;
      bring_up(15, 40, 24);
      marks.delete();
      mark(marks, 30, 32, 500);
      ramp_track(marks);
      ramp_track(marks);
      marks.delete();
      mark(defect, 70, 72, 650);

      // DR-6: mid-traffic, held across a strobe with no transfer under way; the core runs on with
      // its active configuration through that strobe, and the defaults sent at the release stop
      // it at the strobe after
      first_strobe = strobes;
      fork
        begin
          ramp_track(marks);
          ramp_track(defect);
        end
        begin
          repeat (10)
            @(core_tick);
          apb_reset_hold(80);
          // a slow clk_core brings the second strobe later, and the reset must still span it
          while (strobes < first_strobe + 2)
            apb_reset_hold(1);
          apb_reset_release_read(A_SHIFT, data);
          if (data != 6)
            fail($sformatf("SHIFT reads %0d after the APB reset", data));
          reg_expect(A_CTRL, 0, "CTRL after the APB reset");
        end
      join
      settle();
      ramp_track(marks);
      fork
        ramp_track(marks);
        begin
          repeat (10)
            @(core_tick);
          restore_config(15);
        end
      join
      settle();
      mark(marks, 50, 52, 600);
      ramp_track(marks);
      marks.delete();
      ramp_track(marks);
      ramp_track(marks);
      idle(100);
      drain();
      check_status("after the mid-traffic APB reset");

      // mid-table-write: the write may land or not, no other entry changes
      word = 32'h7000_1234;
      fork
        apb_access(1, A_TABLE + 4 * 146, word, data, err, 0, done);
        begin
          repeat (2)
            @(apb_tick);
          apb_abort = 1;
          apb_reset_hold(6);
        end
      join
      if (done)
        fail("a table write completed across an APB reset");
      apb_reset_release_read(A_TABLE + 4 * 146, data);
      if (data == word) begin
        foreach (models[i])
          models[i].table_write(146, word);
      end else if (data != table_image[146]) begin
        fail($sformatf("table entry 146 reads 0x%08x after an APB reset in its write", data));
      end
      for (int a = 2; a <= 5; a++)
        for (int b = 2; b <= 5; b++)
          reg_expect(A_TABLE + 4 * (a + 8 * b + 64 * 3), models[0].table_word[a + 8 * b + 64 * 3], "table after APB reset");
      reg_expect(A_TABLE, models[0].table_word[0], "table entry 0 after APB reset");
      restore_config(15);
      idle(CFG_MARGIN);

      // a table write that waits for the classifier's reads of eighty closes when the APB reset
      // asserts; it writes the word already held, so that entry 0 is the same either way, and a
      // read of another entry right after the release, while the write may still wait, must return
      // that entry
      for (int i = 0; i < 80; i++)
        mark(many, 4 + 2 * i, 4 + 2 * i, 500 + 5 * i);
      ramp_track(many);
      ramp_track(marks);
      word = models[0].table_word[0];
      fork
        ramp_track(marks);
        begin
          repeat (6)
            @(core_tick);
          fork
            apb_access(1, A_TABLE, word, data, err, 0, done);
            begin
              @(posedge apb_penable);
              #60.0;
              apb_abort = 1;
              apb_reset_hold(2);
            end
          join
          apb_reset_release_read(A_TABLE + 4 * 2, data);
          if (data != models[0].table_word[2])
            fail($sformatf("table entry 2 reads 0x%08x after an APB reset in a waiting write", data));
          reg_expect(A_TABLE, word, "table entry 0 after an APB reset in its waiting write");
        end
      join
      restore_config(15);
      idle(CFG_MARGIN);
      ramp_track(marks);
      idle(100);
      drain();
      check_status("after an APB reset in a waiting table write");

      // the reset meets a configuration on its way, and the core must keep a whole word, old or new
      for (int offset = 0; offset < 4; offset++) begin
        hds_cfg_t step [4];
        hds_model next [$];
        ramp_track(marks);
        step[0] = host;
        step[1] = host;
        step[1].shift = 1;
        step[2] = step[1];
        step[2].mask = 'hd;
        step[3] = step[2];
        step[3].k[0] = 'hff;
        cfg_guard = 0;
        reg_write(A_SHIFT, 1);
        reg_write(A_MASK, 'hd);
        reg_write(A_K0, 'hff);
        #(offset * 53.0);
        foreach (models[i])
          for (int s = 1; s < 4; s++) begin
            hds_model copy;
            copy = models[i].clone($sformatf("%s/w%0d", models[i].name, s));
            copy.config_received(step[s]);
            next.push_back(copy);
          end
        foreach (next[i])
          models.push_back(next[i]);
        cfg_cycle = cycle;
        first_strobe = strobes;
        fork
          begin
            apb_reset_hold(60);
            // the probe strobe must come before the release sends the defaults, at any clk_core
            while (strobes == first_strobe)
              apb_reset_hold(1);
          end
          begin
            idle(CFG_MARGIN);
            probe_track();
          end
        join
        apb_reset_release_read(A_CTRL, data);
        cfg_guard = 1;
        idle(CFG_MARGIN);
        // the defaults stop processing at this strobe
        ramp_track(marks);
        restore_config(15);
        idle(CFG_MARGIN);
        ramp_track(marks);
        ramp_track(marks);
        ramp_track(marks);
        idle(100);
        drain();
        begin
          string names;
          foreach (models[i])
            names = {names, " ", models[i].name};
          note($sformatf("offset %0d: the outputs fit%s", offset, names));
        end
        // keep one candidate: survivors agree on every output so far
        models = '{models[0]};
        models[0].name = "model";
      end
      check_status("end of APB reset run");
      test_apb_reset_test();
    endtask

    // core reset alone (DR-7)

    task automatic test_core_reset();
      int marks [int];
      bit [31:0] data;
      bit err;
      bit done;
      int entry;

      bg_mode = 1;
      bring_up(15, 40, 24);
      mark(marks, 30, 32, 500);
      mark(marks, 90, 95, 900);
      ramp_track(marks);
      ramp_track(marks);
      entry = 2 + 8 * 3 + 64 * 4;

      for (int round = 0; round < 3; round++) begin
        // mid-traffic, with records on their way and a table read waiting; in the first round the
        // reset comes in the setup phase, so the core cannot have performed the read
        fork
          begin
            marks.delete();
            mark(marks, 40, 41, 700);
            mark(marks, 150, 152, 600);
            ramp_track(marks);
            marks.delete();
            ramp_track(marks);
          end
          begin
            repeat (200 + 37 * round)
              @(core_tick);
            fork
              apb_access(0, A_TABLE + 4 * entry, 0, data, err, 0, done);
              begin
                if (round == 0) begin
                  @(posedge apb_psel);
                  #2.0;
                end else begin
                  @(posedge apb_penable);
                  #(4.0 + 6.0 * round);
                end
                core_reset_assert();
              end
            join
            if (round == 0 && (!err || data != 0))
              fail($sformatf("a table read that met a core reset ended with PSLVERR %0d data 0x%08x", err, data));
            if (round > 0 && !(err && data == 0) && !(!err && data == models[0].table_word[entry]))
              fail($sformatf("a table read across a core reset ended with PSLVERR %0d data 0x%08x", err, data));
          end
        join
        idle(4);

        // status fails and configuration works while the core is in reset
        apb_access(0, A_SETS, 0, data, err, 0, done);
        if (!err || data != 0)
          fail($sformatf("a status read during a core reset ended with PSLVERR %0d data 0x%08x", err, data));
        apb_access(0, A_TABLE + 4 * entry, 0, data, err, 0, done);
        if (!err || data != 0)
          fail($sformatf("a table read during a core reset ended with PSLVERR %0d data 0x%08x", err, data));
        // DR-7: round 0 writes no configuration during the reset, so that only the word that the
        // APB side sends after the release can bring back the host's values (ENABLE among them)
        if (round > 0) begin
          cfg_write(A_K0 + 8, 'h30 + 8 * round);
          reg_expect(A_K0 + 8, 'h30 + 8 * round, "K2 written during a core reset");
        end

        // the release, with a table read in the first cycle after it
        @(posedge clk_apb);
        #(0.3 + release_delay(apb_period / 4.0 - 0.6));
        core_reset_release();
        @(apb_tick);
        apb_access(0, A_TABLE + 4 * entry, 0, data, err, 1, done);
        if (!err && data != models[0].table_word[entry])
          fail($sformatf("a table read just after a core reset returned 0x%08x", data));
        if (err && data != 0)
          fail($sformatf("a failed table read just after a core reset returned 0x%08x", data));
        repeat (10)
          @(apb_tick);
        wait_sweep();
        check_status($sformatf("after the sweep of core reset %0d", round));
        idle(CFG_MARGIN);
        learning_track(40, 24);
        marks.delete();
        mark(marks, 60, 62, 800);
        ramp_track(marks);
        marks.delete();
        ramp_track(marks);
        ramp_track(marks);
        idle(100);
        drain();
        check_status($sformatf("after core reset %0d", round));
      end
      test_core_reset_test();
    endtask

    // response table over APB, and resets during table writes (DR-10, DR-6)

    task automatic test_table();
      bit [31:0] data;
      bit err;
      bit done;
      bit [31:0] allowed [512];
      bit [31:0] other [512];

      bg_mode = 0;
      reset_all();
      read_info();

      // register reset values and the empty part of the map
      reg_expect(A_CTRL, 0, "CTRL reset value");
      reg_expect(A_SHIFT, 6, "SHIFT reset value");
      reg_expect(A_MASK, 'hf, "MASK reset value");
      reg_expect(A_REFCH, 0, "REFCH reset value");
      for (int c = 0; c < 4; c++)
        reg_expect(A_K0 + 4 * c, 'h40, "K reset value");
      reg_expect('h024, 0, "unmapped address");
      reg_expect('h0fc, 0, "unmapped address");
      reg_expect('h124, 0, "unmapped address");
      reg_expect('h7fc, 0, "unmapped address");
      reg_write('h024, 'hffff_ffff);
      reg_expect('h024, 0, "unmapped address after a write");
      reg_write(A_INFO, 'hffff_ffff);
      reg_expect(A_INFO, window, "INFO after a write");
      cfg_write(A_SHIFT, 'hffff_fff9);
      reg_expect(A_SHIFT, 9, "SHIFT keeps its field");
      reg_expect(A_SHIFT + 2, 9, "SHIFT with address bits 1:0 set");
      cfg_write(A_MASK, 'h0000_00a3);
      reg_expect(A_MASK, 3, "MASK keeps its field");
      cfg_write(A_REFCH, 'hffff_fffe);
      reg_expect(A_REFCH, 2, "REFCH keeps its field");
      cfg_write(A_K0 + 12, 'hffff_ff5a);
      reg_expect(A_K0 + 12, 'h5a, "K3 keeps its field");
      for (int v = 0; v < 16; v++) begin
        cfg_write(A_SHIFT, v);
        reg_expect(A_SHIFT, v, "SHIFT");
      end
      for (int v = 0; v < 4; v++) begin
        cfg_write(A_REFCH, v);
        reg_expect(A_REFCH, v, "REFCH");
      end
      for (int v = 0; v < 16; v++) begin
        cfg_write(A_MASK, 15 - v);
        reg_expect(A_MASK, 15 - v, "MASK");
      end
      for (int c = 0; c < 4; c++) begin
        cfg_write(A_K0 + 4 * c, 8'h11 << c);
        reg_expect(A_K0 + 4 * c, 8'h11 << c, "K");
      end

      // every register at once with a value of its own, so that no register reads through another
      cfg_write(A_SHIFT, 'h9);
      cfg_write(A_MASK, 'h6);
      cfg_write(A_REFCH, 'h1);
      cfg_write(A_K0, 'hfc);
      cfg_write(A_K0 + 4, 'h3d);
      cfg_write(A_K0 + 8, 'hc6);
      cfg_write(A_K0 + 12, 'h5b);
      check_config("all configuration registers");
      wait_sweep(0);

      // whole table
      for (int i = 0; i < 512; i++)
        table_load(i, table_image[i]);
      for (int i = 0; i < 512; i++) begin
        allowed[i] = table_image[i];
        other[i] = table_image[i];
      end

      // DR-10: core resets at many phases of a table write
      for (int k = 0; k < 24; k++) begin
        int index;
        bit [31:0] word;
        index = (k * 83 + 5) % 512;
        word = ~table_image[index] & 32'hf000_ffff;
        other[index] = word;
        fork
          apb_access(1, A_TABLE + 4 * index, word, data, err, 0, done);
          begin
            @(posedge apb_penable);
            #(2.7 * k);
            rst_core_n = 1'b0;
          end
        join
        if (done && !err)
          allowed[index] = word;
        repeat (3)
          @(core_tick);
        #(release_delay(core_period));
        core_reset_release();
        repeat (12)
          @(apb_tick);
      end

      // DR-6: APB resets at many phases of a table write
      for (int k = 0; k < 12; k++) begin
        int index;
        bit [31:0] word;
        index = (k * 131 + 77) % 512;
        word = ~table_image[index] & 32'hf000_ffff;
        other[index] = word;
        fork
          apb_access(1, A_TABLE + 4 * index, word, data, err, 0, done);
          begin
            @(posedge apb_penable);
            #(4.1 * k);
            apb_abort = 1;
            apb_reset_hold(3);
          end
        join
        apb_reset_release_read(A_INFO, data);
        if (data != window)
          fail($sformatf("INFO reads 0x%08x in the first access after an APB reset", data));
        repeat (4)
          @(apb_tick);
      end

      for (int i = 0; i < 512; i++) begin
        reg_read(A_TABLE + 4 * i, data);
        if (data != allowed[i] && data != other[i])
          fail($sformatf("table entry %0d reads 0x%08x, expected 0x%08x", i, data, allowed[i]));
      end
    endtask

    // minimum residual (release 1.1)

    function automatic bit judged(int res, int k, int minres, int m);
      return res > 0 && 16 * res > k * m && res > minres;
    endfunction

    // the model's verdict on a residual in a bin under a pair of K and MINRES
    function automatic bit verdict(int c, int bin, int res, int k, int minres);
      return judged(res, k, minres, models[0].deviation(c, bin[8:0]));
    endfunction

    function automatic void probe(ref int res [int], input int index, input int channel, input int value);
      res[4 * index + channel] = value;
    endfunction

    // a set with exact residuals on the probed channels (res keyed by 4 * index + channel); where want
    // holds the index, the model must flag the set as it says
    task automatic probe_set(bit strobe, int angle, int index, int res [int], int want [int]);
      int x [4];
      longint flagged;
      background(angle[15:0], x);
      for (int c = 0; c < 4; c++) begin
        if (res.exists(4 * index + c))
          x[c] = models[0].estimate(c, angle[15:7]) + res[4 * index + c];
        if (x[c] > 65535)
          x[c] = 65535;
        if (x[c] < 0)
          x[c] = 0;
      end
      flagged = models[0].flagged_sets;
      drive(strobe, angle[15:0], x);
      if (want.exists(index) && (models[0].flagged_sets != flagged) != (want[index] != 0))
        fail($sformatf("bench: set %0d of the track is %0sflagged by the model", index,
                       (want[index] != 0) ? "not " : ""));
    endtask

    // one position a set and eight sets a bin, over the quiet bins 40 to 47 and 56 to 63 and the rough
    // bins between them
    task automatic quiet_track(int res [int], int want [int], int first_bin = 40, int bin_count = 24);
      for (int i = 0; i < bin_count * 8; i++)
        probe_set(i == 0, first_bin * 128 + 16 * i, i, res, want);
    endtask

    task automatic plain_track(int first_bin = 40, int bin_count = 24);
      int none [int];
      quiet_track(none, none, first_bin, bin_count);
    endtask

    // waits until a strobe may follow the last configuration write
    task automatic settle();
      while (cycle + 1 - cfg_cycle < CFG_MARGIN)
        @(core_tick);
    endtask

    // the whole table, one access right after the other
    task automatic table_fill();
      bit [31:0] data;
      bit err;
      bit done;
      @(apb_tick);
      for (int i = 0; i < 512; i++) begin
        apb_access(1, A_TABLE + 4 * i, table_image[i], data, err, 1, done);
        if (err || !done)
          fail($sformatf("the write of table entry %0d failed", i));
        foreach (models[m])
          models[m].table_write(i, table_image[i]);
      end
    endtask

    task automatic minres_write(int values [4]);
      for (int c = 0; c < 4; c++)
        cfg_write(A_MINRES0 + 4 * c, values[c]);
    endtask

    // a track during which MINRES0 to MINRES3 are written, so that they are active from the next strobe
    task automatic minres_change(int values [4], int bin_count = 24);
      fork
        plain_track(40, bin_count);
        begin
          idle(10);
          minres_write(values);
        end
      join
      settle();
    endtask

    task automatic minres_expect(string what);
      for (int c = 0; c < 4; c++)
        reg_expect(A_MINRES0 + 4 * c, host.minres[c], what);
    endtask

    // an edge of MINRESn on each channel: the residual MINRESn on the last set of one bin, MINRESn + 1
    // on the last set of the next, from bin first_bin on
    function automatic void minres_edges(ref int res [int], ref int want [int], input int values [4],
                                         input int first_bin);
      for (int c = 0; c < 4; c++) begin
        int index;
        index = 8 * (first_bin - 40 + 2 * c) + 7;
        probe(res, index, c, values[c]);
        want[index] = 0;
        probe(res, index + 8, c, values[c] + 1);
        want[index + 8] = 1;
      end
    endfunction

    task automatic test_minres();
      longint floor_sets;
      minres_quiet();
      minres_switch();
      minres_loss(floor_sets);
      minres_top(floor_sets);
      minres_regs();
    endtask

    // the problem of release 1.0 and its cure
    task automatic minres_quiet();
      int res [int];
      int want [int];
      int values [4];
      longint single;
      longint made;

      bg_mode = 3;
      reset_all();
      read_info();
      wait_sweep();
      table_fill();
      cfg_write(A_CTRL, 1);
      idle(CFG_MARGIN);
      learning_track(40, 24);

      // MINRES at 0: the deviation of a quiet bin decays to 0 and every uptick flags, mostly as a
      // defect of one set
      note("quiet surface at MINRES 0");
      part_begin();
      single = dfct_single;
      repeat (4)
        plain_track();
      values = '{20, 28, 36, 44};
      minres_change(values);
      plain_track();
      plain_track();
      idle(100);
      drain();
      made = models[0].dfct_total - part_records;
      note($sformatf("quiet surface at MINRES 0: %0d defect records, %0d of one set", made, dfct_single - single));
      if (made < 30 || dfct_single - single < made / 2)
        fail($sformatf("bench: the quiet surface gives %0d defect records at MINRES 0, %0d of one set", made,
                       dfct_single - single));
      check_status("quiet surface at MINRES 0");

      // MINRES above the noise: no uptick flags, and defects above MINRES and the K rule still do
      note("defects above MINRES on a quiet surface");
      part_begin();
      minres_edges(res, want, values, 40);
      for (int c = 0; c < 4; c++)
        probe(res, 8 * 16 + 7, c, 300);
      want[8 * 16 + 7] = 1;
      // a residual that passes MINRES on channel 0 and fails it on channel 1, and likewise 2 and 3
      probe(res, 8 * 17 + 7, 0, 25);
      want[8 * 17 + 7] = 1;
      probe(res, 8 * 18 + 7, 1, 25);
      want[8 * 18 + 7] = 0;
      probe(res, 8 * 19 + 7, 2, 40);
      want[8 * 19 + 7] = 1;
      probe(res, 8 * 20 + 7, 3, 40);
      want[8 * 20 + 7] = 0;
      // rough bins: above MINRES but within four deviations, then above both
      probe(res, 8 * 9 + 7, 0, 300);
      want[8 * 9 + 7] = 0;
      probe(res, 8 * 11 + 7, 0, 600);
      want[8 * 11 + 7] = 1;
      quiet_track(res, want);
      plain_track();
      plain_track();
      part_end("defects above MINRES on a quiet surface", 8);
      idle(100);
      drain();
      check_status("MINRES above the noise");
      minres_expect("MINRES above the noise");
    endtask

    // DR-13: K and MINRES switch together, at a strobe set
    task automatic minres_switch();
      int res [int];
      int want [int];
      int none [int];
      int values [4];
      int seen [string];
      bit [31:0] data;
      bit err;
      bit done;

      note("K0 and MINRES0 written back to back");
      values = '{'h00ff, 16, 16, 16};
      minres_change(values);
      plain_track();

      // K0 and MINRES0 written back to back, MINRES0 from 0x00ff to 0x0100, against a strobe at spread
      // offsets; the probe track has residuals of 255, 256 and 257 in quiet bins and one of 300 in a
      // rough bin between two and four deviations, so that it tells the old word, the word with the new
      // K0 alone and the new word apart, and fits no mixed word; the offsets are in ns, because the
      // pair and its crossing take a time set by clk_apb
      probe(res, 8 * 1 + 7, 0, 255);
      probe(res, 8 * 2 + 7, 0, 256);
      probe(res, 8 * 3 + 7, 0, 257);
      probe(res, 8 * 9 + 7, 0, 300);
      for (int offset = 0; offset <= 360; offset += 40) begin
        hds_cfg_t k_word;
        hds_cfg_t new_word;
        hds_model next [$];
        longint write_cycle;
        string names;

        k_word = host;
        k_word.k[0] = 'h20;
        new_word = k_word;
        new_word.minres[0] = 'h0100;
        foreach (models[i]) begin
          hds_model copy;
          copy = models[i].clone("k0 alone");
          copy.config_received(k_word);
          next.push_back(copy);
          copy = models[i].clone("new word");
          copy.config_received(new_word);
          next.push_back(copy);
          models[i].name = "old word";
        end
        foreach (next[i])
          models.push_back(next[i]);
        cfg_guard = 0;
        fork
          begin
            reg_write(A_K0, 'h20);
            apb_access(1, A_MINRES0, 'h0100, data, err, 1, done);
            write_cycle = cycle;
          end
          begin
            idle(int'(offset / core_period));
            for (int i = 0; i < 192; i++) begin
              if (i == 8 * 9 + 7 && (!verdict(0, 49, 300, 'h20, 'h00ff) || verdict(0, 49, 300, 'h40, 'h00ff)))
                fail($sformatf("bench: the rough probe does not tell K0 0x20 from 0x40 (deviation %0d)",
                               models[0].deviation(0, 49)));
              probe_set(i == 0, 40 * 128 + 16 * i, i, res, none);
            end
          end
        join
        host = new_word;
        foreach (models[i])
          models[i].config_received(new_word);
        cfg_cycle = write_cycle;
        cfg_guard = 1;

        // old pair back for the next offset; the probe's defects close at the short track's strobe
        fork
          plain_track();
          begin
            idle(10);
            cfg_write(A_K0, 'h40);
            cfg_write(A_MINRES0, 'h00ff);
          end
        join
        settle();
        plain_track(40, 1);
        idle(20);
        drain(100);
        foreach (models[i]) begin
          names = {names, " ", models[i].name};
          seen[models[i].name] = 1;
        end
        note($sformatf("offset %0d ns: the outputs fit%s", offset, names));
        models = '{models[0]};
        models[0].name = "model";
      end
      note($sformatf("back-to-back writes: %0d of the three words were seen", seen.num()));
      check_status("after the back-to-back writes");

      // MINRES0 up from 100 to 300 at a strobe: a residual of 200 flags on the set before the strobe set
      // and not on the strobe set or after it
      note("MINRES0 changed at a strobe set");
      values = '{100, 16, 16, 16};
      minres_change(values);
      plain_track();
      part_begin();
      res.delete();
      want.delete();
      probe(res, 191, 0, 200);
      want[191] = 1;
      values = '{300, 16, 16, 16};
      fork
        quiet_track(res, want);
        begin
          idle(10);
          minres_write(values);
        end
      join
      settle();
      res.delete();
      want.delete();
      probe(res, 0, 0, 200);
      want[0] = 0;
      probe(res, 1, 0, 200);
      want[1] = 0;
      probe(res, 7, 0, 350);
      want[7] = 1;
      quiet_track(res, want);

      // and down from 300 to 100: no flag on the set before, a flag on the strobe set
      res.delete();
      want.delete();
      probe(res, 191, 0, 200);
      want[191] = 0;
      values = '{100, 16, 16, 16};
      fork
        quiet_track(res, want);
        begin
          idle(10);
          minres_write(values);
        end
      join
      settle();
      res.delete();
      want.delete();
      probe(res, 0, 0, 200);
      want[0] = 1;
      probe(res, 1, 0, 200);
      want[1] = 1;
      quiet_track(res, want);
      plain_track();
      plain_track();
      part_end("MINRES0 changed at a strobe set", 3);

      // K and MINRES of channels 0 and 1 change together at a strobe, in the rough bins 48 to 55: channel
      // 0 goes from a low K and a high MINRES to a high K and a low MINRES, channel 1 the other way; a
      // residual of 300 on both channels flags on neither the set before the strobe set nor the strobe
      // set, but would under either pair with its K or its MINRES switched one set early or late
      note("K and MINRES changed together at a strobe set");
      cfg_write(A_K0, 'h10);
      cfg_write(A_MINRES0, 500);
      cfg_write(A_K0 + 4, 'h80);
      cfg_write(A_MINRES0 + 4, 50);
      idle(CFG_MARGIN);
      plain_track(48, 8);
      plain_track(48, 8);
      part_begin();
      res.delete();
      want.delete();
      probe(res, 8 * 5 + 7, 0, 600);
      want[8 * 5 + 7] = 1;
      probe(res, 8 * 6 + 7, 1, 1200);
      want[8 * 6 + 7] = 1;
      probe(res, 63, 0, 300);
      probe(res, 63, 1, 300);
      want[63] = 0;
      fork
        for (int i = 0; i < 64; i++) begin
          if (i == 63 && (verdict(0, 55, 300, 'h10, 500) || !verdict(0, 55, 300, 'h10, 50)
                          || verdict(1, 55, 300, 'h80, 50) || !verdict(1, 55, 300, 'h10, 50)))
            fail($sformatf("bench: the probe before the strobe set does not tell the pairs apart (deviations %0d %0d)",
                           models[0].deviation(0, 55), models[0].deviation(1, 55)));
          probe_set(i == 0, 48 * 128 + 16 * i, i, res, want);
        end
        begin
          idle(10);
          cfg_write(A_K0, 'h80);
          cfg_write(A_MINRES0, 50);
          cfg_write(A_K0 + 4, 'h10);
          cfg_write(A_MINRES0 + 4, 500);
        end
      join
      settle();
      if (verdict(0, 48, 300, 'h80, 50) || !verdict(0, 48, 300, 'h10, 50) || verdict(1, 48, 300, 'h10, 500)
          || !verdict(1, 48, 300, 'h10, 50))
        fail($sformatf("bench: the probe on the strobe set does not tell the pairs apart (deviations %0d %0d)",
                       models[0].deviation(0, 48), models[0].deviation(1, 48)));
      res.delete();
      want.delete();
      probe(res, 0, 0, 300);
      probe(res, 0, 1, 300);
      want[0] = 0;
      probe(res, 8 * 1 + 7, 0, 1200);
      want[8 * 1 + 7] = 1;
      probe(res, 8 * 2 + 7, 1, 600);
      want[8 * 2 + 7] = 1;
      quiet_track(res, want, 48, 8);
      plain_track(48, 8);
      plain_track(48, 8);
      part_end("K and MINRES changed together at a strobe set", 4);
      cfg_write(A_K0, 'h40);
      cfg_write(A_K0 + 4, 'h40);
      idle(100);
      drain();
      check_status("after the changes at a strobe set");
    endtask

    // edges of MINRES values that set every bit of each channel, among them 0x7fff against 0x8000; bins
    // 40 to 47 and 56 to 63 stay disturbed until the next sweep
    task automatic minres_top(longint floor_sets);
      int res [int];
      int want [int];
      int values [4];

      note("MINRES at the top of its range");
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 0)
          values = '{'haaaa, 'h7fff, 'hf0f0, 'h0f0f};
        else
          values = '{'h5555, 'haaaa, 'h0f0f, 'hf0f0};
        minres_change(values);
        plain_track();
        plain_track();
        part_begin();
        res.delete();
        want.delete();
        minres_edges(res, want, values, (pass == 0) ? 56 : 40);
        quiet_track(res, want);
        plain_track();
        plain_track();
        part_end("MINRES at the top of its range", 4);
        minres_expect("MINRES at the top of its range");
      end
      idle(100);
      drain();
      check_status("MINRES at the top of its range", floor_sets);
    endtask

    // MINRES back to 0 and the defect stream held while the defects of two quiet tracks close: the
    // FIFO keeps the first 8 and the rest are lost
    task automatic minres_loss(output longint floor_sets);
      int values [4];
      longint made;

      note("defect stream held at MINRES 0");

      // upticks in about one set of four
      blip_odds = 40;
      values = '{0, 0, 0, 0};
      minres_change(values);
      plain_track();
      plain_track();
      idle(100);
      drain();
      dfct_ready_mode = 1;
      floor_sets = models[0].taken;
      made = models[0].dfct_total;
      plain_track();
      plain_track();
      made = models[0].dfct_total - made;
      keep_first(1, 8);
      idle(600);
      dfct_ready_mode = 0;
      plain_track();
      plain_track();
      idle(100);
      drain();
      blip_odds = 120;
      note($sformatf("defect stream held at MINRES 0: %0d records made, %0d lost", made, models[0].ovf[OVF_DFCT]));
      if (models[0].ovf[OVF_DFCT] < 8)
        fail("bench: the quiet surface lost too few defect records");
      check_status("quiet surface with the defect stream held", floor_sets);
    endtask

    // DR-15: the registers, their neighbours and both resets
    task automatic minres_regs();
      int res [int];
      int want [int];
      int values [4];
      int neighbours [$];
      bit [31:0] data;
      bit err;
      bit done;

      // the table keeps its contents through both resets, so it is not loaded again
      bg_mode = 3;
      reset_all();
      for (int i = 0; i < 512; i++)
        models[0].table_write(i, table_image[i]);
      read_info();

      // reset values, fields and the empty addresses around the registers
      note("MINRES registers and the empty addresses around them");
      neighbours = '{'h024, 'h028, 'h02c, 'h040, 'h044, 'h070, 'h0b0, 'h130, 'h430};
      for (int c = 0; c < 4; c++)
        reg_expect(A_MINRES0 + 4 * c, 0, "MINRES reset value");
      foreach (neighbours[i])
        reg_expect(neighbours[i], 0, "unmapped address");
      for (int c = 0; c < 4; c++) begin
        cfg_write(A_MINRES0 + 4 * c, 'hffff_ffff);
        reg_expect(A_MINRES0 + 4 * c, 'hffff, "MINRES keeps its field");
        cfg_write(A_MINRES0 + 4 * c, 'haaaa_5555);
        reg_expect(A_MINRES0 + 4 * c, 'h5555, "MINRES keeps its field");
        cfg_write(A_MINRES0 + 4 * c, 'h5555_aaaa);
        reg_expect(A_MINRES0 + 4 * c, 'haaaa, "MINRES keeps its field");
        reg_expect(A_MINRES0 + 4 * c + 1 + c % 3, 'haaaa, "MINRES with address bits 1:0 set");
      end
      values = '{'h1357, 'h2468, 'h9bdf, 'hace0};
      minres_write(values);
      cfg_write(A_K0 + 4, 'h3d);
      check_config("configuration with MINRES written");
      minres_expect("MINRES each with a value of its own");
      foreach (neighbours[i]) begin
        reg_write(neighbours[i], 'hffff_ffff);
        reg_expect(neighbours[i], 0, "unmapped address after a write");
      end
      check_config("configuration after writes to the empty addresses");
      minres_expect("MINRES after writes to the empty addresses");
      reg_expect(A_INFO, window, "INFO after writes to the empty addresses");

      // processing on bins 40 to 47 with MINRES above the noise
      wait_sweep(0);
      cfg_write(A_K0 + 4, 'h40);
      values = '{20, 28, 36, 44};
      minres_write(values);
      cfg_write(A_CTRL, 1);
      idle(CFG_MARGIN);
      learning_track(40, 8);
      plain_track(40, 8);
      part_begin();
      minres_edges(res, want, values, 40);
      quiet_track(res, want, 40, 8);
      plain_track(40, 8);
      plain_track(40, 8);
      part_end("MINRES edges before the resets", 4);

      // an APB reset clears the registers, a read in the first cycle after it returns 0, and the reset
      // word stops processing at the next strobe; with ENABLE set again the core runs MINRES at 0
      note("APB reset");
      apb_reset_hold(20);
      apb_reset_release_read(A_MINRES0 + 8, data);
      if (data != 0)
        fail($sformatf("MINRES2 reads 0x%08x in the first access after an APB reset", data));
      minres_expect("MINRES after an APB reset");
      idle(CFG_MARGIN);
      plain_track(40, 8);
      plain_track(40, 8);
      restore_config(6);
      idle(CFG_MARGIN);
      res.delete();
      want.delete();
      for (int c = 0; c < 4; c++) begin
        probe(res, 16 * c + 7, c, 5);
        want[16 * c + 7] = 1;
      end
      quiet_track(res, want, 40, 8);
      plain_track(40, 8);
      plain_track(40, 8);
      idle(100);
      drain();
      check_status("after the APB reset");

      // a core reset keeps the registers, and the core runs them after its sweep; the second round writes
      // MINRES1 during the reset
      values = '{24, 32, 40, 48};
      minres_change(values, 8);
      for (int round = 0; round < 2; round++) begin
        note($sformatf("core reset %0d", round));
        plain_track(40, 8);
        idle(100);
        drain();
        core_reset_assert();
        idle(4);
        if (round == 1) begin
          values[1] = 60;
          cfg_write(A_MINRES0 + 4, values[1]);
        end
        minres_expect("MINRES during a core reset");
        @(posedge clk_apb);
        #(0.3 + release_delay(apb_period / 4.0 - 0.6));
        core_reset_release();
        @(apb_tick);
        apb_access(0, A_MINRES0 + 4 * (3 - round), 0, data, err, 1, done);
        if (err || !done || data != values[3 - round])
          fail($sformatf("MINRES%0d reads 0x%08x with PSLVERR %0d just after a core reset", 3 - round, data, err));
        repeat (10)
          @(apb_tick);
        wait_sweep();
        check_status($sformatf("after the sweep of core reset %0d", round));
        minres_expect("MINRES after a core reset");
        idle(CFG_MARGIN);
        learning_track(40, 8);
        plain_track(40, 8);
        part_begin();
        res.delete();
        want.delete();
        minres_edges(res, want, values, 40);
        quiet_track(res, want, 40, 8);
        plain_track(40, 8);
        plain_track(40, 8);
        part_end($sformatf("MINRES edges after core reset %0d", round), 4);
      end
      idle(100);
      drain();
      check_status("end of the MINRES run");
    endtask

    // discard marking (release 1.3)

    // a single set of 800 counts on each channel reaches entry 292, and 2264 counts on channel 1, 2 or 3
    // move that channel to ratio code 5 (entries 293, 300 and 356); the words of the kept kinds 0 and 3
    // set every unused bit but 27, so that a neighbour of DISCARD read in its place shows
    localparam bit [31:0] DISCARD = 32'h0800_0000;
    int discard_entry [4] = '{292, 293, 300, 356};
    bit [31:0] discard_word [4] = '{32'h37ff_ffff, 32'h5800_8000, 32'h6fff_1234, 32'h97ff_c000};
    int discard_base = 'h3000;
    int write_delays [2] = '{20, 40};

    // the clearing strobe comes this many cycles after the closing one, when the sweep starts among the
    // last closes; the trial offsets reach two cycles past the kept record's drop, so that they pin it
    // whether the records leave the pipeline a cycle earlier or later
    localparam int SWEEP_CLOSES = 72;
    localparam int SWEEP_TAIL = 3;
    localparam int SWEEP_FIRST = -3;
    localparam int SWEEP_LAST = 2;
    localparam int DISCARD_LEAD = 2;
    int sweep_at = 87;

    // one object of a single set per kind, in ascending positions
    task automatic discard_track(int kinds [$]);
      present(1, discard_base, 0);
      foreach (kinds[i]) begin
        int amp [4];
        amp = '{800, 800, 800, 800};
        if (kinds[i] > 0)
          amp[kinds[i]] = 2264;
        present_each(0, discard_base + 16 * (8 + 6 * i) + 8, amp[0], amp[1], amp[2], amp[3]);
        present(0, discard_base + 16 * (10 + 6 * i) + 8, 0);
      end
    endtask

    // the objects of a track close at the second strobe after it
    task automatic closing_track();
      clean_tracks(discard_base, 1, 4);
    endtask

    function automatic int discards(int kinds [$]);
      int n;
      n = 0;
      foreach (kinds[i])
        if (kinds[i] == 1 || kinds[i] == 2)
          n++;
      return n;
    endfunction

    function automatic bit [31:0] status_word(hds_model m);
      bit [6:0] flags;
      for (int i = 0; i < 7; i++)
        flags[i] = m.ovf[i] > 0;
      return {20'b0, m.discarded, flags, flags != 0, m.processing, m.processing && m.learning, !m.sweeping};
    endfunction

    task automatic status_expect(string where);
      bit [31:0] status;
      reg_read(A_STATUS, status);
      if (status != status_word(models[0]))
        fail($sformatf("status at %s: STATUS is 0x%03x, expected 0x%03x", where, status, status_word(models[0])));
    endtask

    // while records close, DISCARDED may still be low where the model, which classifies at the strobe,
    // already has it
    task automatic status_during(string where);
      bit [31:0] status;
      bit [31:0] want;
      reg_read(A_STATUS, status);
      want = status_word(models[0]);
      if (status[10:0] != want[10:0] || (status[11] && !want[11]))
        fail($sformatf("status at %s: STATUS is 0x%03x, expected 0x%03x%s", where, status, want,
                       want[11] ? " or that without DISCARDED" : ""));
    endtask

    task automatic discard_part(string name, int kinds [$], longint earlier);
      part_end(name, kinds.size() - discards(kinds));
      if (models[0].discard_total - earlier != discards(kinds))
        fail($sformatf("bench: %s discards %0d objects, the scenario is built for %0d", name,
                       models[0].discard_total - earlier, discards(kinds)));
    endtask

    // the closes of one boundary read the table in consecutive cycles, so a table write that meets
    // them lands before the first or after the last
    function automatic void write_candidates(int index, bit [31:0] word, int records);
      hds_model next [$];
      int lands [2];
      lands = '{0, records};
      foreach (models[i])
        foreach (lands[k]) begin
          hds_model copy;
          copy = models[i].clone($sformatf("%s/after%0d", models[i].name, lands[k]));
          copy.table_write_after(index, word, lands[k]);
          next.push_back(copy);
        end
      models = next;
    endfunction

    task automatic test_discard();
      int kinds [$];
      longint earlier;
      bit [31:0] data;
      bit err;
      bit done;

      // the whole run table first, since this level has no room for it as a run of its own
      test_table();

      bg_mode = 0;
      reset_all();
      read_info();
      wait_sweep();
      cfg_write(A_SHIFT, 15);
      for (int k = 0; k < 4; k++)
        table_load(discard_entry[k], discard_word[k]);
      for (int k = 0; k < 4; k++)
        reg_expect(A_TABLE + 4 * discard_entry[k], discard_word[k], "table word read back");
      cfg_write(A_CTRL, 1);
      idle(CFG_MARGIN);
      learning_track(0, 0);
      check_status("before the first discard");

      // discards among kept records at one boundary, with status reads before, during and after
      kinds = '{0, 1, 0, 0, 2, 1, 3, 1, 0, 2, 3, 0};
      part_begin();
      earlier = models[0].discard_total;
      discard_track(kinds);
      closing_track();
      status_expect("before the discards close");
      fork
        closing_track();
        begin
          repeat (4)
            @(core_tick);
          status_during("while discards close");
        end
      join
      idle(50);
      drain(100);
      discard_part("discards among kept records", kinds, earlier);
      check_status("after discards among kept records");

      // the defect stream held: eight kept records fill the FIFO, and discards before and after the
      // eighth take no place in it and count no overflow
      kinds = '{0, 1, 0, 1, 0, 0, 2, 0, 1, 0, 0, 0, 2, 1, 2};
      part_begin();
      earlier = models[0].discard_total;
      discard_track(kinds);
      closing_track();
      dfct_ready_mode = 1;
      closing_track();
      idle(100);
      keep_first(1, 8);
      check_status("discards while the defect FIFO is full");
      dfct_ready_mode = 0;
      idle(50);
      drain(100);
      discard_part("discards while the defect FIFO is full", kinds, earlier);
      check_status("after the held defect stream");

      // a write that sets DISCARD in the last entry of forty closes, issued while they are read; the
      // last close reads it just before the write lands and keeps the old word
      foreach (write_delays[w]) begin
        table_load(discard_entry[3], discard_word[3]);
        kinds.delete();
        for (int i = 0; i < 40; i++)
          kinds.push_back(i % 2 == 0 ? 0 : 3);
        discard_track(kinds);
        closing_track();
        write_candidates(discard_entry[3], discard_word[3] | DISCARD, kinds.size());
        fork
          closing_track();
          begin
            repeat (write_delays[w])
              @(core_tick);
            apb_access(1, A_TABLE + 4 * discard_entry[3], discard_word[3] | DISCARD, data, err, 0, done);
            if (err || !done)
              fail("a table write among closes did not complete");
          end
        join
        idle(50);
        drain(100);
        if (models[0].name != $sformatf("model/after%0d", kinds.size()))
          fail($sformatf("bench: the table write after %0d core cycles did not meet the closes", write_delays[w]));
        models = '{models[0]};
        models[0].name = "model";
        check_status("after a table write among closes");
      end
      table_load(discard_entry[3], discard_word[3]);

      // discards and drops around the start of a clear sweep
      sweep_starts();

      // a core reset while sets arrive and discards close, with a status read in the first cycle after
      // the release
      kinds = '{1, 0, 2};
      discard_track(kinds);
      closing_track();
      closing_track();
      idle(50);
      drain(100);
      status_expect("before the core reset");
      kinds = '{0, 1, 0, 2, 3, 1, 0, 2, 0, 1, 0, 0};
      discard_track(kinds);
      closing_track();
      fork
        clean_tracks(discard_base, 1, 60);
        begin
          repeat (26)
            @(core_tick);
          core_reset_assert();
        end
      join
      idle(4);
      @(posedge clk_apb);
      #(0.3 + release_delay(apb_period / 4.0 - 0.6));
      core_reset_release();
      @(apb_tick);
      apb_access(0, A_STATUS, 0, data, err, 1, done);
      if (!done || data != 0)
        fail($sformatf("STATUS reads 0x%08x with PSLVERR %0d just after a core reset", data, err));
      repeat (10)
        @(apb_tick);
      wait_sweep();
      check_status("after the sweep of the core reset");
      idle(CFG_MARGIN);
      learning_track(0, 0);
      kinds = '{0, 2, 0};
      part_begin();
      earlier = models[0].discard_total;
      discard_track(kinds);
      closing_track();
      closing_track();
      idle(50);
      drain(100);
      discard_part("discards after the core reset", kinds, earlier);
      check_status("after the core reset");

      // an APB reset leaves DISCARDED set
      apb_reset_hold(20);
      apb_reset_release_read(A_STATUS, data);
      if (data != status_word(models[0]))
        fail($sformatf("STATUS reads 0x%03x just after an APB reset, expected 0x%03x", data, status_word(models[0])));
      idle(CFG_MARGIN);
      closing_track();
      restore_config(15);
      idle(CFG_MARGIN);
      learning_track(0, 0);
      closing_track();
      idle(50);
      drain(100);
      check_status("after the APB reset");
    endtask

    // two clear sweeps at each offset among the closes of a boundary on a held defect stream, with a record
    // near the end discarded in the first and kept in the second; the discard is recorded DISCARD_LEAD
    // cycles ahead of the kept record's drop, so DISCARDED at one offset must show whether that drop is
    // counted after a start DISCARD_LEAD cycles later; a drop in the cycle that the sweep starts is taken
    // as cleared, like a discard in that cycle
    task automatic sweep_starts();
      bit [31:0] status [SWEEP_LAST - SWEEP_FIRST + 1];
      bit own_after [SWEEP_LAST - SWEEP_FIRST + 1];
      int last_counted;

      last_counted = SWEEP_FIRST - 1;
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        int i;
        bit [31:0] kept_status;
        bit [31:0] lost [2];
        i = offset - SWEEP_FIRST;
        sweep_trial(offset, 1, status[i], lost[0]);
        sweep_trial(offset, 0, kept_status, lost[1]);
        own_after[i] = lost[1] > SWEEP_TAIL;
        note($sformatf("sweep at offset %0d: %0d and %0d records lost, DISCARDED %0d", offset, lost[0], lost[1],
                       status[i][11]));
        if (lost[0] + own_after[i] != lost[1])
          fail($sformatf("sweep at offset %0d: %0d records lost with the discard, %0d without it", offset, lost[0],
                         lost[1]));
        if (own_after[i] && last_counted != offset - 1)
          fail($sformatf("sweep at offset %0d: the kept record's drop is counted after this start but not after an earlier one",
                         offset));
        if (own_after[i])
          last_counted = offset;
      end

      if (last_counted < SWEEP_FIRST + DISCARD_LEAD || last_counted >= SWEEP_LAST) begin
        fail($sformatf("bench: the sweep starts do not pin the discard, the kept record's drop is last counted at offset %0d",
                       last_counted));
        return;
      end

      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        bit recorded;
        recorded = status[offset - SWEEP_FIRST][11];
        if (offset + DISCARD_LEAD <= last_counted && !recorded)
          fail($sformatf("sweep at offset %0d: the kept record's drop is counted even after a start %0d cycles later, yet DISCARDED is low",
                         offset, DISCARD_LEAD));
        if (offset + DISCARD_LEAD > last_counted && recorded)
          fail($sformatf("sweep at offset %0d: the kept record's drop is not counted after a start %0d cycles later, yet DISCARDED is high",
                         offset, DISCARD_LEAD));
      end
    endtask

    task automatic sweep_trial(int offset, bit discard, output bit [31:0] status, output bit [31:0] lost);
      int kinds [$];
      longint start;
      for (int i = 0; i < SWEEP_CLOSES; i++)
        kinds.push_back(i == SWEEP_CLOSES - SWEEP_TAIL - 1 ? (discard ? 1 : 3) : 0);
      discard_track(kinds);
      closing_track();
      dfct_ready_mode = 1;
      start = cycle;
      closing_track();

      // the clear must reach the core after the closing strobe, so the strobe after it comes closer than
      // the bench's usual margin, though no closer than the 64 cycles that the interface asks
      cfg_write(A_CTRL, 3);
      cfg_guard = 0;
      while (cycle < start + sweep_at + offset)
        @(core_tick);
      if (cycle + 1 - cfg_cycle < 64)
        fail($sformatf("bench: the clearing strobe comes %0d cycles after the transfer", cycle + 1 - cfg_cycle));
      present(1, discard_base, 0);
      cfg_guard = 1;
      core_release_cycle = cycle;
      keep_first(1, 8);
      wait_sweep();
      reg_read(A_STATUS, status);
      reg_read(A_OVF + 4 * OVF_DFCT, lost);

      // the model clears at the strobe, before its records close, so it takes the counts read here; a
      // burst without a discard must leave DISCARDED low
      foreach (models[i]) begin
        models[i].ovf[OVF_DFCT] = lost;
        models[i].loss = lost != 0;
        models[i].loss_sets = 0;
        models[i].discarded = discard && status[11];
      end
      if (status != status_word(models[0]))
        fail($sformatf("status after a sweep among closes: STATUS is 0x%03x, expected 0x%03x", status,
                       status_word(models[0])));
      dfct_ready_mode = 0;
      idle(20);
      drain(100);
      idle(CFG_MARGIN);
      learning_track(0, 0);
    endtask


    // memory self-test (release 1.5)

    function automatic bit [31:0] test_control(bit [8:0] inject_address, bit [9:0] inject, bit start = 1);
      return {6'b0, inject, 3'b0, inject_address, 3'b0, start};
    endfunction

    // a START write; an accepted one starts the models' test at its acknowledge
    task automatic test_start(bit [8:0] inject_address, bit [9:0] inject, bit accept, string what);
      bit [31:0] data;
      bit err;
      bit done;
      apb_access(1, A_BIST_CTRL, test_control(inject_address, inject), data, err, 0, done);
      if (!done)
        return;
      if (accept && err)
        fail($sformatf("%s: START ended with PSLVERR", what));
      if (!accept && !err)
        fail($sformatf("%s: START was accepted", what));
      if (accept && !err) begin
        foreach (models[i])
          models[i].test_start(inject_address, inject);
        test_ack_cycle = cycle;
      end
    endtask

    // while BUSY reads 1, DONE is low and the flags can only be those that the end will show
    function automatic void busy_check(string what, bit [31:0] data, bit [31:0] due);
      if (data[1] || data[15:3] != 0 || data[31:26] != 0 || (data[25:16] & ~due[25:16]) != 0
          || data[2] != (data[25:16] != 0))
        fail($sformatf("%s: BIST_STATUS reads 0x%08x during the test, whose end reads 0x%08x", what, data, due));
    endfunction

    // polls BIST_STATUS until BUSY reads 0; near the end of the march the reads come back to back, so
    // that one starts in the first clk_apb cycle after the end
    task automatic test_wait(string what);
      bit [31:0] data;
      bit [31:0] due;
      bit err;
      bit done;
      bit at_once;
      longint started;
      longint near;
      real started_ns;
      due = models[0].test_status(1);
      test_busy_cycle = test_ack_cycle;
      test_busy_ns = $realtime;
      near = test_ack_cycle + MARCH_OPERATIONS - 400;
      forever begin
        at_once = cycle >= near;
        if (!at_once)
          idle((near - cycle < 1000) ? int'(near - cycle) : 1000);
        started = cycle;
        started_ns = $realtime;
        apb_access(0, A_BIST_STATUS, 0, data, err, at_once, done);
        if (err || !done) begin
          fail($sformatf("%s: a BIST_STATUS read during the test ended with PSLVERR", what));
          return;
        end
        if (!data[0])
          break;
        busy_check(what, data, due);
        test_busy_cycle = started;
        test_busy_ns = started_ns;
        if (cycle - test_ack_cycle > 2 * MARCH_OPERATIONS) begin
          fail($sformatf("%s: BUSY still reads 1 %0d cycles after the START", what, cycle - test_ack_cycle));
          return;
        end
      end
      foreach (models[i])
        models[i].test_end();
      // the sweep starts when BUSY falls, which is no earlier than the last read that saw it high
      core_release_cycle = test_busy_cycle;
      if (data != due)
        fail($sformatf("%s: BIST_STATUS reads 0x%08x in the first read after the test, expected 0x%08x", what, data,
                       due));
      if (cycle - test_ack_cycle < MARCH_OPERATIONS - 64)
        fail($sformatf("%s: BUSY fell %0d cycles after the START", what, cycle - test_ack_cycle));
    endtask

    // polls BIST_STATUS until the given flags read 1 while BUSY is still high
    task automatic test_until_flags(bit [9:0] flags, string what);
      bit [31:0] data;
      bit [31:0] due;
      bit err;
      bit done;
      due = models[0].test_status(1);
      forever begin
        apb_access(0, A_BIST_STATUS, 0, data, err, 0, done);
        if (err || !done || !data[0]) begin
          fail($sformatf("%s: BIST_STATUS reads 0x%08x with PSLVERR %0d before the flags 0x%03x showed", what, data,
                         err, flags));
          return;
        end
        busy_check(what, data, due);
        if ((data[25:16] & flags) == flags)
          return;
        idle(100);
      end
    endtask

    task automatic test_results(string what);
      reg_expect(A_BIST_STATUS, models[0].test_status(), what);
      for (int n = 0; n < MACROS; n++) begin
        reg_expect(A_BIST_MASK + 8 * n, models[0].test_mask[n], $sformatf("%s, mask of macro %0d", what, n));
        reg_expect(A_BIST_ADDR + 8 * n, models[0].test_first[n], $sformatf("%s, address of macro %0d", what, n));
      end
    endtask

    // accesses back to back with the read that saw BUSY low: the table holds the last background and
    // takes a write, and a START is refused while the clear sweep runs
    task automatic test_after_end(string what);
      bit [31:0] data;
      bit err;
      bit done;
      int index;
      index = 'h155;
      apb_access(0, A_TABLE + 4 * index, 0, data, err, 1, done);
      if (err || data != checker_word(index))
        fail($sformatf("%s: table entry %0d reads 0x%08x with PSLVERR %0d right after the test", what, index, data, err));
      index = 'h0aa;
      apb_access(1, A_TABLE + 4 * index, table_image[index], data, err, 1, done);
      if (err)
        fail($sformatf("%s: a table write right after the test ended with PSLVERR", what));
      else
        foreach (models[i])
          models[i].table_write(index, table_image[index]);
      apb_access(0, A_TABLE + 4 * index, 0, data, err, 1, done);
      if (err || data != table_image[index])
        fail($sformatf("%s: table entry %0d reads 0x%08x with PSLVERR %0d after its write", what, index, data, err));
      test_start(0, ALL_MACROS, 0, {what, ", START during the clear sweep"});
      if (cycle - test_busy_cycle >= 516)
        fail("bench: the START after the test may have met the end of the clear sweep");
    endtask

    // ENABLE low takes effect at the next strobe set, which is not taken
    task automatic stop_processing(int angle);
      cfg_write(A_CTRL, 0);
      settle();
      present(1, angle, 0);
    endtask

    // stimulus gathered while rehearsing runs on a copy of the model first, so that the table entries
    // that its records use can be loaded before it is driven
    task automatic replay();
      sample_t sets [$];
      hds_model scratch;
      bit used [512];
      sets = rehearsal;
      rehearsal.delete();
      scratch = models[0].clone("scratch");
      foreach (sets[i])
        scratch.present(sets[i].strobe, sets[i].angle, sets[i].x);
      foreach (scratch.unknown_table[i])
        used[scratch.unknown_table[i]] = 1;
      for (int i = 0; i < 512; i++)
        if (used[i])
          table_load(i, table_image[i]);
      foreach (sets[i])
        drive(sets[i].strobe, sets[i].angle, sets[i].x);
    endtask

    // the clean march that power is measured over (workload run)
    task automatic test_clean_march(int angle);
      stop_processing(angle);
      idle(200);
      drain();
      check_status("before the clean march");
      test_start(0, 0, 1, "clean march");
      $display("FIGURE bist_start_ns %0d", longint'($realtime));
      test_wait("clean march");
      $display("FIGURE bist_end_ns %0d", longint'(test_busy_ns));
      $display("FIGURE bist_cycles %0d", cycle - test_ack_cycle);
      test_after_end("clean march");
      wait_sweep();
      check_status("after the clean march");
      test_results("after the clean march and a START in its sweep");
    endtask

    // injection into every macro from 0x0aa, and the registers around the results (burst run)
    task automatic test_every_macro(int angle);
      int empty [$];
      int sample_macros [$] = '{0, 5, 9};
      stop_processing(angle);
      idle(200);
      drain();
      test_start('h0aa, ALL_MACROS, 1, "injection at 0x0aa");
      test_wait("injection at 0x0aa");
      wait_sweep();
      test_results("injection at 0x0aa");

      // BIST_CTRL reads 0, a write without START changes nothing, and the results ignore writes
      reg_expect(A_BIST_CTRL, 0, "BIST_CTRL");
      reg_write(A_BIST_CTRL, test_control('h1ff, ALL_MACROS, 0));
      reg_write(A_BIST_STATUS, 'hffff_ffff);
      foreach (sample_macros[i]) begin
        reg_write(A_BIST_MASK + 8 * sample_macros[i], 0);
        reg_write(A_BIST_ADDR + 8 * sample_macros[i], 'h1ff);
      end

      // the addresses around the test registers stay empty
      empty = '{'h148, 'h14c, 'h17c, 'h1d0, 'h7fc};
      foreach (empty[i]) begin
        reg_expect(empty[i], 0, "unmapped address");
        reg_write(empty[i], 'hffff_ffff);
        reg_expect(empty[i], 0, "unmapped address after a write");
      end
      test_results("after writes to the test registers and the addresses around them");
      check_status("after the injection at 0x0aa");

      // the next start clears DONE and every result at once; the run ends during that test
      test_start(0, 0, 1, "start after an injection");
      test_results("right after a start that follows an injection");
    endtask

    // refused starts, then a march with sets, table accesses and a START presented during it, and
    // processing after its clear sweep (merges run)
    task automatic test_refusals(int base);
      int pos [$];
      int marks [int];
      bit [31:0] data;
      bit err;
      bit done;
      int entry;

      // a START while processing, with sets in one bin and no object, so that no record is on its way
      fork
        begin
          present(1, base, 0);
          for (int i = 1; i < 200; i++)
            present(0, base + i % 120, 0);
        end
        begin
          idle(40);
          test_start(0, ALL_MACROS, 0, "START while processing");
        end
      join
      reg_expect(A_BIST_STATUS, 0, "BIST_STATUS after a START while processing");
      span(pos, 0, 40);

      // DR-26: processing stopped with records waiting at the defect port
      marks.delete();
      mark(marks, 10, 12, 310);
      mark(marks, 20, 22, 320);
      mark(marks, 30, 32, 330);
      dtrack(base, pos, marks);
      dfct_ready_mode = 1;
      marks.delete();
      fork
        dtrack(base, pos, marks);
        begin
          idle(10);
          cfg_write(A_CTRL, 0);
        end
      join
      settle();
      present(1, base, 0);
      idle(100);
      if (!dfct_valid)
        fail("bench: no defect record waits at the port");
      test_start(0, ALL_MACROS, 0, "START with a defect record waiting");
      reg_expect(A_BIST_STATUS, 0, "BIST_STATUS after a START with a defect record waiting");
      dfct_ready_mode = 0;
      idle(100);
      drain();

      // DR-26: and with records waiting at the haze port; the track's object stays open
      cfg_write(A_CTRL, 1);
      settle();
      haze_ready_mode = 1;
      pos.delete();
      span(pos, 0, 30);
      marks.delete();
      mark(marks, 20, 22, 340);
      fork
        dtrack(base, pos, marks);
        begin
          idle(4);
          cfg_write(A_CTRL, 0);
        end
      join
      settle();
      present(1, base, 0);
      idle(100);
      if (!haze_valid)
        fail("bench: no haze record waits at the port");
      test_start(0, ALL_MACROS, 0, "START with a haze record waiting");
      reg_expect(A_BIST_STATUS, 0, "BIST_STATUS after a START with a haze record waiting");
      haze_ready_mode = 0;
      idle(100);
      drain();
      check_status("after the refused starts");

      // the march, with injection into the run store and the slices from 0x055; sets without a
      // strobe are presented from before the START until after the end, and tracks with objects
      // during the test
      idle_sets = 1;
      idle(20);
      test_start('h055, SLICE_MACROS | 10'h010, 1, "injection at 0x055");
      entry = 'h123;
      pos.delete();
      span(pos, 0, 60);
      marks.delete();
      mark(marks, 10, 14, 500);
      mark(marks, 40, 41, 600);
      fork
        repeat (3)
          dtrack(base, pos, marks);
        begin
          idle(20);
          apb_access(0, A_TABLE + 4 * entry, 0, data, err, 0, done);
          if (!err || data != 0)
            fail($sformatf("a table read during the test ended with PSLVERR %0d data 0x%08x", err, data));
          apb_access(1, A_TABLE + 4 * entry, table_image[entry], data, err, 0, done);
          if (!err)
            fail("a table write during the test ended without PSLVERR");
          test_start(0, ALL_MACROS, 0, "START during the test");
          check_status("during the test");
        end
      join
      // received during the test and active from the first strobe set after its sweep
      cfg_write(A_CTRL, 1);
      test_wait("injection at 0x055");
      idle(40);
      idle_sets = 0;
      test_start('h0aa, ALL_MACROS, 0, "START during the clear sweep");
      if (cycle - test_busy_cycle >= 516)
        fail("bench: the START after the test may have met the end of the clear sweep");
      wait_sweep();
      test_results("injection at 0x055");
      check_status("after the test");
      reg_expect(A_TABLE + 4 * entry, checker_word(entry), "table entry written during the test");

      // processing after the sweep: DR-2's nested merges again, with the table entries reloaded
      rehearsing = 1;
      learning_track(0, 0);
      for (int t = 0; t < 5; t++) begin
        pos.delete();
        marks.delete();
        span(pos, 0, 40);
        if (t == 0) begin
          mark(marks, 10, 12, 300);
          mark(marks, 20, 22, 400);
          mark(marks, 30, 32, 500);
        end
        if (t == 1) begin
          mark(marks, 10, 12, 310);
          mark(marks, 20, 32, 320);
        end
        if (t == 2)
          mark(marks, 10, 22, 330);
        dtrack(base, pos, marks);
      end
      rehearsing = 0;
      part_begin();
      replay();
      part_end("nested merges after the test", 1);
      idle(300);
      drain();
      check_status("after processing that follows the test");
    endtask

    // the track pattern of the reset runs, over four bins, with the table entries reloaded
    task automatic ramp_after_test();
      int marks [int];
      rehearsing = 1;
      learning_track(40, 4);
      mark(marks, 10, 12, 800);
      mark(marks, 20, 24, 500);
      ramp_track(marks, 40, 4);
      marks.delete();
      ramp_track(marks, 40, 4);
      ramp_track(marks, 40, 4);
      rehearsing = 0;
      replay();
      idle(100);
      drain();
    endtask

    // a core reset alone in mid-test (core_reset run)
    task automatic test_core_reset_test();
      bit [31:0] data;
      bit err;
      bit done;

      // a START during a core reset and during the sweep after it
      core_reset_assert();
      idle(4);
      apb_access(1, A_BIST_CTRL, test_control(0, ALL_MACROS), data, err, 0, done);
      if (!err)
        fail("a START during a core reset ended without PSLVERR");
      @(posedge clk_apb);
      #(0.3 + release_delay(apb_period / 4.0 - 0.6));
      core_reset_release();
      repeat (10)
        @(apb_tick);
      test_start(0, ALL_MACROS, 0, "START during the clear sweep after a core reset");
      if (cycle - core_release_cycle >= 516)
        fail("bench: the START after the core reset may have met the end of the clear sweep");
      wait_sweep();
      test_results("after a core reset");

      // every flag set, then the reset; BIST_STATUS reads 0 with PSLVERR during it and 0 right after it
      test_start(0, ALL_MACROS, 1, "injection at 0x000 with a core reset");
      test_until_flags(ALL_MACROS, "injection at 0x000 with a core reset");
      core_reset_assert();
      idle(4);
      apb_access(0, A_BIST_STATUS, 0, data, err, 0, done);
      if (!err || data != 0)
        fail($sformatf("a BIST_STATUS read during a core reset ended with PSLVERR %0d data 0x%08x", err, data));
      @(posedge clk_apb);
      #(0.3 + release_delay(apb_period / 4.0 - 0.6));
      core_reset_release();
      @(apb_tick);
      apb_access(0, A_BIST_STATUS, 0, data, err, 1, done);
      if (!done || data != 0)
        fail($sformatf("BIST_STATUS reads 0x%08x with PSLVERR %0d just after a core reset in mid-test", data, err));
      repeat (10)
        @(apb_tick);
      wait_sweep();
      test_results("after a core reset in mid-test");
      check_status("after a core reset in mid-test");
      idle(CFG_MARGIN);
      ramp_after_test();
      check_status("after processing that follows a core reset in mid-test");
    endtask

    // an APB reset alone in mid-test (apb_reset run)
    task automatic test_apb_reset_test();
      bit [31:0] data;

      stop_processing(40 * 128);
      idle(200);
      drain();
      test_start('h155, ALL_MACROS, 1, "injection at 0x155 with an APB reset");
      idle(1000);
      apb_reset_hold(20);
      apb_reset_release_read(A_BIST_STATUS, data);
      if (data != 1)
        fail($sformatf("BIST_STATUS reads 0x%08x just after an APB reset in mid-test", data));
      reg_expect(A_CTRL, 0, "CTRL after an APB reset in mid-test");
      test_wait("injection at 0x155 with an APB reset");
      wait_sweep();
      test_results("after an APB reset in mid-test");
      check_status("after an APB reset in mid-test");
      restore_config(15);
      idle(CFG_MARGIN);
      ramp_after_test();
      check_status("after processing that follows an APB reset in mid-test");
    endtask

    // object numbers handed out again at their boundary, and the compare window at full rate

    int most_open;

    // object k stands 4,000 to 4,300 above the background in each channel
    function automatic int object_amp(int k, int c);
      return 4000 + (37 * k + 101 * c) % 301;
    endfunction

    // a track from a strobe at angle 0, step counts a set; marks gives the object of each flagged set
    task automatic step_track(int step, int sets, int marks [int]);
      for (int i = 0; i < sets; i++) begin
        if (marks.exists(i))
          present_each(i == 0, step * i, object_amp(marks[i], 0), object_amp(marks[i], 1), object_amp(marks[i], 2),
                       object_amp(marks[i], 3));
        else
          present(i == 0, step * i, 0);
        if (models[0].numbers_in_use() > most_open)
          most_open = models[0].numbers_in_use();
      end
    endtask

    // a steady background with noise of +-8, K0 to K3 at 0 and MINRES0 to MINRES3 at 100, so that only the
    // objects flag, and a learning track of 32 sets in each bin
    task automatic grouper_bring_up();
      // The copies take most of the simulator's time. These runs change no input near a clock edge, so a
      // copy every nanosecond serves them and takes less than half the time.
      pin_step = 1.0;
      bg_mode = 4;
      noise = 8;
      most_open = 0;
      reset_all();
      read_info();
      wait_sweep();
      for (int c = 0; c < 4; c++) begin
        cfg_write(A_K0 + 4 * c, 0);
        cfg_write(A_MINRES0 + 4 * c, 100);
      end

      // the objects' channels differ by less than one ratio step, so each field holds 3 to 5
      for (int i = 0; i < 512; i++) begin
        bit near;
        near = 1;
        for (int f = 0; f < 3; f++)
          near &= ((i >> (3 * f)) & 7) >= 3 && ((i >> (3 * f)) & 7) <= 5;
        if (near)
          table_load(i, table_image[i]);
      end
      cfg_write(A_CTRL, 1);
      idle(CFG_MARGIN);
      for (int i = 0; i < 32 * 512; i++)
        present(i == 0, 4 * i, 0);
    endtask

    // the block's own counters, beside the comparison with the model
    task automatic expect_no_loss(string where);
      bit [31:0] data;
      reg_read(A_STATUS, data);
      if (data[10:3] != 0)
        fail($sformatf("%s: STATUS reads 0x%03x, no loss expected", where, data));
      for (int i = 0; i < 7; i++) begin
        reg_read(A_OVF + 4 * i, data);
        if (data != 0)
          fail($sformatf("%s: counter 0x%03x reads %0d, 0 expected", where, A_OVF + 4 * i, data));
      end
      foreach (models[0].ovf[i])
        if (models[0].ovf[i] != 0)
          fail($sformatf("bench: %s: the model counts %0d events at 0x%03x, the scenario is built for none", where,
                         models[0].ovf[i], A_OVF + 4 * i));
    endtask

    // A read beside the stimulus, for the record of a block that loses runs. The model has moved on by the
    // time it lands, so it is only reported.
    task automatic status_note(string where);
      fork
        begin
          bit [31:0] status;
          bit [31:0] sets;
          bit [31:0] ovf [7];
          reg_read(A_STATUS, status);
          reg_read(A_SETS, sets);
          for (int i = 0; i < 7; i++)
            reg_read(A_OVF + 4 * i, ovf[i]);
          note($sformatf("%s: STATUS 0x%03x, SETS %0d, overflows %0d %0d %0d %0d %0d %0d %0d", where, status, sets,
                         ovf[0], ovf[1], ovf[2], ovf[3], ovf[4], ovf[5], ovf[6]));
        end
      join_none
    endtask

    task automatic count_records(string where, longint first_record, int records);
      if (dfct_seen - first_record != records)
        fail($sformatf("%s: %0d defect records, %0d expected", where, dfct_seen - first_record, records));
    endtask

    // 200 objects close at one boundary, and 100 new objects start in the track after it, which the
    // numbers left free cannot hold; first well after the closes have been issued, then from set 1
    task automatic test_numbers();
      int marks [int];
      int numbers [$];
      longint first_record;

      grouper_bring_up();
      repeat (2)
        step_track(64, 1024, marks);

      for (int variant = 0; variant < 2; variant++) begin
        int first;
        string name;
        first = (variant == 0) ? 401 : 1;
        name = $sformatf("numbers, second objects from set %0d", first);
        part_begin();
        first_record = dfct_seen;
        for (int k = 0; k < 200; k++)
          marks[4 + 5 * k] = k;
        step_track(64, 1024, marks);
        marks.delete();
        step_track(64, 1024, marks);
        for (int k = 0; k < 100; k++)
          marks[first + 2 * k] = 200 + k;
        status_note($sformatf("%s, start of their track", name));
        step_track(64, 1024, marks);
        marks.delete();
        repeat (2)
          step_track(64, 1024, marks);
        part_end(name, 300);
        numbers.delete();
        span(numbers, 0, 43);
        span(numbers, 200, 255);
        expect_numbers(name, numbers);
        idle(300);
        drain();
        count_records(name, first_record, 300);
        check_status(name);
        expect_no_loss(name);
      end

      note($sformatf("numbers: at most %0d object numbers in use", most_open));
      if (most_open > 200)
        fail($sformatf("bench: numbers held %0d object numbers, built for 200", most_open));

      // Eight pairs merge in one track and fold two boundaries later, where the single objects of the track
      // between close. The objects of the next track take the numbers free before that boundary, then the
      // eight children and then the closed numbers, as the order of their records shows. First 100 close and
      // 200 new objects start well after the drain. Then 232 close, and 250 new objects from set 1 find 8
      // free numbers, wait for each fold and close, and the last two find none.
      for (int variant = 0; variant < 2; variant++) begin
        int singles;
        int fresh;
        string name;
        singles = (variant == 0) ? 100 : 232;
        fresh = 256 - 16 - singles;
        name = $sformatf("numbers after 8 folds and %0d closes", singles);
        part_begin();
        first_record = dfct_seen;
        for (int j = 0; j < 8; j++) begin
          marks[10 + 6 * j] = 500 + 2 * j;
          marks[12 + 6 * j] = 501 + 2 * j;
        end
        step_track(64, 1024, marks);
        marks.delete();
        for (int j = 0; j < 8; j++)
          for (int i = 10 + 6 * j; i <= 12 + 6 * j; i++)
            marks[i] = 520 + j;
        for (int k = 0; k < singles; k++)
          marks[(variant == 0) ? 100 + 5 * k : 60 + 4 * k] = 600 + k;
        step_track(64, 1024, marks);
        marks.delete();
        for (int j = 0; j < 8; j++)
          marks[10 + 6 * j] = 530 + j;
        step_track(64, 1024, marks);
        marks.delete();
        for (int k = 0; k < ((variant == 0) ? 200 : 250); k++)
          marks[(variant == 0) ? 60 + 4 * k : 1 + 2 * k] = 900 + k;
        step_track(64, 1024, marks);
        marks.delete();
        repeat (2)
          step_track(64, 1024, marks);
        part_end(name, (variant == 0) ? 308 : 488);
        numbers.delete();
        for (int j = 0; j < 8; j++)
          numbers.push_back(2 * j + 1);
        span(numbers, 16, (variant == 0) ? 67 : 255 - fresh);
        span(numbers, 256 - fresh, 255);
        expect_numbers(name, numbers);
        idle(300);
        drain();
        count_records(name, first_record, (variant == 0) ? 308 : 488);
        check_status(name);
        if (variant == 0)
          expect_no_loss(name);
        else if (models[0].ovf[OVF_IDS] != 2)
          fail($sformatf("bench: %s drops %0d runs for want of a number, built for 2", name, models[0].ovf[OVF_IDS]));
      end
    endtask

    // the numbers of the model's last records against those the scenario is built for
    function automatic void expect_numbers(string name, int want [$]);
      int total;
      total = models[0].dfct_track.size();
      foreach (want[i])
        if (models[0].dfct_track[total - want.size() + i] != want[i]) begin
          fail($sformatf("bench: %s gives record %0d of %0d number %0d, built for %0d", name, i + 1, want.size(),
                         models[0].dfct_track[total - want.size() + i], want[i]));
          return;
        end
    endfunction

    // one object over six tracks of one-set runs at every second position, each meeting two runs of the
    // track before; tracks of 4,096 sets, one position a set
    task automatic test_window_pairs();
      int n;
      int marks [int];
      longint first_record;

      n = 101;
      void'($value$plusargs("runs=%d", n));
      grouper_bring_up();
      repeat (2)
        step_track(16, 4096, marks);

      part_begin();
      first_record = dfct_seen;
      for (int i = 10; i <= 12 + 2 * n; i++)
        marks[i] = i;
      step_track(16, 4096, marks);
      for (int t = 5; t <= 10; t++) begin
        marks.delete();
        for (int k = 0; k < n; k++)
          marks[10 + t % 2 + 2 * k] = 300 * t + k;
        if (t == 7)
          status_note("window pairs, start of the seventh track");
        step_track(16, 4096, marks);
        if (models[0].aliases.size() != 0)
          fail($sformatf("bench: window pairs merges in track %0d, built for one object", t));
      end
      marks.delete();
      repeat (2)
        step_track(16, 64, marks);
      part_end("window pairs", 1);
      idle(300);
      drain();
      count_records("window pairs", first_record, 1);
      check_status("window pairs");
      expect_no_loss("window pairs");
    endtask

    // Runs of 2W - 3 sets, 2W - 2 apart, each meeting exactly W one-set runs of the track before (W being
    // GROUP_WINDOW), between tracks of one-set runs at every second position, all one object. Then groups of
    // W + 1 runs met by one run each, so that the window overflows at the same spacing.
    task automatic test_window_full();
      int n;
      int period;
      int groups;
      int marks [int];
      longint first_record;

      n = 105;
      void'($value$plusargs("runs=%d", n));
      grouper_bring_up();
      period = 2 * window - 2;
      // the one-set tracks must fit a store half
      if ((window - 1) * n + 1 > STORE_RUNS)
        n = (STORE_RUNS - 1) / (window - 1);
      repeat (2)
        step_track(16, 4096, marks);

      part_begin();
      first_record = dfct_seen;
      for (int i = 10; i <= 10 + period * (n + 1); i++)
        marks[i] = i;
      step_track(16, 4096, marks);
      for (int t = 5; t <= 10; t++) begin
        marks.delete();
        if (t % 2 == 1) begin
          for (int p = 10; p <= 10 + period * n; p += 2)
            marks[p] = 300 * t + p;
        end else begin
          for (int k = 0; k < n; k++)
            for (int p = 11 + period * k; p <= 11 + period * k + 2 * window - 4; p++)
              marks[p] = 300 * t + k;
        end
        if (t == 7)
          status_note($sformatf("window of %0d, start of the seventh track", window));
        step_track(16, 4096, marks);
        if (models[0].aliases.size() != 0)
          fail($sformatf("bench: window of %0d merges in track %0d, built for one object", window, t));
      end
      marks.delete();
      repeat (2)
        step_track(16, 64, marks);
      part_end($sformatf("window of %0d", window), 1);
      idle(300);
      drain();
      count_records($sformatf("window of %0d", window), first_record, 1);
      check_status($sformatf("window of %0d", window));
      expect_no_loss($sformatf("window of %0d", window));

      // each group of W + 1 merges its leading W, as far as the alias table holds them
      groups = 16 / (window - 1);
      if (groups > 8)
        groups = 8;
      part_begin();
      first_record = dfct_seen;
      for (int g = 0; g < groups; g++)
        for (int j = 0; j <= window; j++)
          marks[10 + (2 * window + 2) * g + 2 * j] = 40 * g + j;
      step_track(16, 512, marks);
      marks.delete();
      for (int g = 0; g < groups; g++)
        for (int p = 10 + (2 * window + 2) * g; p <= 10 + (2 * window + 2) * g + 2 * window; p++)
          marks[p] = 40 * g + 20;
      step_track(16, 512, marks);
      marks.delete();
      repeat (2)
        step_track(16, 64, marks);
      part_end($sformatf("window of %0d overflowing", window), 2 * groups);
      if (models[0].ovf[OVF_WINDOW] != groups || models[0].ovf[OVF_ALIAS] != 0)
        fail($sformatf("bench: the overflow part gives %0d window and %0d alias overflows, built for %0d and 0",
                       models[0].ovf[OVF_WINDOW], models[0].ovf[OVF_ALIAS], groups));
      idle(300);
      drain();
      count_records($sformatf("window of %0d overflowing", window), first_record, 2 * groups);
      check_status($sformatf("window of %0d overflowing", window));
    endtask

  endclass

  hds_bench bench = new;

  always @(core_tick) begin
    bit ready;
    if (monitor_on) begin
      if (!rst_core_n) begin
        if (core_reset_edges > 0 && (dfct_valid || haze_valid))
          bench.fail("a record valid is high while the core is in reset");
        dfct_stall = 0;
        haze_stall = 0;
      end else begin
        if (dfct_stall && (!dfct_valid || dfct_data != dfct_stall_data))
          bench.fail("the defect record changed before it was taken");
        if (haze_stall && (!haze_valid || haze_data != haze_stall_data))
          bench.fail("the haze record changed before it was taken");

        ready = bench.pick_ready(dfct_ready_mode);
        dfct_ready = ready;
        if (dfct_valid && ready) begin
          bench.check_record(1, dfct_data);
          last_output_cycle = cycle;
        end
        dfct_stall = dfct_valid && !ready;
        dfct_stall_data = dfct_data;

        ready = bench.pick_ready(haze_ready_mode);
        haze_ready = ready;
        if (haze_valid && ready) begin
          bench.check_record(0, haze_data);
          last_output_cycle = cycle;
        end
        haze_stall = haze_valid && !ready;
        haze_stall_data = haze_data;
      end
    end
  end

  // run selection

  initial begin
    $readmemh("tests/cases/table.hex", table_image);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_apb = $test$plusargs("trace_apb");
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        rng = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    end
    case (test)
      "workload": bench.test_workload();
      "seam": bench.test_seam();
      "merges": bench.test_merges();
      "ids": bench.test_ids();
      "burst": bench.test_burst();
      "backpressure": bench.test_backpressure();
      "filter": bench.test_filter();
      "config": bench.test_config();
      "apb_reset": bench.test_apb_reset();
      "core_reset": bench.test_core_reset();
      "table": bench.test_table();
      "minres": bench.test_minres();
      "discard": bench.test_discard();
      "numbers": bench.test_numbers();
      "window_pairs": bench.test_window_pairs();
      "window_full": bench.test_window_full();
      default: bench.fail($sformatf("unknown test %s", test));
    endcase
    bench.idle(50);
    bench.finish_bench();
  end

endmodule
