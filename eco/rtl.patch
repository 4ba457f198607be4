Revision 0x02: ID reads 0x48495A02, and LAT_MAX restarts its window at each SNAPSHOT copy

--- a/rtl/hiz_apb_regs.sv
+++ b/rtl/hiz_apb_regs.sv
@@ -217,7 +217,7 @@
 
   // tie off the revision
   hiz_revision #(
-    .VALUE (ID_VALUE[7:0])
+    .VALUE (8'h02)
   ) u_revision (
     .revision (revision)
   );
--- a/rtl/hiz_core_ctrl.sv
+++ b/rtl/hiz_core_ctrl.sv
@@ -94,6 +94,7 @@
   logic                  clear_or_flush_issue;
   logic [3:0][1:0]       outstanding;
   logic                  outstanding_zero;
+  logic                  snapshot_copy;
   logic                  snapshot_clk;
 
   logic [31:0]           prims;
@@ -394,19 +395,27 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       latency_last <= 32'd0;
-      latency_max <= 32'd0;
     end else if (measured_valid) begin
       latency_last <= measured;
-      if (measured > latency_max) begin
-        latency_max <= measured;
-      end
+    end
+  end
+
+  // Restart the window of the greatest latency at each SNAPSHOT copy. A
+  // latency measured on the copy's own cycle is the first of the new window.
+  always_ff @(posedge clk) begin
+    if (!rst_n || (snapshot_copy && !measured_valid)) begin
+      latency_max <= 32'd0;
+    end else if (measured_valid && (snapshot_copy || measured > latency_max)) begin
+      latency_max <= measured;
     end
   end
 
   // load snapshots at the copy
+  assign snapshot_copy = copy_now && command_code == CMD_SNAPSHOT;
+
   hiz_clock_gate u_snapshot_gate (
     .clk         (clk),
-    .enable      (copy_now && command_code == CMD_SNAPSHOT),
+    .enable      (snapshot_copy),
     .test_enable (scan_en),
     .gated_clk   (snapshot_clk)
   );
@@ -443,6 +452,9 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(latency_push && latency_full));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) latency_pop |-> latency_count != 5'd0);
 
+  // check the window restarts at a SNAPSHOT copy
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) snapshot_copy |=> latency_max == $past(measured_valid ? measured : 32'd0));
+
   // check completions match requests
   for (genvar slice = 0; slice < 4; slice++) begin : g_done_check
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) cmd_done[slice] |-> outstanding[slice] != 2'd0);
