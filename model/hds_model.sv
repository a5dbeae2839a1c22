package hds_model_pkg;

  typedef struct packed {
    logic            enable;
    logic            clear;
    logic [3:0]      shift;
    logic [3:0]      mask;
    logic [1:0]      refch;
    logic [3:0][7:0] k;
    logic [3:0][15:0] minres;
  } hds_cfg_t;

  localparam hds_cfg_t CFG_RESET = '{
    enable: 1'b0,
    clear:  1'b0,
    shift:  4'd6,
    mask:   4'hf,
    refch:  2'd0,
    k:      {4{8'h40}},
    minres: {4{16'h0}}
  };

  // status counter order, as in the register map
  localparam int OVF_RUNFIFO = 0;
  localparam int OVF_WINDOW  = 1;
  localparam int OVF_ALIAS   = 2;
  localparam int OVF_IDS     = 3;
  localparam int OVF_STORE   = 4;
  localparam int OVF_DFCT    = 5;
  localparam int OVF_HAZE    = 6;

  localparam int SUM_MAX   = (1 << 20) - 1;
  localparam int RUN_LIMIT = 1024;
  localparam int IDS       = 256;
  localparam int ALIASES   = 16;
  localparam int STORE_RUNS = 256;

  localparam int SEED [4] = '{16'h1d2b, 16'h3a5c, 16'h4e71, 16'h6b93};

  // memory self-test
  localparam int MACROS = 10;

  // highest address that the test reaches in macro n; the object slices (5 to 8) have 256 words
  function automatic int macro_top(int n);
    return (n >= 5 && n <= 8) ? 255 : 511;
  endfunction

  // the checkerboard background, which every macro holds after a whole test
  function automatic bit [31:0] checker_word(int address);
    return address[0] ? 32'haaaa_aaaa : 32'h5555_5555;
  endfunction

  typedef struct {
    int start;
    int stop;
    int sum [4];
    int peak;
    bit cont;
    int length;
  } hds_run_t;

  typedef struct {
    int start;
    int stop;
    int runs;
    int peak;
    int sum [4];
  } hds_rec_t;

  typedef struct {
    int child;
    int root;
    int age;
    bit folded;
  } hds_alias_t;

  typedef struct {
    int obj;
    int start;
    int stop;
  } hds_word_t;

  typedef enum int {OBJ_FREE, OBJ_OPEN, OBJ_CHILD} hds_obj_state_t;

  function automatic int log_value(int s);
    int n;
    if (s == 0)
      return 0;
    n = 0;
    for (int b = 0; b < 31; b++)
      if (s[b])
        n = b;
    return 8 * (n + 1) + (((longint'(s) << 3) >> n) & 7);
  endfunction

  function automatic int sat_add(int a, int b, int limit);
    return (a + b > limit) ? limit : a + b;
  endfunction

  class hds_model;

    string name = "model";
    int window = 4;

    // configuration
    hds_cfg_t active = CFG_RESET;
    hds_cfg_t received = CFG_RESET;
    bit received_new;

    // sequencer
    bit sweeping;
    bit processing;
    bit learning;
    bit learn_next;

    // status
    longint sets;
    longint taken;
    longint flagged_sets;
    bit loss;
    longint loss_sets;
    int ovf [7];
    bit discarded;

    // memory self-test and its results
    bit testing;
    bit test_done;
    bit [31:0] test_mask [MACROS];
    bit [8:0] test_first [MACROS];
    bit [31:0] due_mask [MACROS];
    bit [8:0] due_first [MACROS];

    // trackers
    bit [31:0] profile [4][512];
    bit visit_open;
    bit [8:0] visit_bin;
    int est [4];
    int mad [4];
    int dev_prev [4];
    bit [15:0] lfsr [4];

    // haze rule
    bit haze_any;
    bit [8:0] haze_last;
    int haze_count;

    // position
    bit [15:0] furthest;
    int relative;
    int position;

    // run builder
    bit run_open;
    hds_run_t run;
    bit limit_pending;

    // grouper and object records
    hds_obj_state_t state [IDS];
    hds_rec_t rec [IDS];
    bit joined [IDS];
    hds_alias_t aliases [$];
    hds_word_t prev_words [$];
    hds_word_t cur_words [$];
    int hand_out [$];
    int last_root;
    bit last_valid;
    int boundaries;

    // classifier
    bit [31:0] table_word [512];
    bit table_known [512];
    int unknown_table [$];

    // a table write that lands after this many more records, or none at -1
    int late_index;
    bit [31:0] late_word;
    int late_after;

    // expected outputs
    bit [63:0] dfct_q [$];
    bit [63:0] haze_q [$];
    int dfct_track [$];
    longint dfct_total;
    longint haze_total;
    longint discard_total;

    // trace of runs and boundaries, for scenario checks
    string trace [$];
    bit tracing;
    bit echo;

    string errors [$];

    function new(string name = "model");
      this.name = name;
      for (int i = 0; i < 512; i++) begin
        table_word[i] = 0;
        table_known[i] = 0;
      end
      dfct_total = 0;
      haze_total = 0;
      discard_total = 0;
      late_after = -1;
      boundaries = 0;
      flagged_sets = 0;
      received_new = 0;
      last_root = 0;
      position = 0;
      relative = 0;
      furthest = 0;
      visit_bin = 0;
      haze_last = 0;
      reset_core();
    endfunction

    function hds_model clone(string name);
      hds_model copy;
      copy = new this;
      copy.name = name;
      return copy;
    endfunction

    // core reset: everything but the response table
    function void reset_core();
      received = CFG_RESET;
      received_new = 0;
      active = CFG_RESET;
      processing = 0;
      learning = 0;
      for (int i = 0; i < IDS; i++) begin
        state[i] = OBJ_FREE;
        joined[i] = 0;
      end
      aliases.delete();
      prev_words.delete();
      cur_words.delete();
      all_numbers();
      last_valid = 0;
      run_open = 0;
      // a test cut short leaves the table partly written
      if (testing)
        forget_table();
      testing = 0;
      test_done = 0;
      foreach (test_mask[n]) begin
        test_mask[n] = 0;
        test_first[n] = 0;
      end
      start_sweep();
    endfunction

    function void forget_table();
      for (int i = 0; i < 512; i++)
        table_known[i] = 0;
    endfunction

    // an accepted START: runs, objects and records not yet at a port are dropped, the counters clear
    // as at a sweep start, and the sweep after the test keeps SWEEP_DONE low throughout
    function void test_start(bit [8:0] inject_address, bit [9:0] inject);
      if (dfct_q.size() > 0 || haze_q.size() > 0)
        error("a start was accepted while records were due");
      dfct_q.delete();
      haze_q.delete();
      for (int i = 0; i < IDS; i++) begin
        state[i] = OBJ_FREE;
        joined[i] = 0;
      end
      aliases.delete();
      prev_words.delete();
      cur_words.delete();
      all_numbers();
      last_valid = 0;
      processing = 0;
      learning = 0;
      start_sweep();
      testing = 1;
      test_done = 0;

      // injection inverts bit (address mod 32) at every read of the last element from the
      // injection address up, on a good memory the only miscompares
      for (int n = 0; n < MACROS; n++) begin
        test_mask[n] = 0;
        test_first[n] = 0;
        due_mask[n] = 0;
        due_first[n] = 0;
        if (inject[n] && int'(inject_address) <= macro_top(n)) begin
          for (int a = inject_address; a <= macro_top(n); a++)
            due_mask[n][a % 32] = 1;
          due_first[n] = inject_address;
        end
      end
    endfunction

    // BUSY seen low: the results stand and the table holds the checkerboard, which the host must
    // replace before processing
    function void test_end();
      testing = 0;
      test_done = 1;
      test_mask = due_mask;
      test_first = due_first;
      for (int i = 0; i < 512; i++)
        table_word[i] = checker_word(i);
      forget_table();
    endfunction

    function bit [9:0] test_flags(bit due = 0);
      bit [9:0] flags;
      for (int n = 0; n < MACROS; n++)
        flags[n] = (due ? due_mask[n] : test_mask[n]) != 0;
      return flags;
    endfunction

    // BIST_STATUS as it reads outside a test, or at its end when due is set
    function bit [31:0] test_status(bit due = 0);
      bit [9:0] flags;
      flags = test_flags(due);
      if (testing && !due)
        return 32'h1;
      return {6'b0, flags, 13'b0, flags != 0, due | test_done, 1'b0};
    endfunction

    // the host configuration as the core receives it; a clear stays pending until a strobe set
    // applies it, so a later word without CLEAR does not cancel it
    function void config_received(hds_cfg_t cfg);
      bit clear_pending;
      clear_pending = received_new && received.clear;
      received = cfg;
      if (clear_pending)
        received.clear = 1;
      received_new = 1;
    endfunction

    function void table_write(int index, bit [31:0] word);
      table_word[index] = word;
      table_known[index] = 1;
    endfunction

    function void table_write_after(int index, bit [31:0] word, int records);
      late_index = index;
      late_word = word;
      late_after = records;
      if (records == 0)
        land_write();
    endfunction

    function void land_write();
      table_write(late_index, late_word);
      late_after = -1;
    endfunction

    function void start_sweep();
      sweeping = 1;
      learn_next = 1;
      sets = 0;
      taken = 0;
      loss = 0;
      loss_sets = 0;
      discarded = 0;
      foreach (ovf[i])
        ovf[i] = 0;
      for (int c = 0; c < 4; c++) begin
        lfsr[c] = SEED[c][15:0];
        for (int b = 0; b < 512; b++)
          profile[c][b] = 0;
        dev_prev[c] = 0;
      end
      visit_open = 0;
      haze_any = 0;
      haze_count = 0;
      run_open = 0;
      limit_pending = 0;
    endfunction

    function void sweep_end();
      sweeping = 0;
    endfunction

    function void count(int kind);
      if (ovf[kind] < 65535)
        ovf[kind]++;
      if (!loss) begin
        loss = 1;
        loss_sets = sets;
      end
    endfunction

    function void log(string text);
      trace.push_back(text);
      if (echo)
        $display("MODEL %s: %s", name, text);
    endfunction

    function void error(string text);
      errors.push_back($sformatf("%s: %s", name, text));
    endfunction

    // one presented sample set
    function void present(bit strobe, bit [15:0] angle, int x [4]);
      bit was_on;
      bit fresh;
      if (testing)
        return;
      if (sweeping) begin
        error("a set was presented during the clear sweep");
        return;
      end
      if (strobe) begin
        was_on = processing;
        fresh = received_new;
        if (fresh) begin
          active = received;
          received_new = 0;
        end
        // the specification leaves open objects alone at a clear sweep; the bench starts one only
        // when none is open
        if (fresh && active.clear) begin
          if (run_open)
            end_run();
          if (was_on)
            queue_boundary();
          processing = 0;
          learning = 0;
          start_sweep();
          return;
        end
        processing = active.enable;
        // a strobe that stops processing is not taken, so it cuts no run
        if (!processing) begin
          learning = 0;
          if (run_open)
            end_run();
          limit_pending = 0;
          if (was_on)
            queue_boundary();
          return;
        end
        learning = learn_next;
        learn_next = 0;
      end
      if (processing)
        take(strobe, angle, x);
    endfunction

    function void take(bit strobe, bit [15:0] angle, int x [4]);
      bit [3:0] flag;
      int pres [4];
      bit flagged;
      bit cont;
      bit [15:0] delta;

      // position
      if (strobe) begin
        furthest = angle;
        relative = 0;
      end else begin
        delta = angle - furthest;
        if (!delta[15] && delta != 0) begin
          relative = relative + int'(delta);
          if (relative > 65535)
            relative = 65535;
          furthest = angle;
        end
      end
      position = relative >> 4;

      trackers(strobe, angle[15:7], x, flag, pres);
      flagged = !learning && ((flag & active.mask) != 0);
      if (flagged)
        flagged_sets++;

      // runs
      cont = 0;
      if (run_open && (strobe || !flagged)) begin
        end_run();
        if (strobe && flagged)
          cont = 1;
      end
      if (limit_pending) begin
        if (flagged)
          cont = 1;
        limit_pending = 0;
      end
      if (strobe)
        queue_boundary();
      if (flagged) begin
        if (!run_open) begin
          run_open = 1;
          run.start = position;
          run.stop = position;
          run.peak = 0;
          run.cont = cont;
          run.length = 0;
          foreach (run.sum[c])
            run.sum[c] = 0;
        end
        run.stop = position;
        run.length++;
        for (int c = 0; c < 4; c++) begin
          run.sum[c] = sat_add(run.sum[c], pres[c], SUM_MAX);
          if ((pres[c] >> 4) > run.peak)
            run.peak = pres[c] >> 4;
        end
        if (run.length == RUN_LIMIT) begin
          end_run();
          limit_pending = 1;
        end
      end

      taken++;
      if (!loss)
        sets++;
    endfunction

    function void trackers(bit strobe, bit [8:0] bin, int x [4], output bit [3:0] flag, output int pres [4]);
      bit first;
      int s;
      int r;
      int e;
      int m;
      int res;
      int dev;

      if (visit_open && bin != visit_bin) begin
        haze_leave(visit_bin, bin);
        for (int c = 0; c < 4; c++)
          profile[c][visit_bin] = {est[c][15:0], mad[c][15:0]};
        visit_open = 0;
      end
      if (strobe) begin
        haze_any = 0;
        haze_count = 0;
      end
      first = !visit_open;
      if (first) begin
        for (int c = 0; c < 4; c++) begin
          est[c] = int'(profile[c][bin][31:16]);
          mad[c] = int'(profile[c][bin][15:0]);
        end
        visit_open = 1;
        visit_bin = bin;
      end

      s = learning ? 2 : int'(active.shift);
      for (int c = 0; c < 4; c++) begin
        r = int'(lfsr[c]) & ((1 << s) - 1);
        lfsr[c] = {1'b0, lfsr[c][15:1]} ^ (lfsr[c][0] ? 16'hb400 : 16'h0000);
        e = est[c];
        m = mad[c];
        res = x[c] - e;
        pres[c] = (res > 0) ? res : 0;
        dev = (res < 0) ? -res : res;
        flag[c] = !learning && res > 0 && 16 * res > int'(active.k[c]) * m && res > int'(active.minres[c]);
        est[c] = e + ((x[c] + r - e) >>> s);
        if (!first)
          mad[c] = m + ((dev_prev[c] + r - m) >>> s);
        dev_prev[c] = dev;
        if (est[c] < 0 || est[c] > 65535 || mad[c] < 0 || mad[c] > 65535)
          error($sformatf("filter left range: channel %0d est %0d mad %0d", c, est[c], mad[c]));
      end
    endfunction

    function void haze_leave(bit [8:0] from, bit [8:0] to);
      bit [8:0] step;
      bit [8:0] gap;
      step = to - from;
      if (step < 1 || step > 255)
        return;
      gap = from - haze_last;
      if ((!haze_any || (gap >= 1 && gap <= 255)) && haze_count < 512) begin
        haze_q.push_back({est[3][15:0], est[2][15:0], est[1][15:0], est[0][15:0]});
        haze_total++;
        haze_any = 1;
        haze_last = from;
        haze_count++;
      end
    endfunction

    function void end_run();
      run_open = 0;
      if (tracing)
        log($sformatf("run %0d..%0d cont %0d len %0d", run.start, run.stop, run.cont, run.length));
      group_run(run);
    endfunction

    function void queue_boundary();
      if (tracing)
        log("boundary");
      boundary();
    endfunction

    // grouper

    // the entry of a folded child stays in the table until the next boundary, but its number may
    // already belong to a new object
    function int resolve(int id);
      foreach (aliases[i])
        if (aliases[i].child == id && !aliases[i].folded)
          return aliases[i].root;
      return id;
    endfunction

    function void all_numbers();
      hand_out.delete();
      for (int i = 0; i < IDS; i++)
        hand_out.push_back(i);
    endfunction

    function int next_number();
      int id;
      if (hand_out.size() == 0)
        return -1;
      id = hand_out.pop_front();
      if (state[id] != OBJ_FREE)
        error($sformatf("number %0d was handed out while in use", id));
      return id;
    endfunction

    function void merge(int child, int root);
      hds_alias_t entry;
      foreach (aliases[i])
        if (aliases[i].root == child && !aliases[i].folded)
          aliases[i].root = root;
      entry.child = child;
      entry.root = root;
      entry.age = 0;
      entry.folded = 0;
      aliases.push_back(entry);
      state[child] = OBJ_CHILD;
      if (tracing)
        log($sformatf("merge %0d into %0d", child, root));
    endfunction

    function void add_record(int root, hds_rec_t more);
      if (more.start < rec[root].start)
        rec[root].start = more.start;
      if (more.stop > rec[root].stop)
        rec[root].stop = more.stop;
      rec[root].runs = sat_add(rec[root].runs, more.runs, 4095);
      if (more.peak > rec[root].peak)
        rec[root].peak = more.peak;
      for (int c = 0; c < 4; c++)
        rec[root].sum[c] = sat_add(rec[root].sum[c], more.sum[c], SUM_MAX);
    endfunction

    function void group_run(hds_run_t r);
      int cands [$];
      int hits [$];
      int root;
      int other;
      hds_rec_t add;
      hds_word_t word;

      if (r.cont && last_valid)
        cands.push_back(resolve(last_root));
      foreach (prev_words[i])
        if (prev_words[i].start <= r.stop + 1 && prev_words[i].stop + 1 >= r.start)
          hits.push_back(i);
      if (hits.size() > window) begin
        count(OVF_WINDOW);
        while (hits.size() > window)
          void'(hits.pop_back());
      end
      foreach (hits[i])
        cands.push_back(resolve(prev_words[hits[i]].obj));

      add.start = r.start;
      add.stop = r.stop;
      add.runs = 1;
      add.peak = r.peak;
      foreach (add.sum[c])
        add.sum[c] = r.sum[c];

      if (cands.size() == 0) begin
        root = next_number();
        // a run dropped for want of a number is not stored, so it counts no store overflow
        if (root < 0) begin
          count(OVF_IDS);
          last_valid = 0;
          if (tracing)
            log("run dropped, no free number");
          return;
        end
        state[root] = OBJ_OPEN;
        rec[root] = add;
        if (tracing)
          log($sformatf("new %0d", root));
      end else begin
        root = cands[0];
        for (int i = 1; i < cands.size(); i++) begin
          other = resolve(cands[i]);
          if (other == root)
            continue;
          if (aliases.size() >= ALIASES) begin
            count(OVF_ALIAS);
            break;
          end
          merge(other, root);
        end
        add_record(root, add);
        if (tracing)
          log($sformatf("join %0d", root));
      end
      joined[root] = 1;
      if (cur_words.size() < STORE_RUNS) begin
        word.obj = root;
        word.start = r.start;
        word.stop = r.stop;
        cur_words.push_back(word);
      end else begin
        count(OVF_STORE);
      end
      last_root = root;
      last_valid = 1;
    endfunction

    function void boundary();
      int order [$];
      int folded [$];
      int closed [$];
      boundaries++;

      // numbers free before this boundary's folds and closes come first
      hand_out.delete();
      for (int i = 0; i < IDS; i++)
        if (state[i] == OBJ_FREE)
          hand_out.push_back(i);
      for (int i = aliases.size() - 1; i >= 0; i--)
        if (aliases[i].folded)
          aliases.delete(i);

      // folds of merges two boundaries old, ascending
      for (int id = 0; id < IDS; id++)
        foreach (aliases[i])
          if (aliases[i].child == id && aliases[i].age >= 1)
            order.push_back(i);
      foreach (aliases[i])
        if (aliases[i].age < 1)
          aliases[i].age++;
      foreach (order[j]) begin
        add_record(aliases[order[j]].root, rec[aliases[order[j]].child]);
        state[aliases[order[j]].child] = OBJ_FREE;
        folded.push_back(aliases[order[j]].child);
        aliases[order[j]].folded = 1;
        if (tracing)
          log($sformatf("fold %0d into %0d", aliases[order[j]].child, aliases[order[j]].root));
      end

      // closes, ascending
      for (int id = 0; id < IDS; id++)
        if (state[id] == OBJ_OPEN && !joined[id]) begin
          state[id] = OBJ_FREE;
          closed.push_back(id);
          classify(id);
        end

      // then the numbers folded here, then those closed here, in the order of issue
      hand_out = {hand_out, folded, closed};

      prev_words = cur_words;
      cur_words.delete();
      for (int i = 0; i < IDS; i++)
        joined[i] = 0;
    endfunction

    function void classify(int id);
      int lv [4];
      int q;
      int d;
      int address;
      int slot;
      longint intensity;
      longint size;
      bit [31:0] word;
      bit [63:0] record;

      for (int c = 0; c < 4; c++)
        lv[c] = log_value(rec[id].sum[c]);
      address = 0;
      slot = 0;
      for (int c = 0; c < 4; c++) begin
        if (c == int'(active.refch))
          continue;
        d = lv[c] - lv[active.refch];
        q = (d >>> 3) + 4;
        if (q < 0)
          q = 0;
        if (q > 7)
          q = 7;
        address |= q << (3 * slot);
        slot++;
      end
      if (!table_known[address])
        unknown_table.push_back(address);
      word = table_word[address];
      if (late_after > 0) begin
        late_after--;
        if (late_after == 0)
          land_write();
      end

      // a word with DISCARD gives no record
      if (word[27]) begin
        discarded = 1;
        discard_total++;
        if (tracing)
          log($sformatf("discard %0d table %0d", id, address));
        return;
      end
      intensity = 0;
      for (int c = 0; c < 4; c++)
        intensity += rec[id].sum[c];
      size = (intensity * longint'(word[15:0])) >> 16;
      if (size > 65535)
        size = 65535;
      record[63:56] = (rec[id].runs > 255) ? 8'd255 : rec[id].runs[7:0];
      record[55:44] = rec[id].peak[11:0];
      record[43:28] = size[15:0];
      record[27:24] = word[31:28];
      record[23:12] = rec[id].stop[11:0];
      record[11:0]  = rec[id].start[11:0];
      dfct_q.push_back(record);
      dfct_track.push_back(id);
      dfct_total++;
      if (tracing)
        log($sformatf("close %0d runs %0d sums %0d %0d %0d %0d table %0d", id, rec[id].runs,
                                  rec[id].sum[0], rec[id].sum[1], rec[id].sum[2], rec[id].sum[3], address));
    endfunction

    // the estimate and deviation that the next set in this bin is judged against
    function int estimate(int c, bit [8:0] bin);
      if (visit_open && bin == visit_bin)
        return est[c];
      return int'(profile[c][bin][31:16]);
    endfunction

    function int deviation(int c, bit [8:0] bin);
      if (visit_open && bin == visit_bin)
        return mad[c];
      return int'(profile[c][bin][15:0]);
    endfunction

    // open roots and children, for scenario checks
    function int numbers_in_use();
      int n;
      n = 0;
      for (int i = 0; i < IDS; i++)
        if (state[i] != OBJ_FREE)
          n++;
      return n;
    endfunction

  endclass

endpackage
