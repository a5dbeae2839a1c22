--- a/rtl/hds_apb_regs.sv
+++ b/rtl/hds_apb_regs.sv
@@ -29,12 +29,14 @@
 
   logic [9:0] word;
   logic is_cfg;
+  logic is_minres;
   logic is_info;
   logic is_status;
   logic is_table;
   logic start;
   logic remote;
   logic cfg_write;
+  logic minres_write;
   logic set_clear;
   logic [31:0] local_rdata;
 
@@ -42,6 +44,7 @@
   assign word = paddr[11:2];
   assign is_cfg = word[9:3] == 7'd0;
   assign is_info = word == 10'h008;
+  assign is_minres = word[9:2] == 8'h03;
   assign is_status = (word[9:6] == 4'h1) & (word[5:0] <= 6'(STAT_COUNT - 1));
   assign is_table = word[9];
 
@@ -49,6 +52,7 @@
   assign start = psel & penable & !pready & !acc_req;
   assign remote = is_table | (is_status & !pwrite);
   assign cfg_write = start & pwrite & is_cfg;
+  assign minres_write = start & pwrite & is_minres;
   assign set_clear = cfg_write & (word[2:0] == 3'd0) & pwdata[1];
 
   // local read data
@@ -64,6 +68,8 @@
       endcase
     end else if (is_info) begin
       local_rdata[3:0] = 4'(GROUP_WINDOW);
+    end else if (is_minres) begin
+      local_rdata[15:0] = cfg.minres[word[1:0]];
     end
   end
 
@@ -86,6 +92,15 @@
     end
   end
 
+  // minimum residuals
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg.minres <= CFG_DEFAULT.minres;
+    end else if (minres_write) begin
+      cfg.minres[word[1:0]] <= pwdata[15:0];
+    end
+  end
+
   // a clear request stays pending until the crossing has sent it
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -101,7 +116,7 @@
     if (!rst_n) begin
       cfg_changed <= 1'b0;
     end else begin
-      cfg_changed <= cfg_write;
+      cfg_changed <= cfg_write | minres_write;
     end
   end
 
--- a/rtl/hds_channel.sv
+++ b/rtl/hds_channel.sv
@@ -13,8 +13,10 @@
 
   input  ctl_t             ctl,
   input  logic [7:0]       k,
+  input  logic [15:0]      minres,
 
   output logic             flag,
+  output logic             above,
   output logic [SMP_W-1:0] pres,
   output logic [SMP_W-1:0] leave_est
 );
@@ -46,6 +48,7 @@
   logic [BIN_W-1:0] leave_addr2;
   logic [3:0] shift2;
   logic [7:0] k2;
+  logic [15:0] minres2;
   logic [SMP_W-1:0] x2;
   logic [SMP_W:0] xr2;
   logic [14:0] r2;
@@ -183,6 +186,7 @@
     leave_addr2 <= last_bin;
     shift2 <= ctl.shift;
     k2 <= k;
+    minres2 <= minres;
     x2 <= x1;
     xr2 <= x1 + dither;
     r2 <= dither[14:0];
@@ -230,6 +234,15 @@
     end
   end
 
+  // minimum residual, a bit of its own so that the flag's cone stays as it is
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      above <= 1'b0;
+    end else begin
+      above <= !res[SMP_W] && res[SMP_W-1:0] > minres2;
+    end
+  end
+
   always_ff @(posedge clk) begin
     pres <= res[SMP_W] ? '0 : res[SMP_W-1:0];
   end
--- a/rtl/hds_pkg.sv
+++ b/rtl/hds_pkg.sv
@@ -45,6 +45,7 @@
 
   // configuration, as held on both sides of the crossing
   typedef struct packed {
+    logic [3:0][15:0] minres;
     logic [3:0][7:0] k;
     logic [1:0] refch;
     logic [3:0] mask;
@@ -53,7 +54,7 @@
     logic enable;
   } cfg_t;
 
