diff -ru a/model/hds_model.sv b/model/hds_model.sv
--- a/model/hds_model.sv
+++ b/model/hds_model.sv
@@ -107,6 +107,7 @@
     bit loss;
     longint loss_sets;
     int ovf [7];
+    bit discarded;
 
     // trackers
     bit [31:0] profile [4][512];
@@ -148,12 +149,18 @@
     bit table_known [512];
     int unknown_table [$];
 
+    // a table write that lands after this many more records, or none at -1
+    int late_index;
+    bit [31:0] late_word;
+    int late_after;
+
     // expected outputs
     bit [63:0] dfct_q [$];
     bit [63:0] haze_q [$];
     int dfct_track [$];
     longint dfct_total;
     longint haze_total;
+    longint discard_total;
 
     // trace of runs and boundaries, for scenario checks
     string trace [$];
@@ -170,6 +177,8 @@
       end
       dfct_total = 0;
       haze_total = 0;
+      discard_total = 0;
+      late_after = -1;
       boundaries = 0;
       flagged_sets = 0;
       received_new = 0;
@@ -224,6 +233,19 @@
       table_known[index] = 1;
     endfunction
 
+    function void table_write_after(int index, bit [31:0] word, int records);
+      late_index = index;
+      late_word = word;
+      late_after = records;
+      if (records == 0)
+        land_write();
+    endfunction
+
+    function void land_write();
+      table_write(late_index, late_word);
+      late_after = -1;
+    endfunction
+
     function void start_sweep();
       sweeping = 1;
       learn_next = 1;
@@ -231,6 +253,7 @@
       taken = 0;
       loss = 0;
       loss_sets = 0;
+      discarded = 0;
       foreach (ovf[i])
         ovf[i] = 0;
       for (int c = 0; c < 4; c++) begin
@@ -646,6 +669,20 @@
       if (!table_known[address])
         unknown_table.push_back(address);
       word = table_word[address];
+      if (late_after > 0) begin
+        late_after--;
+        if (late_after == 0)
+          land_write();
+      end
+
+      // a word with DISCARD gives no record
+      if (word[27]) begin
+        discarded = 1;
+        discard_total++;
+        if (tracing)
+          log($sformatf("discard %0d table %0d", id, address));
+        return;
+      end
       intensity = 0;
       for (int c = 0; c < 4; c++)
         intensity += rec[id].sum[c];
diff -ru a/tb/hds_tb.sv b/tb/hds_tb.sv
--- a/tb/hds_tb.sv
+++ b/tb/hds_tb.sv
@@ -684,8 +684,8 @@
             why = {why, $sformatf(" counter 0x%03x is %0d, expected %0d;", A_OVF + 4 * i, ovf[i], models[m].ovf[i])};
         end
         loss = flags != 0;
-        want_status = {21'b0, flags, loss, models[m].processing, models[m].processing && models[m].learning,
-                       !models[m].sweeping};
+        want_status = {20'b0, models[m].discarded, flags, loss, models[m].processing,
+                       models[m].processing && models[m].learning, !models[m].sweeping};
         if (status != want_status)
           why = {why, $sformatf(" STATUS is 0x%03x, expected 0x%03x;", status, want_status)};
         if (!loss) begin
@@ -3198,6 +3198,352 @@
       check_status("end of the MINRES run");
     endtask
 
