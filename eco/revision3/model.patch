Revision 0x03, model: a latency taken in on the SNAPSHOT copy edge closes the old window, and the holding copies count the primitives accepted before the copy edge

diff --git a/model/hiz_model.sv b/model/hiz_model.sv
index c56b3a1..f435cd7 100644
--- a/model/hiz_model.sv
+++ b/model/hiz_model.sv
@@ -214,6 +214,20 @@ package hiz_model;
     return (value >= window.low) && (value <= window.high);
   endfunction
 
+  // A latency is taken in on the edge three core cycles after its landing edge. The window
+  // restarts on the edge after the SNAPSHOT copy edge, which also loads the holding copies, so
+  // a latency taken in on the copy edge itself is the last of the closing window.
+  localparam int TAKE_IN_CYCLES = 3;
+
+  function automatic bit in_restarted_window(longint landing_edge, longint copy_edge);
+    return landing_edge + TAKE_IN_CYCLES > copy_edge;
+  endfunction
+
+  // The holding copies count every primitive accepted before the copy edge
+  function automatic bit counted_by_snapshot(longint accept_edge, longint copy_edge);
+    return accept_edge < copy_edge;
+  endfunction
+
   function automatic int never_reject(bit clear_dir);
     return (clear_dir == DIR_LESS) ? 16'hFFFF : 16'h0000;
   endfunction
@@ -481,10 +495,11 @@ package hiz_model;
       window.unknown = 1'b1;
     endfunction
 
-    // The copy closes the window and opens the next on the same cycle, so a latency measured
-    // in the cycle of the copy belongs to the next window. A copy restarts the window even
-    // when an APB reset then drops the SNAPSHOT before its acknowledge.
-    function latency_window_t snapshot_copy();
+    // The restart on the edge after a SNAPSHOT copy edge closes the window and opens the next,
+    // so a latency taken in on the copy edge itself is the last of the closed window. A copy
+    // restarts the window even when an APB reset then drops the SNAPSHOT before its
+    // acknowledge.
+    function latency_window_t snapshot_restart();
       latency_window_t closed;
       closed = window;
       window = '{default: 0};
