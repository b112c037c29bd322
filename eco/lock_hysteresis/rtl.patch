diff -ruN a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v	2026-12-23 20:48:26.102248234 +0000
+++ b/rtl/ahb_regs.v	2026-12-23 20:48:35.526884072 +0000
@@ -23,7 +23,7 @@
     output reg          hresp,
     output reg          irq,
 
-    output wire [446:0] cfg_bus,
+    output wire [462:0] cfg_bus,
     output reg          cfg_req,
     input  wire         cfg_ack,
     output wire [11:0]  rd_addr,
@@ -232,7 +232,7 @@
     reg         tod_armed;
     reg  [31:0] gain_adapt;
     reg  [31:0] gain_diff;
-    reg  [15:0] lock_thresh;
+    reg  [31:0] lock_thresh;
     wire [15:0] circuit_enable;
     wire [15:0] circuit_type;
     wire [15:0] circuit_mode;
@@ -330,9 +330,9 @@
 
     always @(posedge lock_thresh_clk or negedge hresetn) begin
         if (!hresetn) begin
-            lock_thresh <= 16'd0;
+            lock_thresh <= 32'd0;
         end else begin
-            lock_thresh <= hwdata[15:0];
+            lock_thresh <= hwdata;
         end
     end
 
@@ -478,7 +478,7 @@
             WORD_TOD_CTRL:    local_word = {31'd0, tod_armed};
             WORD_GAIN_ADAPT:  local_word = gain_adapt;
             WORD_GAIN_DIFF:   local_word = gain_diff;
-            WORD_LOCK_THRESH: local_word = {16'd0, lock_thresh};
+            WORD_LOCK_THRESH: local_word = lock_thresh;
             default: begin
                 if (phase_word[9:4] == PAGE_CIRCUIT) begin
                     local_word = {4'd0, circuit_port_id[12*read_circuit +: 12], 10'd0,
diff -ruN a/rtl/ces_top.v b/rtl/ces_top.v
--- a/rtl/ces_top.v	2026-12-23 20:48:26.102700873 +0000
+++ b/rtl/ces_top.v	2026-12-23 20:48:35.525695413 +0000
@@ -167,6 +167,7 @@
     wire [15:0]  cfg_kp_diff;
     wire [15:0]  cfg_ki_diff;
     wire [15:0]  cfg_lock_thresh;
+    wire [15:0]  cfg_unlock_thresh;
 
     // Fragments from ingress
     wire         frag_start;
@@ -446,6 +447,7 @@
         .cfg_kp_diff     (cfg_kp_diff),
         .cfg_ki_diff     (cfg_ki_diff),
         .cfg_lock_thresh (cfg_lock_thresh),
+        .cfg_unlock_thresh (cfg_unlock_thresh),
         .sample_valid    (sample_valid),
         .sample_circuit  (sample_circuit),
         .sample_value    (sample_value),
@@ -526,7 +528,7 @@
     );
 
     // hclk to core crossing, core side
-    wire [446:0] cfg_bus;
+    wire [462:0] cfg_bus;
     wire         cfg_req;
     wire         cfg_ack;
     wire [11:0]  ahb_rd_addr;
@@ -575,7 +577,8 @@
         .cfg_ki_adapt    (cfg_ki_adapt),
         .cfg_kp_diff     (cfg_kp_diff),
         .cfg_ki_diff     (cfg_ki_diff),
-        .cfg_lock_thresh (cfg_lock_thresh)
+        .cfg_lock_thresh (cfg_lock_thresh),
+        .cfg_unlock_thresh (cfg_unlock_thresh)
     );
 
     // AHB-Lite registers
diff -ruN a/rtl/cfg_link.v b/rtl/cfg_link.v
--- a/rtl/cfg_link.v	2026-12-23 20:48:26.102752109 +0000
+++ b/rtl/cfg_link.v	2026-12-23 20:48:35.528365991 +0000
@@ -9,7 +9,7 @@
     input  wire         h_rst_core_n,
     input  wire         scan_en,
 
-    input  wire [446:0] cfg_bus,
+    input  wire [462:0] cfg_bus,
     input  wire         cfg_req,
     output reg          cfg_ack,
     /* verilator lint_off UNUSEDSIGNAL */
@@ -50,7 +50,8 @@
     output wire [15:0]  cfg_ki_adapt,
     output wire [15:0]  cfg_kp_diff,
     output wire [15:0]  cfg_ki_diff,
-    output wire [15:0]  cfg_lock_thresh
+    output wire [15:0]  cfg_lock_thresh,
+    output wire [15:0]  cfg_unlock_thresh
 );
 
     // Handshake reset