+    // discard marking (release 1.3)
+
+    // a single set of 800 counts on each channel reaches entry 292, and 2264 counts on channel 1, 2 or 3
+    // move that channel to ratio code 5 (entries 293, 300 and 356); the words of the kept kinds 0 and 3
+    // set every unused bit but 27, so that a neighbour of DISCARD read in its place shows
+    localparam bit [31:0] DISCARD = 32'h0800_0000;
+    int discard_entry [4] = '{292, 293, 300, 356};
+    bit [31:0] discard_word [4] = '{32'h37ff_ffff, 32'h5800_8000, 32'h6fff_1234, 32'h97ff_c000};
+    int discard_base = 'h3000;
+    int write_delays [2] = '{20, 40};
+
+    // the clearing strobe comes this many cycles after the closing one, when the sweep starts among the
+    // last closes
+    localparam int SWEEP_CLOSES = 72;
+    localparam int SWEEP_TAIL = 3;
+    localparam int SWEEP_FIRST = -3;
+    localparam int SWEEP_LAST = 0;
+    localparam int DISCARD_LEAD = 2;
+    int sweep_at = 87;
+
+    // one object of a single set per kind, in ascending positions
+    task automatic discard_track(int kinds [$]);
+      present(1, discard_base, 0);
+      foreach (kinds[i]) begin
+        int amp [4];
+        amp = '{800, 800, 800, 800};
+        if (kinds[i] > 0)
+          amp[kinds[i]] = 2264;
+        present_each(0, discard_base + 16 * (8 + 6 * i) + 8, amp[0], amp[1], amp[2], amp[3]);
+        present(0, discard_base + 16 * (10 + 6 * i) + 8, 0);
+      end
+    endtask
+
+    // the objects of a track close at the second strobe after it
+    task automatic closing_track();
+      clean_tracks(discard_base, 1, 4);
+    endtask
+
+    function automatic int discards(int kinds [$]);
+      int n;
+      n = 0;
+      foreach (kinds[i])
+        if (kinds[i] == 1 || kinds[i] == 2)
+          n++;
+      return n;
+    endfunction
+
+    function automatic bit [31:0] status_word(hds_model m);
+      bit [6:0] flags;
+      for (int i = 0; i < 7; i++)
+        flags[i] = m.ovf[i] > 0;
+      return {20'b0, m.discarded, flags, flags != 0, m.processing, m.processing && m.learning, !m.sweeping};
+    endfunction
+
+    task automatic status_expect(string where);
+      bit [31:0] status;
+      reg_read(A_STATUS, status);
+      if (status != status_word(models[0]))
+        fail($sformatf("status at %s: STATUS is 0x%03x, expected 0x%03x", where, status, status_word(models[0])));
+    endtask
+
+    // while records close, DISCARDED may still be low where the model, which classifies at the strobe,
+    // already has it
+    task automatic status_during(string where);
+      bit [31:0] status;
+      bit [31:0] want;
+      reg_read(A_STATUS, status);
+      want = status_word(models[0]);
+      if (status[10:0] != want[10:0] || (status[11] && !want[11]))
+        fail($sformatf("status at %s: STATUS is 0x%03x, expected 0x%03x%s", where, status, want,
+                       want[11] ? " or that without DISCARDED" : ""));
+    endtask
+
+    task automatic discard_part(string name, int kinds [$], longint earlier);
+      part_end(name, kinds.size() - discards(kinds));
+      if (models[0].discard_total - earlier != discards(kinds))
+        fail($sformatf("bench: %s discards %0d objects, the scenario is built for %0d", name,
+                       models[0].discard_total - earlier, discards(kinds)));
+    endtask
+
+    // the closes of one boundary read the table in consecutive cycles, so a table write that meets
+    // them lands before the first or after the last
+    function automatic void write_candidates(int index, bit [31:0] word, int records);
+      hds_model next [$];
+      int lands [2];
+      lands = '{0, records};
+      foreach (models[i])
+        foreach (lands[k]) begin
+          hds_model copy;
+          copy = models[i].clone($sformatf("%s/after%0d", models[i].name, lands[k]));
+          copy.table_write_after(index, word, lands[k]);
+          next.push_back(copy);
+        end
+      models = next;
+    endfunction
+
+    task automatic test_discard();
+      int kinds [$];
+      longint earlier;
+      bit [31:0] data;
+      bit err;
+      bit done;
+
+      // the whole run table first, since this level has no room for it as a run of its own
+      test_table();
+
+      bg_mode = 0;
+      reset_all();
+      read_info();
+      wait_sweep();
+      cfg_write(A_SHIFT, 15);
+      for (int k = 0; k < 4; k++)
+        table_load(discard_entry[k], discard_word[k]);
+      for (int k = 0; k < 4; k++)
+        reg_expect(A_TABLE + 4 * discard_entry[k], discard_word[k], "table word read back");
+      cfg_write(A_CTRL, 1);
+      idle(CFG_MARGIN);
+      learning_track(0, 0);
+      check_status("before the first discard");
+
+      // discards among kept records at one boundary, with status reads before, during and after
+      kinds = '{0, 1, 0, 0, 2, 1, 3, 1, 0, 2, 3, 0};
+      part_begin();
+      earlier = models[0].discard_total;
+      discard_track(kinds);
+      closing_track();
+      status_expect("before the discards close");
+      fork
+        closing_track();
+        begin
+          repeat (4)
+            @(core_tick);
+          status_during("while discards close");
+        end
+      join
+      idle(50);
+      drain(100);
+      discard_part("discards among kept records", kinds, earlier);
+      check_status("after discards among kept records");
+
+      // the defect stream held: eight kept records fill the FIFO, and discards before and after the
+      // eighth take no place in it and count no overflow
+      kinds = '{0, 1, 0, 1, 0, 0, 2, 0, 1, 0, 0, 0, 2, 1, 2};
+      part_begin();
+      earlier = models[0].discard_total;
+      discard_track(kinds);
+      closing_track();
+      dfct_ready_mode = 1;
+      closing_track();
+      idle(100);
+      keep_first(1, 8);
+      check_status("discards while the defect FIFO is full");
+      dfct_ready_mode = 0;
+      idle(50);
+      drain(100);
+      discard_part("discards while the defect FIFO is full", kinds, earlier);
+      check_status("after the held defect stream");
+
+      // a write that sets DISCARD in the last entry of forty closes, issued while they are read; the
+      // last close reads it just before the write lands and keeps the old word
+      foreach (write_delays[w]) begin
+        table_load(discard_entry[3], discard_word[3]);
+        kinds.delete();
+        for (int i = 0; i < 40; i++)
+          kinds.push_back(i % 2 == 0 ? 0 : 3);
+        discard_track(kinds);
+        closing_track();
+        write_candidates(discard_entry[3], discard_word[3] | DISCARD, kinds.size());
+        fork
+          closing_track();
+          begin
+            repeat (write_delays[w])
+              @(core_tick);
+            apb_access(1, A_TABLE + 4 * discard_entry[3], discard_word[3] | DISCARD, data, err, 0, done);
+            if (err || !done)
+              fail("a table write among closes did not complete");
+          end
+        join
+        idle(50);
+        drain(100);
+        if (models[0].name != $sformatf("model/after%0d", kinds.size()))
+          fail($sformatf("bench: the table write after %0d core cycles did not meet the closes", write_delays[w]));
+        models = '{models[0]};
+        models[0].name = "model";
+        check_status("after a table write among closes");
+      end
+      table_load(discard_entry[3], discard_word[3]);
+
+      // discards and drops around the start of a clear sweep
+      sweep_starts();
+
+      // a core reset while sets arrive and discards close, with a status read in the first cycle after
+      // the release
+      kinds = '{1, 0, 2};
+      discard_track(kinds);
+      closing_track();
+      closing_track();
+      idle(50);
+      drain(100);
+      status_expect("before the core reset");
+      kinds = '{0, 1, 0, 2, 3, 1, 0, 2, 0, 1, 0, 0};
+      discard_track(kinds);
+      closing_track();
+      fork
+        clean_tracks(discard_base, 1, 60);
+        begin
+          repeat (26)
+            @(core_tick);
+          core_reset_assert();
+        end
+      join
+      idle(4);
+      @(posedge clk_apb);
+      #(0.3 + release_delay(apb_period / 4.0 - 0.6));
+      core_reset_release();
+      @(apb_tick);
+      apb_access(0, A_STATUS, 0, data, err, 1, done);
+      if (!done || data != 0)
+        fail($sformatf("STATUS reads 0x%08x with PSLVERR %0d just after a core reset", data, err));
+      repeat (10)
+        @(apb_tick);
+      wait_sweep();
+      check_status("after the sweep of the core reset");
+      idle(CFG_MARGIN);
+      learning_track(0, 0);
+      kinds = '{0, 2, 0};
+      part_begin();
+      earlier = models[0].discard_total;
+      discard_track(kinds);
+      closing_track();
+      closing_track();
+      idle(50);
+      drain(100);
+      discard_part("discards after the core reset", kinds, earlier);
+      check_status("after the core reset");
+
+      // an APB reset leaves DISCARDED set
+      apb_reset_hold(20);
+      apb_reset_release_read(A_STATUS, data);
+      if (data != status_word(models[0]))
+        fail($sformatf("STATUS reads 0x%03x just after an APB reset, expected 0x%03x", data, status_word(models[0])));
+      idle(CFG_MARGIN);
+      closing_track();
+      restore_config(15);
+      idle(CFG_MARGIN);
+      learning_track(0, 0);
+      closing_track();
+      idle(50);
+      drain(100);
+      check_status("after the APB reset");
+    endtask
+
+    // two clear sweeps at each offset among the closes of a boundary on a held defect stream, with a record
+    // near the end discarded in the first and kept in the second; the discard is recorded DISCARD_LEAD
+    // cycles ahead of the kept record's drop, so DISCARDED at one offset must show whether that drop is
+    // counted after a start DISCARD_LEAD cycles later; a drop in the cycle that the sweep starts is taken
+    // as cleared, like a discard in that cycle
+    task automatic sweep_starts();
+      bit [31:0] status [SWEEP_LAST - SWEEP_FIRST + 1];
+      bit own_after [SWEEP_LAST - SWEEP_FIRST + 1];
+      int last_counted;
+
+      last_counted = SWEEP_FIRST - 1;
+      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+        int i;
+        bit [31:0] kept_status;
+        bit [31:0] lost [2];
+        i = offset - SWEEP_FIRST;
+        sweep_trial(offset, 1, status[i], lost[0]);
+        sweep_trial(offset, 0, kept_status, lost[1]);
+        own_after[i] = lost[1] > SWEEP_TAIL;
+        note($sformatf("sweep at offset %0d: %0d and %0d records lost, DISCARDED %0d", offset, lost[0], lost[1],
+                       status[i][11]));
+        if (lost[0] + own_after[i] != lost[1])
+          fail($sformatf("sweep at offset %0d: %0d records lost with the discard, %0d without it", offset, lost[0],
+                         lost[1]));
+        if (own_after[i] && last_counted != offset - 1)
+          fail($sformatf("sweep at offset %0d: the kept record's drop is counted after this start but not after an earlier one",
+                         offset));
+        if (own_after[i])
+          last_counted = offset;
+      end
+
+      if (last_counted < SWEEP_FIRST + DISCARD_LEAD || last_counted >= SWEEP_LAST) begin
+        fail($sformatf("bench: the sweep starts do not pin the discard, the kept record's drop is last counted at offset %0d",
+                       last_counted));
+        return;
+      end
+
+      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+        bit recorded;
+        recorded = status[offset - SWEEP_FIRST][11];
+        if (offset + DISCARD_LEAD <= last_counted && !recorded)
+          fail($sformatf("sweep at offset %0d: the kept record's drop is counted even after a start %0d cycles later, yet DISCARDED is low",
+                         offset, DISCARD_LEAD));
+        if (offset + DISCARD_LEAD > last_counted && recorded)
+          fail($sformatf("sweep at offset %0d: the kept record's drop is not counted after a start %0d cycles later, yet DISCARDED is high",
+                         offset, DISCARD_LEAD));
+      end
+    endtask
+
+    task automatic sweep_trial(int offset, bit discard, output bit [31:0] status, output bit [31:0] lost);
+      int kinds [$];
+      longint start;
+      for (int i = 0; i < SWEEP_CLOSES; i++)
+        kinds.push_back(i == SWEEP_CLOSES - SWEEP_TAIL - 1 ? (discard ? 1 : 3) : 0);
+      discard_track(kinds);
+      closing_track();
+      dfct_ready_mode = 1;
+      start = cycle;
+      closing_track();
+
+      // the clear must reach the core after the closing strobe, so the strobe after it comes closer than
+      // the bench's usual margin, though no closer than the 64 cycles that the interface asks
+      cfg_write(A_CTRL, 3);
+      cfg_guard = 0;
+      while (cycle < start + sweep_at + offset)
+        @(core_tick);
+      if (cycle + 1 - cfg_cycle < 64)
+        fail($sformatf("bench: the clearing strobe comes %0d cycles after the transfer", cycle + 1 - cfg_cycle));
+      present(1, discard_base, 0);
+      cfg_guard = 1;
+      core_release_cycle = cycle;
+      keep_first(1, 8);
+      wait_sweep();
+      reg_read(A_STATUS, status);
+      reg_read(A_OVF + 4 * OVF_DFCT, lost);
+
+      // the model clears at the strobe, before its records close, so it takes the counts read here; a
+      // burst without a discard must leave DISCARDED low
+      foreach (models[i]) begin
+        models[i].ovf[OVF_DFCT] = lost;
+        models[i].loss = lost != 0;
+        models[i].loss_sets = 0;
+        models[i].discarded = discard && status[11];
+      end
+      if (status != status_word(models[0]))
+        fail($sformatf("status after a sweep among closes: STATUS is 0x%03x, expected 0x%03x", status,
+                       status_word(models[0])));
+      dfct_ready_mode = 0;
+      idle(20);
+      drain(100);
+      idle(CFG_MARGIN);
+      learning_track(0, 0);
+    endtask
+
   endclass
 
   hds_bench bench = new;
@@ -3262,6 +3608,7 @@
       "core_reset": bench.test_core_reset();
       "table": bench.test_table();
       "minres": bench.test_minres();
+      "discard": bench.test_discard();
       default: bench.fail($sformatf("unknown test %s", test));
     endcase
     bench.idle(50);
