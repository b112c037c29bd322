diff -ruN a/model/ces_model.v b/model/ces_model.v
--- a/model/ces_model.v	2026-12-23 21:08:30.471805728 +0000
+++ b/model/ces_model.v	2026-12-23 21:48:11.415851707 +0000
@@ -100,7 +100,7 @@
   reg        r_tod_arm;
   reg [31:0] r_gain_adapt;
   reg [31:0] r_gain_diff;
-  reg [15:0] r_lock_thresh;
+  reg [31:0] r_lock_thresh;
   reg [31:0] r_circuit [0:CIRCUITS-1];
   reg [20:0] r_irq_enable;
 
@@ -111,7 +111,9 @@
   integer irq_event_count [0:20];
   real irq_clear_list [0:21*IRQ_HIST-1];
   integer irq_clear_count [0:20];
-  real ahb_reset_t;
+  real ahb_reset_list [0:15];
+  real ahb_release_list [0:15];
+  integer ahb_reset_count;
   real core_reset_t;
   reg  core_in_reset;
   reg  core_is_ready;
@@ -121,11 +123,12 @@
   reg [31:0] k_circuit [0:CIRCUITS-1];
   real       rt_restart_t [0:CIRCUITS-1];
 
-  // configuration snapshots for gains and lock threshold
-  real snap_t [0:255];
-  reg [31:0] snap_gain_adapt [0:255];
-  reg [31:0] snap_gain_diff [0:255];
-  reg [15:0] snap_lock [0:255];
+  // configuration snapshots for gains and lock thresholds
+  localparam integer SNAP_DEPTH = 1024;
+  real snap_t [0:SNAP_DEPTH-1];
+  reg [31:0] snap_gain_adapt [0:SNAP_DEPTH-1];
+  reg [31:0] snap_gain_diff [0:SNAP_DEPTH-1];
+  reg [31:0] snap_lock [0:SNAP_DEPTH-1];
   integer snap_count;
 
   integer i0;
@@ -153,7 +156,7 @@
     snap_gain_adapt[0] = 0;
     snap_gain_diff[0] = 0;
     snap_lock[0] = 0;
-    ahb_reset_t = 0.0;
+    ahb_reset_count = 0;
     core_reset_t = 0.0;
     core_in_reset = 1;
     core_is_ready = 0;
@@ -163,7 +166,7 @@
   task take_snapshot;
     input real t;
     begin
-      if (snap_count < 256) begin
+      if (snap_count < SNAP_DEPTH) begin
         snap_t[snap_count] = t;
         snap_gain_adapt[snap_count] = r_gain_adapt;
         snap_gain_diff[snap_count] = r_gain_diff;
@@ -769,7 +772,7 @@
         end
         12'h020: begin r_gain_adapt = data; take_snapshot(t); end
         12'h024: begin r_gain_diff = data; take_snapshot(t); end
