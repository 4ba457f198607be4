Revision 0x03: ID reads 0x48495A03, and the LAT_MAX window restarts once, from the core's copy of the code, on the cycle after a SNAPSHOT copy, together with the holding copies

--- a/rtl/hiz_apb_regs.sv
+++ b/rtl/hiz_apb_regs.sv
@@ -195,8 +195,9 @@
   end
 
   // Load the holding copies when the acknowledge of a SNAPSHOT is seen. The
-  // core wrote its snapshot registers at the copy, well before it raised the
-  // acknowledge, and leaves them alone until the next request.
+  // core wrote its snapshot registers on the cycle after the copy, well
+  // before it raised the acknowledge, and leaves them alone until the next
+  // request.
   assign holding_load = acknowledge_seen && command_code == CMD_SNAPSHOT;
   assign holding_enable = holding_load || !reset_n;
 
@@ -217,7 +218,7 @@
 
   // tie off the revision
   hiz_revision #(
-    .VALUE (8'h02)
+    .VALUE (8'h03)
   ) u_revision (
     .revision (revision)
   );
--- a/rtl/hiz_core_ctrl.sv
+++ b/rtl/hiz_core_ctrl.sv
@@ -94,7 +94,7 @@
   logic                  clear_or_flush_issue;
   logic [3:0][1:0]       outstanding;
   logic                  outstanding_zero;
-  logic                  snapshot_copy;
+  logic                  snapshot_restart;
   logic                  snapshot_clk;
 
   logic [31:0]           prims;
@@ -400,22 +400,27 @@
     end
   end
 
-  // Restart the window of the greatest latency at each SNAPSHOT copy. A
-  // latency measured on the copy's own cycle is the first of the new window.
+  // Restart the window of the greatest latency on the cycle after a
+  // SNAPSHOT copy. A latency measured on that cycle is the first of the new
+  // window, and one measured on the copy's own cycle is the last of the old.
   always_ff @(posedge clk) begin
-    if (!rst_n || (snapshot_copy && !measured_valid)) begin
+    if (!rst_n || (snapshot_restart && !measured_valid)) begin
       latency_max <= 32'd0;
-    end else if (measured_valid && (snapshot_copy || measured > latency_max)) begin
+    end else if (measured_valid && (snapshot_restart || measured > latency_max)) begin
       latency_max <= measured;
     end
   end
 
-  // load snapshots at the copy
-  assign snapshot_copy = copy_now && command_code == CMD_SNAPSHOT;
+  // Decide the restart from the core's own copy of the code, on the first
+  // cycle of CHECK. The APB side's code can be cleared by an APB reset at any
+  // time, and one decision here keeps the 32 bits and the holding copies
+  // together.
+  assign snapshot_restart = handshake == CHECK && wait_count == 2'd0 && code == CMD_SNAPSHOT;
 
+  // load snapshots with the restart
   hiz_clock_gate u_snapshot_gate (
     .clk         (clk),
-    .enable      (snapshot_copy),
+    .enable      (snapshot_restart),
     .test_enable (scan_en),
     .gated_clk   (snapshot_clk)
   );
@@ -452,8 +457,9 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) !(latency_push && latency_full));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) latency_pop |-> latency_count != 5'd0);
 
-  // check the window restarts at a SNAPSHOT copy
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) snapshot_copy |=> latency_max == $past(measured_valid ? measured : 32'd0));
+  // check the window restarts once, on the cycle after a SNAPSHOT copy
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) snapshot_restart |=> latency_max == $past(measured_valid ? measured : 32'd0));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !$sampled(reset_seen)) snapshot_restart |-> $past(copy_now && command_code == CMD_SNAPSHOT));
 
   // check completions match requests
   for (genvar slice = 0; slice < 4; slice++) begin : g_done_check
