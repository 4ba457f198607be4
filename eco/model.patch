diff --git a/model/hiz_model.sv b/model/hiz_model.sv
index 01bd174..c56b3a1 100644
--- a/model/hiz_model.sv
+++ b/model/hiz_model.sv
@@ -46,6 +46,14 @@ package hiz_model;
     longint misses_max;
   } counters_t;
 
+  // Greatest first-update latency of one LAT_MAX window, as far as the bench can bound it
+  typedef struct {
+    longint low;
+    longint high;
+    int measured;
+    bit unknown;
+  } latency_window_t;
+
   // Field access
 
   function automatic longint signed_field(logic [383:0] data, int offset, int width);
@@ -195,6 +203,17 @@ package hiz_model;
     return int'(z >>> 16);
   endfunction
 
+  // A window with no latency in it reads 0. Latencies of unknown value lift the upper bound.
+  function automatic bit lat_max_allowed(latency_window_t window, longint value);
+    if (window.unknown) begin
+      return (window.measured == 0) || (value >= window.low);
+    end
+    if (window.measured == 0) begin
+      return value == 0;
+    end
+    return (value >= window.low) && (value <= window.high);
+  endfunction
+
   function automatic int never_reject(bit clear_dir);
     return (clear_dir == DIR_LESS) ? 16'hFFFF : 16'h0000;
   endfunction
@@ -210,6 +229,7 @@ package hiz_model;
     bit clear_known;
     bit valid;
     counters_t count;
+    latency_window_t window;
     byte residency [SLICES][SLICE_WORDS];
     int present [SLICES];
     bit lost [SLICES];
@@ -240,6 +260,7 @@ package hiz_model;
       other.clear_known = clear_known;
       other.valid = valid;
       other.count = count;
+      other.window = window;
       for (int s = 0; s < SLICES; s++) begin
         for (int w = 0; w < SLICE_WORDS; w++) begin
           other.residency[s][w] = residency[s][w];
@@ -269,6 +290,7 @@ package hiz_model;
       clear_depth = 16'hFFFF;
       clear_dir = DIR_LESS;
       count = '{default: 0};
+      window = '{default: 0};
       empty_residency();
     endfunction
 
@@ -443,6 +465,32 @@ package hiz_model;
                                                                : count.misses_max;
     endfunction
 
+    // LAT_MAX window
+
+    function void latency_measured(longint least, longint most);
+      if (window.measured == 0 || least > window.low) begin
+        window.low = least;
+      end
+      if (window.measured == 0 || most > window.high) begin
+        window.high = most;
+      end
+      window.measured++;
+    endfunction
+
+    function void latencies_unknown();
+      window.unknown = 1'b1;
+    endfunction
+
+    // The copy closes the window and opens the next on the same cycle, so a latency measured
+    // in the cycle of the copy belongs to the next window. A copy restarts the window even
+    // when an APB reset then drops the SNAPSHOT before its acknowledge.
+    function latency_window_t snapshot_copy();
+      latency_window_t closed;
+      closed = window;
+      window = '{default: 0};
+      return closed;
+    endfunction
+
     function bit [15:0] read_block(int bx, int by);
       if (cleared[by][bx]) begin
         return clear_depth;