-        12'h028: begin r_lock_thresh = data[15:0]; take_snapshot(t); end
+        12'h028: begin r_lock_thresh = data; take_snapshot(t); end
         default: begin
           if ((addr & 12'hFC0) == 12'h100) begin
             c = (addr - 12'h100) >> 2;
@@ -796,7 +799,7 @@
         12'h01C: ahb_local_read = {31'd0, r_tod_arm};
         12'h020: ahb_local_read = r_gain_adapt;
         12'h024: ahb_local_read = r_gain_diff;
-        12'h028: ahb_local_read = {16'd0, r_lock_thresh};
+        12'h028: ahb_local_read = r_lock_thresh;
         default: begin
           if ((addr & 12'hFC0) == 12'h100) begin
             c = (addr - 12'h100) >> 2;
@@ -825,8 +828,19 @@
     reg possible;
     real lo;
     real hi;
+    real reset_t;
+    real release_t;
     begin
-      clear_t = ahb_reset_t;
+      // Checks are judged late, so a read can come before the last hresetn.
+      // An event from the core while the handshake is in reset is lost.
+      reset_t = 0.0;
+      release_t = 0.0;
+      for (i = 0; i < 16 && i < ahb_reset_count; i = i + 1)
+        if (ahb_reset_list[i] < t && ahb_reset_list[i] > reset_t) begin
+          reset_t = ahb_reset_list[i];
+          release_t = ahb_release_list[i];
+        end
+      clear_t = reset_t;
       first = (irq_clear_count[bit_index] > IRQ_HIST) ? irq_clear_count[bit_index] - IRQ_HIST : 0;
       for (i = first; i < irq_clear_count[bit_index]; i = i + 1)
         if (irq_clear_list[bit_index*IRQ_HIST + (i % IRQ_HIST)] < t
@@ -840,7 +854,7 @@
         hi = irq_event_hi[bit_index*IRQ_HIST + (i % IRQ_HIST)];
         if (hi > clear_t - 200.0 && lo < t + 100.0)
           possible = 1;
-        if (lo > clear_t + 200.0 && hi < t && lo > ahb_reset_t)
+        if (lo > clear_t + 200.0 && hi < t && lo > release_t + 200.0)
           certain = 1;
       end
       if (certain)
@@ -859,7 +873,9 @@
   task ahb_reset_assert;
     integer c;
     begin
-      ahb_reset_t = $realtime;
+      ahb_reset_list[ahb_reset_count % 16] = $realtime;
+      ahb_release_list[ahb_reset_count % 16] = 1.0e30;
+      ahb_reset_count = ahb_reset_count + 1;
       r_teqd = 0;
       r_tod_sfc = 0;
       r_tod_ns = 0;
@@ -879,6 +895,7 @@
   task ahb_reset_release;
     integer c;
     begin
+      ahb_release_list[(ahb_reset_count - 1) % 16] = $realtime;
       tod_armed_core = 0;
       take_snapshot($realtime);
       if (!core_in_reset && core_is_ready)
@@ -1001,6 +1018,8 @@
   reg [47:0] l_integral [0:CIRCUITS-1];
   reg [31:0] l_freq [0:CIRCUITS-1];
   reg        l_locked [0:CIRCUITS-1];
+  reg        l_lock_unsure [0:CIRCUITS-1];
+  integer    lock_held [0:CIRCUITS-1];
   integer    l_err_window [0:CIRCUITS-1];
   integer    l_err_previous [0:CIRCUITS-1];
   real       l_err_integral [0:CIRCUITS-1];
@@ -1027,6 +1046,8 @@
       d_ref_valid[c0] = 0;
       l_freq[c0] = 32'h0800_0000;
       l_locked[c0] = 0;
+      l_lock_unsure[c0] = 0;
+      lock_held[c0] = 0;
       samples_made[c0] = 0;
       decimations[c0] = 0;
     end
@@ -1084,6 +1105,7 @@
       l_fresh_int[c] = 1;
       l_fresh_comb[c] = 1;
       l_locked[c] = 0;
+      l_lock_unsure[c] = 0;
       l_err_window[c] = 0;
       l_err_previous[c] = 0;
       l_err_integral[c] = 0.0;
@@ -1143,6 +1165,11 @@
     reg signed [47:0] corr;
     reg [31:0] freq;
     reg locked_new;
+    reg lock_unsure;
+    integer lock_limit;
+    integer unlock_limit;
+    integer limit;
+    integer other_limit;
     integer y_abs;
     integer err_y;
     integer tol;
@@ -1200,18 +1227,34 @@
 
           y_abs = $signed(y);
           y_abs = abs_integer(y_abs);
-          locked_new = (y_abs <= snap_lock[s]);
-          if (err_y > 0 && abs_integer(y_abs - snap_lock[s]) <= err_y + 1)
-            hist_add(H_LOCK, c, t_lo, t_hi + engine_ns, locked_new, 1);
-          else
-            hist_add(H_LOCK, c, t_lo, t_hi + engine_ns, locked_new, 0);
+
+          // A circuit without lock is held to L, a locked one to U, or to L
+          // while U is 0
+          lock_limit = snap_lock[s][15:0];
+          unlock_limit = (snap_lock[s][31:16] != 0) ? snap_lock[s][31:16] : snap_lock[s][15:0];
+          limit = l_locked[c] ? unlock_limit : lock_limit;
+          other_limit = l_locked[c] ? lock_limit : unlock_limit;
+          locked_new = (y_abs <= limit);
+          lock_unsure = (err_y > 0 && abs_integer(y_abs - limit) <= err_y + 1);
+
+          // A lock bit that was uncertain leaves this one uncertain too where
+          // the other threshold would decide otherwise
+          if (l_lock_unsure[c] && unlock_limit != lock_limit)
+            if ((y_abs <= other_limit) != locked_new || (err_y > 0 && abs_integer(y_abs - other_limit) <= err_y + 1))
+              lock_unsure = 1;
+
+          if (l_locked[c] && locked_new && y_abs > lock_limit)
+            lock_held[c] = lock_held[c] + 1;
+          hist_add(H_LOCK, c, t_lo, t_hi + engine_ns, locked_new, lock_unsure ? 1 : 0);
           if (l_locked[c] && !locked_new) begin
-            count_add(c, 7, 1, t_lo, (err_y > 0) ? 1 : 0);
+            count_add(c, 7, 1, t_lo, (err_y > 0 || (l_lock_unsure[c] && unlock_limit != lock_limit)) ? 1 : 0);
             irq_event(c, t_lo);
           end
           l_locked[c] = locked_new;
+          l_lock_unsure[c] = lock_unsure;
           if (c == trace_circuit)
-            $display("trace t=%0.1f circuit %0d decimation y %0d freq %h tol %0d", $realtime, c, $signed(y), freq, tol);
+            $display("trace t=%0.1f circuit %0d decimation y %0d freq %h tol %0d lock %0d", $realtime, c, $signed(y), freq, tol,
+                     locked_new);
           if (freq != l_freq[c] || tol > 0) begin
             nco_change(c, t_lo, t_hi + engine_ns, (freq == l_freq[c]) ? 0 : 1, freq, j_cfg[c][1], tol);
             l_freq[c] = freq;
@@ -1868,9 +1911,13 @@
     input [20:0] value;
     input real t;
     begin
-      irqc_value[irqc_tail % IRQ_DEPTH] = value;
-      irqc_t[irqc_tail % IRQ_DEPTH] = t;
-      irqc_tail = irqc_tail + 1;
+      if (irqc_tail - irqc_head >= IRQ_DEPTH)
+        fail("deferred IRQ check queue full");
+      else begin
+        irqc_value[irqc_tail % IRQ_DEPTH] = value;
+        irqc_t[irqc_tail % IRQ_DEPTH] = t;
+        irqc_tail = irqc_tail + 1;
+      end
     end
   endtask
 
