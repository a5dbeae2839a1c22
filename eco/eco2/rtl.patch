diff -ru a/rtl/hds_cdc.sv b/rtl/hds_cdc.sv
--- a/rtl/hds_cdc.sv
+++ b/rtl/hds_cdc.sv
@@ -41,7 +41,8 @@
   input  logic        ev_ids,
   input  logic        ev_store,
   input  logic        ev_dfct,
-  input  logic        ev_haze
+  input  logic        ev_haze,
+  input  logic        ev_discard
 );
 
   localparam int OVF_KINDS = 7;
@@ -88,6 +89,7 @@
   logic [31:0] sets;
   logic [OVF_KINDS-1:0] ovf_event;
   logic [OVF_KINDS-1:0] sticky;
+  logic discarded;
   logic [OVF_KINDS-1:0][15:0] ovf_count;
   logic loss;
 
@@ -344,7 +346,7 @@
   // status word selected by the access index
   always_comb begin
     case (xfer_index[3:0])
-      4'(STAT_STATUS): status_word = {21'd0, sticky, loss, stat_active, stat_learn, stat_sweep_done};
+      4'(STAT_STATUS): status_word = {20'd0, discarded, sticky, loss, stat_active, stat_learn, stat_sweep_done};
       4'(STAT_SETS): status_word = sets;
       4'(STAT_OVF_RUNFIFO): status_word = {16'd0, ovf_count[0]};
       4'(STAT_OVF_WINDOW): status_word = {16'd0, ovf_count[1]};
@@ -364,14 +366,18 @@
     if (!core_rst_n) begin
       sets <= '0;
       sticky <= '0;
+      discarded <= 1'b0;
     end else if (ev_sweep_start) begin
       sets <= '0;
       sticky <= '0;
+      discarded <= 1'b0;
     end else begin
       if (ev_take & !loss) begin
         sets <= sets + 32'd1;
       end
       sticky <= sticky | ovf_event;
+      // not part of LOSS
+      discarded <= discarded | ev_discard;
     end
   end
 
diff -ru a/rtl/hds_classifier.sv b/rtl/hds_classifier.sv
--- a/rtl/hds_classifier.sv
+++ b/rtl/hds_classifier.sv
@@ -20,7 +20,8 @@
   output logic             dfct_valid,
   output logic [63:0]      dfct_data,
   input  logic             dfct_ready,
-  output logic             ev_dfct
+  output logic             ev_dfct,
+  output logic             ev_discard
 );
 
   localparam int LOG_W = 8;
@@ -182,7 +183,8 @@
       c3_valid <= c2_valid;
       c4_valid <= c3_valid;
       c5_valid <= c4_valid;
-      c6_valid <= c5_valid;
+      // a word with DISCARD (bit 27) set gives no record
+      c6_valid <= c5_valid & !word[27];
       access3 <= tbl_go;
       access4 <= access3;
       tbl_done <= access4;
@@ -215,6 +217,9 @@
 
   assign tbl_rdata = word;
 
+  // the object discarded by its word, for the crossing's sticky flag
+  assign ev_discard = c5_valid & word[27];
+
   // C6 size product, in two halves of the coefficient
   always_ff @(posedge clk) begin
     c6_fields <= c5_fields;
diff -ru a/rtl/hds_top.sv b/rtl/hds_top.sv
--- a/rtl/hds_top.sv
+++ b/rtl/hds_top.sv
@@ -87,6 +87,7 @@
   logic ev_store;
   logic ev_dfct;
   logic ev_haze;
+  logic ev_discard;
 
   cfg_t cfg_apb;
   logic cfg_apb_changed;
@@ -305,7 +306,8 @@
     .dfct_valid (dfct_valid),
     .dfct_data  (dfct_data),
     .dfct_ready (dfct_ready),
-    .ev_dfct    (ev_dfct)
+    .ev_dfct    (ev_dfct),
+    .ev_discard (ev_discard)
   );
 
   // haze stream
@@ -384,7 +386,8 @@
     .ev_ids         (ev_ids),
     .ev_store       (ev_store),
     .ev_dfct        (ev_dfct),
-    .ev_haze        (ev_haze)
+    .ev_haze        (ev_haze),
+    .ev_discard     (ev_discard)
   );
 
   // scan chains are stitched after placement
