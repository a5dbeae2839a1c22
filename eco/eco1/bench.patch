--- a/model/hds_model.sv
+++ b/model/hds_model.sv
@@ -7,6 +7,7 @@
     logic [3:0]      mask;
     logic [1:0]      refch;
     logic [3:0][7:0] k;
+    logic [3:0][15:0] minres;
   } hds_cfg_t;
 
   localparam hds_cfg_t CFG_RESET = '{
@@ -15,7 +16,8 @@
     shift:  4'd6,
     mask:   4'hf,
     refch:  2'd0,
-    k:      {4{8'h40}}
+    k:      {4{8'h40}},
+    minres: {4{16'h0}}
   };
 
   // status counter order, as in the register map
@@ -420,7 +422,7 @@
         res = x[c] - e;
         pres[c] = (res > 0) ? res : 0;
         dev = (res < 0) ? -res : res;
-        flag[c] = !learning && res > 0 && 16 * res > int'(active.k[c]) * m;
+        flag[c] = !learning && res > 0 && 16 * res > int'(active.k[c]) * m && res > int'(active.minres[c]);
         est[c] = e + ((x[c] + r - e) >>> s);
         if (!first)
           mad[c] = m + ((dev_prev[c] + r - m) >>> s);
@@ -664,6 +666,19 @@
                                   rec[id].sum[0], rec[id].sum[1], rec[id].sum[2], rec[id].sum[3], address));
     endfunction
 
+    // the estimate and deviation that the next set in this bin is judged against
+    function int estimate(int c, bit [8:0] bin);
+      if (visit_open && bin == visit_bin)
+        return est[c];
+      return int'(profile[c][bin][31:16]);
+    endfunction
+
+    function int deviation(int c, bit [8:0] bin);
+      if (visit_open && bin == visit_bin)
+        return mad[c];
+      return int'(profile[c][bin][15:0]);
+    endfunction
+
     // open roots and children, for scenario checks
     function int numbers_in_use();
       int n;
--- a/tb/hds_tb.sv
+++ b/tb/hds_tb.sv
@@ -10,6 +10,7 @@
   localparam int A_REFCH  = 'h00c;
   localparam int A_K0     = 'h010;
   localparam int A_INFO   = 'h020;
+  localparam int A_MINRES0 = 'h030;
   localparam int A_STATUS = 'h100;
   localparam int A_SETS   = 'h104;
   localparam int A_OVF    = 'h108;
@@ -159,6 +160,7 @@
   bit [63:0] haze_stall_data = '0;
   longint last_output_cycle = 0;
   longint dfct_seen = 0;
+  longint dfct_single = 0;
   longint haze_seen = 0;
   int core_reset_edges = 0;
   longint core_release_cycle = 0;
@@ -183,6 +185,13 @@
   int threshold [4] = '{'h40, 'h40, 'h40, 'h40};
   bit exact_size = 1'b0;
 
+  // quiet surface: upticks of 1 to 3 counts, on each channel in 3 of blip_odds sets, and rough bins
+  // that swing by rough from set to set
+  int blip_odds = 120;
+  int rough = 100;
+  int rough_first = 48;
+  int rough_bins = 8;
+
   typedef struct {
     bit strobe;
     bit [15:0] angle;
@@ -386,6 +395,8 @@
           note($sformatf("%0d of %0d candidates fit, %s", alive.size(), models.size(), first));
         models = alive;
       end
+      if (defect && data[63:56] == 1 && data[23:12] == data[11:0])
+        dfct_single++;
       if (defect)
         dfct_seen++;
       else
@@ -430,6 +441,7 @@
     function automatic void background(bit [15:0] angle, output int x [4]);
       int bin;
       int size;
+      int draw;
       bin = angle[15:7];
       for (int c = 0; c < 4; c++) begin
         case (bg_mode)
@@ -444,6 +456,13 @@
         end
         if (bin == noisy_bin && c == 0)
           x[c] += (rand32() % 2 == 0) ? 6 : -6;
+        if (bg_mode == 3) begin
+          if (bin >= rough_first && bin < rough_first + rough_bins)
+            x[c] += (driven % 2 == 0) ? -rough : rough;
+          draw = urand(blip_odds);
+          if (draw < 3)
+            x[c] += draw + 1;
+        end
       end
     endfunction
 
@@ -603,7 +622,11 @@
         A_SHIFT: host.shift = data[3:0];
         A_MASK: host.mask = data[3:0];
         A_REFCH: host.refch = data[1:0];
-        default: host.k[(addr - A_K0) / 4] = data[7:0];
+        default:
+          if (addr >= A_MINRES0)
+            host.minres[(addr - A_MINRES0) / 4] = data[15:0];
+          else
+            host.k[(addr - A_K0) / 4] = data[7:0];
       endcase
       send_config();
     endtask
@@ -2584,6 +2607,597 @@
       end
     endtask
 
+    // minimum residual (release 1.1)
+
+    function automatic bit judged(int res, int k, int minres, int m);
+      return res > 0 && 16 * res > k * m && res > minres;
+    endfunction
+
+    // the model's verdict on a residual in a bin under a pair of K and MINRES
+    function automatic bit verdict(int c, int bin, int res, int k, int minres);
+      return judged(res, k, minres, models[0].deviation(c, bin[8:0]));
+    endfunction
+
+    function automatic void probe(ref int res [int], input int index, input int channel, input int value);
+      res[4 * index + channel] = value;
+    endfunction
+
+    // a set with exact residuals on the probed channels (res keyed by 4 * index + channel); where want
+    // holds the index, the model must flag the set as it says
+    task automatic probe_set(bit strobe, int angle, int index, int res [int], int want [int]);
+      int x [4];
+      longint flagged;
+      background(angle[15:0], x);
+      for (int c = 0; c < 4; c++) begin
+        if (res.exists(4 * index + c))
+          x[c] = models[0].estimate(c, angle[15:7]) + res[4 * index + c];
+        if (x[c] > 65535)
+          x[c] = 65535;
+        if (x[c] < 0)
+          x[c] = 0;
+      end
+      flagged = models[0].flagged_sets;
+      drive(strobe, angle[15:0], x);
+      if (want.exists(index) && (models[0].flagged_sets != flagged) != (want[index] != 0))
+        fail($sformatf("bench: set %0d of the track is %0sflagged by the model", index,
+                       (want[index] != 0) ? "not " : ""));
+    endtask
+
+    // one position a set and eight sets a bin, over the quiet bins 40 to 47 and 56 to 63 and the rough
+    // bins between them
+    task automatic quiet_track(int res [int], int want [int], int first_bin = 40, int bin_count = 24);
+      for (int i = 0; i < bin_count * 8; i++)
+        probe_set(i == 0, first_bin * 128 + 16 * i, i, res, want);
+    endtask
+
+    task automatic plain_track(int first_bin = 40, int bin_count = 24);
+      int none [int];
+      quiet_track(none, none, first_bin, bin_count);
+    endtask
+
+    // waits until a strobe may follow the last configuration write
+    task automatic settle();
+      while (cycle + 1 - cfg_cycle < CFG_MARGIN)
+        @(core_tick);
+    endtask
+
+    // the whole table, one access right after the other
+    task automatic table_fill();
+      bit [31:0] data;
+      bit err;
+      bit done;
+      @(apb_tick);
+      for (int i = 0; i < 512; i++) begin
+        apb_access(1, A_TABLE + 4 * i, table_image[i], data, err, 1, done);
+        if (err || !done)
+          fail($sformatf("the write of table entry %0d failed", i));
+        foreach (models[m])
+          models[m].table_write(i, table_image[i]);
+      end
+    endtask
+
+    task automatic minres_write(int values [4]);
+      for (int c = 0; c < 4; c++)
+        cfg_write(A_MINRES0 + 4 * c, values[c]);
+    endtask
+
+    // a track during which MINRES0 to MINRES3 are written, so that they are active from the next strobe
+    task automatic minres_change(int values [4], int bin_count = 24);
+      fork
+        plain_track(40, bin_count);
+        begin
+          idle(10);
+          minres_write(values);
+        end
+      join
+      settle();
+    endtask
+
+    task automatic minres_expect(string what);
+      for (int c = 0; c < 4; c++)
+        reg_expect(A_MINRES0 + 4 * c, host.minres[c], what);
+    endtask
+
+    // an edge of MINRESn on each channel: the residual MINRESn on the last set of one bin, MINRESn + 1
+    // on the last set of the next, from bin first_bin on
+    function automatic void minres_edges(ref int res [int], ref int want [int], input int values [4],
+                                         input int first_bin);
+      for (int c = 0; c < 4; c++) begin
+        int index;
+        index = 8 * (first_bin - 40 + 2 * c) + 7;
+        probe(res, index, c, values[c]);
+        want[index] = 0;
+        probe(res, index + 8, c, values[c] + 1);
+        want[index + 8] = 1;
+      end
+    endfunction
+
+    task automatic test_minres();
+      longint floor_sets;
+      minres_quiet();
+      minres_switch();
+      minres_loss(floor_sets);
+      minres_top(floor_sets);
+      minres_regs();
+    endtask
+
+    // the problem of release 1.0 and its cure
+    task automatic minres_quiet();
+      int res [int];
+      int want [int];
+      int values [4];
+      longint single;
+      longint made;
+
+      bg_mode = 3;
+      reset_all();
+      read_info();
+      wait_sweep();
+      table_fill();
+      cfg_write(A_CTRL, 1);
+      idle(CFG_MARGIN);
+      learning_track(40, 24);
+
+      // MINRES at 0: the deviation of a quiet bin decays to 0 and every uptick flags, mostly as a
+      // defect of one set
+      note("quiet surface at MINRES 0");
+      part_begin();
+      single = dfct_single;
+      repeat (4)
+        plain_track();
+      values = '{20, 28, 36, 44};
+      minres_change(values);
+      plain_track();
+      plain_track();
+      idle(100);
+      drain();
+      made = models[0].dfct_total - part_records;
+      note($sformatf("quiet surface at MINRES 0: %0d defect records, %0d of one set", made, dfct_single - single));
+      if (made < 30 || dfct_single - single < made / 2)
+        fail($sformatf("bench: the quiet surface gives %0d defect records at MINRES 0, %0d of one set", made,
+                       dfct_single - single));
+      check_status("quiet surface at MINRES 0");
+
+      // MINRES above the noise: no uptick flags, and defects above MINRES and the K rule still do
+      note("defects above MINRES on a quiet surface");
+      part_begin();
+      minres_edges(res, want, values, 40);
+      for (int c = 0; c < 4; c++)
+        probe(res, 8 * 16 + 7, c, 300);
+      want[8 * 16 + 7] = 1;
+      // a residual that passes MINRES on channel 0 and fails it on channel 1, and likewise 2 and 3
+      probe(res, 8 * 17 + 7, 0, 25);
+      want[8 * 17 + 7] = 1;
+      probe(res, 8 * 18 + 7, 1, 25);
+      want[8 * 18 + 7] = 0;
+      probe(res, 8 * 19 + 7, 2, 40);
+      want[8 * 19 + 7] = 1;
+      probe(res, 8 * 20 + 7, 3, 40);
+      want[8 * 20 + 7] = 0;
+      // rough bins: above MINRES but within four deviations, then above both
+      probe(res, 8 * 9 + 7, 0, 300);
+      want[8 * 9 + 7] = 0;
+      probe(res, 8 * 11 + 7, 0, 600);
+      want[8 * 11 + 7] = 1;
+      quiet_track(res, want);
+      plain_track();
+      plain_track();
+      part_end("defects above MINRES on a quiet surface", 8);
+      idle(100);
+      drain();
+      check_status("MINRES above the noise");
+      minres_expect("MINRES above the noise");
+    endtask
+
+    // DR-13: K and MINRES switch together, at a strobe set
+    task automatic minres_switch();
+      int res [int];
+      int want [int];
+      int none [int];
+      int values [4];
+      int seen [string];
+      bit [31:0] data;
+      bit err;
+      bit done;
+
+      note("K0 and MINRES0 written back to back");
+      values = '{'h00ff, 16, 16, 16};
+      minres_change(values);
+      plain_track();
+
+      // K0 and MINRES0 written back to back, MINRES0 from 0x00ff to 0x0100, against a strobe at spread
+      // offsets; the probe track has residuals of 255, 256 and 257 in quiet bins and one of 300 in a
+      // rough bin between two and four deviations, so that it tells the old word, the word with the new
+      // K0 alone and the new word apart, and fits no mixed word
+      probe(res, 8 * 1 + 7, 0, 255);
+      probe(res, 8 * 2 + 7, 0, 256);
+      probe(res, 8 * 3 + 7, 0, 257);
+      probe(res, 8 * 9 + 7, 0, 300);
+      for (int offset = 0; offset <= 40; offset += 5) begin
+        hds_cfg_t k_word;
+        hds_cfg_t new_word;
+        hds_model next [$];
+        longint write_cycle;
+        string names;
+
+        k_word = host;
+        k_word.k[0] = 'h20;
+        new_word = k_word;
+        new_word.minres[0] = 'h0100;
+        foreach (models[i]) begin
+          hds_model copy;
+          copy = models[i].clone("k0 alone");
+          copy.config_received(k_word);
+          next.push_back(copy);
+          copy = models[i].clone("new word");
+          copy.config_received(new_word);
+          next.push_back(copy);
+          models[i].name = "old word";
+        end
+        foreach (next[i])
+          models.push_back(next[i]);
+        cfg_guard = 0;
+        fork
+          begin
+            reg_write(A_K0, 'h20);
+            apb_access(1, A_MINRES0, 'h0100, data, err, 1, done);
+            write_cycle = cycle;
+          end
+          begin
+            idle(offset);
+            for (int i = 0; i < 192; i++) begin
+              if (i == 8 * 9 + 7 && (!verdict(0, 49, 300, 'h20, 'h00ff) || verdict(0, 49, 300, 'h40, 'h00ff)))
+                fail($sformatf("bench: the rough probe does not tell K0 0x20 from 0x40 (deviation %0d)",
+                               models[0].deviation(0, 49)));
+              probe_set(i == 0, 40 * 128 + 16 * i, i, res, none);
+            end
+          end
+        join
+        host = new_word;
+        foreach (models[i])
+          models[i].config_received(new_word);
+        cfg_cycle = write_cycle;
+        cfg_guard = 1;
+
+        // old pair back for the next offset; the probe's defects close at the short track's strobe
+        fork
+          plain_track();
+          begin
+            idle(10);
+            cfg_write(A_K0, 'h40);
+            cfg_write(A_MINRES0, 'h00ff);
+          end
+        join
+        plain_track(40, 1);
+        idle(20);
+        drain(100);
+        foreach (models[i]) begin
+          names = {names, " ", models[i].name};
+          seen[models[i].name] = 1;
+        end
+        note($sformatf("offset %0d: the outputs fit%s", offset, names));
+        models = '{models[0]};
+        models[0].name = "model";
+      end
+      note($sformatf("back-to-back writes: %0d of the three words were seen", seen.num()));
+      check_status("after the back-to-back writes");
+
+      // MINRES0 up from 100 to 300 at a strobe: a residual of 200 flags on the set before the strobe set
+      // and not on the strobe set or after it
+      note("MINRES0 changed at a strobe set");
+      values = '{100, 16, 16, 16};
+      minres_change(values);
+      plain_track();
+      part_begin();
+      res.delete();
+      want.delete();
+      probe(res, 191, 0, 200);
+      want[191] = 1;
+      values = '{300, 16, 16, 16};
+      fork
+        quiet_track(res, want);
+        begin
+          idle(10);
+          minres_write(values);
+        end
+      join
+      res.delete();
+      want.delete();
+      probe(res, 0, 0, 200);
+      want[0] = 0;
+      probe(res, 1, 0, 200);
+      want[1] = 0;
+      probe(res, 7, 0, 350);
+      want[7] = 1;
+      quiet_track(res, want);
+
+      // and down from 300 to 100: no flag on the set before, a flag on the strobe set
+      res.delete();
+      want.delete();
+      probe(res, 191, 0, 200);
+      want[191] = 0;
+      values = '{100, 16, 16, 16};
+      fork
+        quiet_track(res, want);
+        begin
+          idle(10);
+          minres_write(values);
+        end
+      join
+      res.delete();
+      want.delete();
+      probe(res, 0, 0, 200);
+      want[0] = 1;
+      probe(res, 1, 0, 200);
+      want[1] = 1;
+      quiet_track(res, want);
+      plain_track();
+      plain_track();
+      part_end("MINRES0 changed at a strobe set", 3);
+
+      // K and MINRES of channels 0 and 1 change together at a strobe, in the rough bins 48 to 55: channel
+      // 0 goes from a low K and a high MINRES to a high K and a low MINRES, channel 1 the other way; a
+      // residual of 300 on both channels flags on neither the set before the strobe set nor the strobe
+      // set, but would under either pair with its K or its MINRES switched one set early or late
+      note("K and MINRES changed together at a strobe set");
+      cfg_write(A_K0, 'h10);
+      cfg_write(A_MINRES0, 500);
+      cfg_write(A_K0 + 4, 'h80);
+      cfg_write(A_MINRES0 + 4, 50);
+      idle(CFG_MARGIN);
+      plain_track(48, 8);
+      plain_track(48, 8);
+      part_begin();
+      res.delete();
+      want.delete();
+      probe(res, 8 * 5 + 7, 0, 600);
+      want[8 * 5 + 7] = 1;
+      probe(res, 8 * 6 + 7, 1, 1200);
+      want[8 * 6 + 7] = 1;
+      probe(res, 63, 0, 300);
+      probe(res, 63, 1, 300);
+      want[63] = 0;
+      fork
+        for (int i = 0; i < 64; i++) begin
+          if (i == 63 && (verdict(0, 55, 300, 'h10, 500) || !verdict(0, 55, 300, 'h10, 50)
+                          || verdict(1, 55, 300, 'h80, 50) || !verdict(1, 55, 300, 'h10, 50)))
+            fail($sformatf("bench: the probe before the strobe set does not tell the pairs apart (deviations %0d %0d)",
+                           models[0].deviation(0, 55), models[0].deviation(1, 55)));
+          probe_set(i == 0, 48 * 128 + 16 * i, i, res, want);
+        end
+        begin
+          idle(10);
+          cfg_write(A_K0, 'h80);
+          cfg_write(A_MINRES0, 50);
+          cfg_write(A_K0 + 4, 'h10);
+          cfg_write(A_MINRES0 + 4, 500);
+        end
+      join
+      settle();
+      if (verdict(0, 48, 300, 'h80, 50) || !verdict(0, 48, 300, 'h10, 50) || verdict(1, 48, 300, 'h10, 500)
+          || !verdict(1, 48, 300, 'h10, 50))
+        fail($sformatf("bench: the probe on the strobe set does not tell the pairs apart (deviations %0d %0d)",
+                       models[0].deviation(0, 48), models[0].deviation(1, 48)));
+      res.delete();
+      want.delete();
+      probe(res, 0, 0, 300);
+      probe(res, 0, 1, 300);
+      want[0] = 0;
+      probe(res, 8 * 1 + 7, 0, 1200);
+      want[8 * 1 + 7] = 1;
+      probe(res, 8 * 2 + 7, 1, 600);
+      want[8 * 2 + 7] = 1;
+      quiet_track(res, want, 48, 8);
+      plain_track(48, 8);
+      plain_track(48, 8);
+      part_end("K and MINRES changed together at a strobe set", 4);
+      cfg_write(A_K0, 'h40);
+      cfg_write(A_K0 + 4, 'h40);
+      idle(100);
+      drain();
+      check_status("after the changes at a strobe set");
+    endtask
+
+    // edges of MINRES values that set every bit of each channel, among them 0x7fff against 0x8000; bins
+    // 40 to 47 and 56 to 63 stay disturbed until the next sweep
+    task automatic minres_top(longint floor_sets);
+      int res [int];
+      int want [int];
+      int values [4];
+
+      note("MINRES at the top of its range");
+      for (int pass = 0; pass < 2; pass++) begin
+        if (pass == 0)
+          values = '{'haaaa, 'h7fff, 'hf0f0, 'h0f0f};
+        else
+          values = '{'h5555, 'haaaa, 'h0f0f, 'hf0f0};
+        minres_change(values);
+        plain_track();
+        plain_track();
+        part_begin();
+        res.delete();
+        want.delete();
+        minres_edges(res, want, values, (pass == 0) ? 56 : 40);
+        quiet_track(res, want);
+        plain_track();
+        plain_track();
+        part_end("MINRES at the top of its range", 4);
+        minres_expect("MINRES at the top of its range");
+      end
+      idle(100);
+      drain();
+      check_status("MINRES at the top of its range", floor_sets);
+    endtask
+
+    // MINRES back to 0 and the defect stream held while the defects of two quiet tracks close: the
+    // FIFO keeps the first 8 and the rest are lost
+    task automatic minres_loss(output longint floor_sets);
+      int values [4];
+      longint made;
+
+      note("defect stream held at MINRES 0");
+
+      // upticks in about one set of four
+      blip_odds = 40;
+      values = '{0, 0, 0, 0};
+      minres_change(values);
+      plain_track();
+      plain_track();
+      idle(100);
+      drain();
+      dfct_ready_mode = 1;
+      floor_sets = models[0].taken;
+      made = models[0].dfct_total;
+      plain_track();
+      plain_track();
+      made = models[0].dfct_total - made;
+      keep_first(1, 8);
+      idle(600);
+      dfct_ready_mode = 0;
+      plain_track();
+      plain_track();
+      idle(100);
+      drain();
+      blip_odds = 120;
+      note($sformatf("defect stream held at MINRES 0: %0d records made, %0d lost", made, models[0].ovf[OVF_DFCT]));
+      if (models[0].ovf[OVF_DFCT] < 8)
+        fail("bench: the quiet surface lost too few defect records");
+      check_status("quiet surface with the defect stream held", floor_sets);
+    endtask
+
+    // DR-15: the registers, their neighbours and both resets
+    task automatic minres_regs();
+      int res [int];
+      int want [int];
+      int values [4];
+      int neighbours [$];
+      bit [31:0] data;
+      bit err;
+      bit done;
+
+      // the table keeps its contents through both resets, so it is not loaded again
+      bg_mode = 3;
+      reset_all();
+      for (int i = 0; i < 512; i++)
+        models[0].table_write(i, table_image[i]);
+      read_info();
+
+      // reset values, fields and the empty addresses around the registers
+      note("MINRES registers and the empty addresses around them");
+      neighbours = '{'h024, 'h028, 'h02c, 'h040, 'h044, 'h070, 'h0b0, 'h130, 'h430};
+      for (int c = 0; c < 4; c++)
+        reg_expect(A_MINRES0 + 4 * c, 0, "MINRES reset value");
+      foreach (neighbours[i])
+        reg_expect(neighbours[i], 0, "unmapped address");
+      for (int c = 0; c < 4; c++) begin
+        cfg_write(A_MINRES0 + 4 * c, 'hffff_ffff);
+        reg_expect(A_MINRES0 + 4 * c, 'hffff, "MINRES keeps its field");
+        cfg_write(A_MINRES0 + 4 * c, 'haaaa_5555);
+        reg_expect(A_MINRES0 + 4 * c, 'h5555, "MINRES keeps its field");
+        cfg_write(A_MINRES0 + 4 * c, 'h5555_aaaa);
+        reg_expect(A_MINRES0 + 4 * c, 'haaaa, "MINRES keeps its field");
+        reg_expect(A_MINRES0 + 4 * c + 1 + c % 3, 'haaaa, "MINRES with address bits 1:0 set");
+      end
+      values = '{'h1357, 'h2468, 'h9bdf, 'hace0};
+      minres_write(values);
+      cfg_write(A_K0 + 4, 'h3d);
+      check_config("configuration with MINRES written");
+      minres_expect("MINRES each with a value of its own");
+      foreach (neighbours[i]) begin
+        reg_write(neighbours[i], 'hffff_ffff);
+        reg_expect(neighbours[i], 0, "unmapped address after a write");
+      end
+      check_config("configuration after writes to the empty addresses");
+      minres_expect("MINRES after writes to the empty addresses");
+      reg_expect(A_INFO, window, "INFO after writes to the empty addresses");
+
+      // processing on bins 40 to 47 with MINRES above the noise
+      wait_sweep(0);
+      cfg_write(A_K0 + 4, 'h40);
+      values = '{20, 28, 36, 44};
+      minres_write(values);
+      cfg_write(A_CTRL, 1);
+      idle(CFG_MARGIN);
+      learning_track(40, 8);
+      plain_track(40, 8);
+      part_begin();
+      minres_edges(res, want, values, 40);
+      quiet_track(res, want, 40, 8);
+      plain_track(40, 8);
+      plain_track(40, 8);
+      part_end("MINRES edges before the resets", 4);
+
+      // an APB reset clears the registers, a read in the first cycle after it returns 0, and the reset
+      // word stops processing at the next strobe; with ENABLE set again the core runs MINRES at 0
+      note("APB reset");
+      apb_reset_hold(20);
+      apb_reset_release_read(A_MINRES0 + 8, data);
+      if (data != 0)
+        fail($sformatf("MINRES2 reads 0x%08x in the first access after an APB reset", data));
+      minres_expect("MINRES after an APB reset");
+      idle(CFG_MARGIN);
+      plain_track(40, 8);
+      plain_track(40, 8);
+      restore_config(6);
+      idle(CFG_MARGIN);
+      res.delete();
+      want.delete();
+      for (int c = 0; c < 4; c++) begin
+        probe(res, 16 * c + 7, c, 5);
+        want[16 * c + 7] = 1;
+      end
+      quiet_track(res, want, 40, 8);
+      plain_track(40, 8);
+      plain_track(40, 8);
+      idle(100);
+      drain();
+      check_status("after the APB reset");
+
+      // a core reset keeps the registers, and the core runs them after its sweep; the second round writes
+      // MINRES1 during the reset
+      values = '{24, 32, 40, 48};
+      minres_change(values, 8);
+      for (int round = 0; round < 2; round++) begin
+        note($sformatf("core reset %0d", round));
+        plain_track(40, 8);
+        idle(100);
+        drain();
+        core_reset_assert();
+        idle(4);
+        if (round == 1) begin
+          values[1] = 60;
+          cfg_write(A_MINRES0 + 4, values[1]);
+        end
+        minres_expect("MINRES during a core reset");
+        @(posedge clk_apb);
+        #(0.3 + release_delay(apb_period / 4.0 - 0.6));
+        core_reset_release();
+        @(apb_tick);
+        apb_access(0, A_MINRES0 + 4 * (3 - round), 0, data, err, 1, done);
+        if (err || !done || data != values[3 - round])
+          fail($sformatf("MINRES%0d reads 0x%08x with PSLVERR %0d just after a core reset", 3 - round, data, err));
+        repeat (10)
+          @(apb_tick);
+        wait_sweep();
+        check_status($sformatf("after the sweep of core reset %0d", round));
+        minres_expect("MINRES after a core reset");
+        idle(CFG_MARGIN);
+        learning_track(40, 8);
+        plain_track(40, 8);
+        part_begin();
+        res.delete();
+        want.delete();
+        minres_edges(res, want, values, 40);
+        quiet_track(res, want, 40, 8);
+        plain_track(40, 8);
+        plain_track(40, 8);
+        part_end($sformatf("MINRES edges after core reset %0d", round), 4);
+      end
+      idle(100);
+      drain();
+      check_status("end of the MINRES run");
+    endtask
+
   endclass
 
   hds_bench bench = new;
@@ -2647,6 +3261,7 @@
       "apb_reset": bench.test_apb_reset();
       "core_reset": bench.test_core_reset();
       "table": bench.test_table();
+      "minres": bench.test_minres();
       default: bench.fail($sformatf("unknown test %s", test));
     endcase
     bench.idle(50);