-  localparam cfg_t CFG_DEFAULT = '{k: {4{8'h40}}, refch: 2'd0, mask: 4'hF, shift: 4'd6, clear: 1'b0, enable: 1'b0};
+  localparam cfg_t CFG_DEFAULT = '{minres: '0, k: {4{8'h40}}, refch: 2'd0, mask: 4'hF, shift: 4'd6, clear: 1'b0, enable: 1'b0};
 
   // per-set control broadcast by the sequencer, aligned with stage E1
   typedef struct packed {
--- a/rtl/hds_run_builder.sv
+++ b/rtl/hds_run_builder.sv
@@ -14,9 +14,11 @@
 
   output ctl_t                   ctl,
   output logic [3:0][7:0]        ctl_k,
+  output logic [3:0][15:0]       ctl_minres,
   output logic [1:0]             ctl_refch,
 
   input  logic [3:0]             ch_flag,
+  input  logic [3:0]             ch_above,
   input  logic [3:0][SMP_W-1:0]  ch_pres,
 
   output run_t                   run_head,
@@ -258,6 +260,7 @@
   assign ctl.sweep_write = sweep_write1;
   assign ctl.sweep_addr = sweep_addr1;
   assign ctl_k = active.k;
+  assign ctl_minres = active.minres;
   assign ctl_refch = active.refch;
 
   // status
@@ -292,7 +295,7 @@
       boundary2 <= boundary1;
       boundary3 <= boundary2;
       boundary4 <= boundary3;
-      flag4 <= ch_flag;
+      flag4 <= ch_flag & ch_above;
     end
   end
 
--- a/rtl/hds_top.sv
+++ b/rtl/hds_top.sv
@@ -46,9 +46,11 @@
 
   ctl_t ctl;
   logic [3:0][7:0] ctl_k;
+  logic [3:0][15:0] ctl_minres;
   logic [1:0] ctl_refch;
 
   logic [3:0] ch_flag;
+  logic [3:0] ch_above;
   logic [3:0][15:0] ch_pres;
   logic [3:0][15:0] ch_leave_est;
 
@@ -136,7 +138,9 @@
     .smp_bin  (smp_angle[15:7]),
     .ctl      (ctl),
     .k        (ctl_k[0]),
+    .minres   (ctl_minres[0]),
     .flag     (ch_flag[0]),
+    .above    (ch_above[0]),
     .pres     (ch_pres[0]),
     .leave_est(ch_leave_est[0])
   );
@@ -150,7 +154,9 @@
     .smp_bin  (smp_angle[15:7]),
     .ctl      (ctl),
     .k        (ctl_k[1]),
+    .minres   (ctl_minres[1]),
     .flag     (ch_flag[1]),
+    .above    (ch_above[1]),
     .pres     (ch_pres[1]),
     .leave_est(ch_leave_est[1])
   );
@@ -164,7 +170,9 @@
     .smp_bin  (smp_angle[15:7]),
     .ctl      (ctl),
     .k        (ctl_k[2]),
+    .minres   (ctl_minres[2]),
     .flag     (ch_flag[2]),
+    .above    (ch_above[2]),
     .pres     (ch_pres[2]),
     .leave_est(ch_leave_est[2])
   );
@@ -178,7 +186,9 @@
     .smp_bin  (smp_angle[15:7]),
     .ctl      (ctl),
     .k        (ctl_k[3]),
+    .minres   (ctl_minres[3]),
     .flag     (ch_flag[3]),
+    .above    (ch_above[3]),
     .pres     (ch_pres[3]),
     .leave_est(ch_leave_est[3])
   );
@@ -195,8 +205,10 @@
     .cfg_new        (cfg_core_new),
     .ctl            (ctl),
     .ctl_k          (ctl_k),
+    .ctl_minres     (ctl_minres),
     .ctl_refch      (ctl_refch),
     .ch_flag        (ch_flag),
+    .ch_above       (ch_above),
     .ch_pres        (ch_pres),
     .run_head       (run_head),
     .run_avail      (run_avail),