@@ -77,7 +78,7 @@
     // Configuration capture
     wire          cfg_take = cfg_req_sync ^ cfg_ack;
     wire          cfg_clk;
-    reg  [446:0]  cfg_word;
+    reg  [462:0]  cfg_word;
 
     always @(posedge clk or negedge link_rst_n) begin
         if (!link_rst_n) begin
@@ -96,7 +97,7 @@
 
     always @(posedge cfg_clk or negedge rst_n) begin
         if (!rst_n) begin
-            cfg_word <= 447'd0;
+            cfg_word <= 463'd0;
         end else begin
             cfg_word <= cfg_bus;
         end
@@ -167,6 +168,7 @@
     assign cfg_kp_diff     = cfg_word[414:399];
     assign cfg_ki_diff     = cfg_word[430:415];
     assign cfg_lock_thresh = cfg_word[446:431];
+    assign cfg_unlock_thresh = cfg_word[462:447];
 
     // Read request
     reg        rd_seen;
diff -ruN a/rtl/dpll.v b/rtl/dpll.v
--- a/rtl/dpll.v	2026-12-23 20:48:26.102795840 +0000
+++ b/rtl/dpll.v	2026-12-23 20:48:43.771775604 +0000
@@ -17,6 +17,7 @@
     input  wire [15:0]  cfg_kp_diff,
     input  wire [15:0]  cfg_ki_diff,
     input  wire [15:0]  cfg_lock_thresh,
+    input  wire [15:0]  cfg_unlock_thresh,
     input  wire         sample_valid,
     input  wire [3:0]   sample_circuit,
     input  wire [27:0]  sample_value,
@@ -460,6 +461,19 @@
         lock_next       <= (lock_high_zero & lock_low_within) | (lock_high_ones & lock_low_carry);
     end
 
+    // Unlock test |y| <= U' in the same two steps, where U' is the unlock
+    // threshold, or the lock threshold while the unlock threshold is 0
+    wire [15:0] unlock_thresh = (cfg_unlock_thresh != 16'd0) ? cfg_unlock_thresh : cfg_lock_thresh;
+    reg unlock_low_within;
+    reg unlock_low_carry;
+    reg unlock_next;
+
+    always @(posedge clk) begin
+        unlock_low_within <= (filter_input[15:0] <= unlock_thresh);
+        unlock_low_carry  <= (filter_input[15:0] > ~unlock_thresh);
+        unlock_next       <= (lock_high_zero & unlock_low_within) | (lock_high_ones & unlock_low_carry);
+    end
+
     // Shared multiplier, integral gain in phase 5 and proportional gain in phase 6
     reg  [15:0] gain;
     wire [15:0] gain_integral     = comb_mode ? cfg_ki_diff : cfg_ki_adapt;
@@ -507,7 +521,9 @@
 
     // Job end, loss of lock
     wire comb_finish = comb_phase[10] & comb_live & ~restart[comb_circuit];
-    wire lock_lost   = comb_finish & lock[comb_circuit] & ~lock_next;
+    // A circuit without lock takes the lock test, a locked one the unlock test
+    wire lock_result = lock[comb_circuit] ? unlock_next : lock_next;
+    wire lock_lost   = comb_finish & lock[comb_circuit] & ~lock_result;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -570,7 +586,7 @@
                     if (!cfg_enable[c])
                         locked <= 1'b0;
                     else if (finish_select[c])
-                        locked <= lock_next;
+                        locked <= lock_result;
                 end
             end
 
