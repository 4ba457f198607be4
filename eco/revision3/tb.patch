Revision 0x03, bench: ID 0x48495A03, and the LAT_MAX window and holding copies placed one edge after the SNAPSHOT copy, with a primitive and an APB reset stepped across the copy and the restart from APB edges clear of the core clock's edges

diff --git a/tb/hiz_bench.sv b/tb/hiz_bench.sv
index 99ea6c5..8872ab9 100644
--- a/tb/hiz_bench.sv
+++ b/tb/hiz_bench.sv
@@ -19,9 +19,9 @@ package hiz_bench_pkg;
   // resident entries of each slice, as the specification sets them
   localparam int RESIDENT_WORDS = 13;
 
-  // identification of the base and of revision 0x02
+  // identification of the base and of revision 0x03
   localparam logic [31:0] ID_BASE = 32'h4849_5A01;
-  localparam logic [31:0] ID_REVISION_2 = 32'h4849_5A02;
+  localparam logic [31:0] ID_REVISION_3 = 32'h4849_5A03;
 
   // how the bench bounds the latencies of a LAT_MAX window
   localparam int WINDOW_UNKNOWN = 0;
@@ -41,9 +41,10 @@ package hiz_bench_pkg;
   longint two_copy_cycles = 0;
   longint retiring_fill_cycles = 0;
 
-  // SNAPSHOT copy events, counted only when the snapshot probe is compiled in
+  // SNAPSHOT copy and restart events, counted only when the snapshot probe is compiled in
   int snapshot_watchers = 0;
   longint copy_cycle_latencies = 0;
+  longint restart_cycle_latencies = 0;
   longint copied_snapshot_drops = 0;
 
   class hiz_bench;
@@ -71,6 +72,7 @@ package hiz_bench_pkg;
     string test_name;
     int seed;
     longint cycle = 0;
+    realtime clk_rise_time = 0.0;
     int errors = 0;
     bit core_reset_done = 1'b0;
     hiz_state model;
@@ -116,7 +118,7 @@ package hiz_bench_pkg;
     longint longest_pending = 0;
     int reset_status_reads = 0;
 
-    // LAT_MAX windows of revision 0x02
+    // LAT_MAX windows of revision 0x03
     bit revision_checks = 1'b0;
     int window_mode = WINDOW_UNKNOWN;
     longint window_first_accept = -1;
@@ -124,6 +126,8 @@ package hiz_bench_pkg;
     longint walk_least = 0;
     longint last_copy_lat_last = -1;
     longint ready_low_cycles = 0;
+    bit ready_fall_watch = 1'b0;
+    longint ready_fall_cycle = -1;
 
     // Reporting
 
@@ -168,9 +172,13 @@ package hiz_bench_pkg;
       forever begin
         @(posedge drive.clk);
         cycle++;
+        clk_rise_time = $realtime;
         taken = (drive.prim_valid === 1'b1) && (sense.prim_ready === 1'b1);
         if (drive.rst_n === 1'b1 && sense.prim_ready === 1'b0) begin
           ready_low_cycles++;
+          if (ready_fall_watch && ready_fall_cycle < 0) begin
+            ready_fall_cycle = cycle;
+          end
         end
         check_core_reset();
         take_primitive(taken);
@@ -677,7 +685,7 @@ package hiz_bench_pkg;
       if (in_flight) begin
         model.latencies_unknown();
       end
-      closed = model.snapshot_copy();
+      closed = model.snapshot_restart();
       if (in_flight) begin
         model.latencies_unknown();
       end
@@ -685,7 +693,7 @@ package hiz_bench_pkg;
     endfunction
 
     // Check LAT_MAX against the window that the copy closed, and LAT_LAST against the copy
-    // before it. Only runs of revision 0x02's checks judge the window.
+    // before it. Only runs of revision 0x03's checks judge the window.
     function void check_window(snapshot_t values, latency_window_t closed, string what);
       if (revision_checks) begin
         if (!lat_max_allowed(closed, values.lat_max)) begin
@@ -817,12 +825,12 @@ package hiz_bench_pkg;
 
     // Checks used by several tests
 
-    // The base reads ID_BASE. Runs of revision 0x02's own checks take nothing else.
+    // The base reads ID_BASE. Runs of revision 0x03's own checks take nothing else.
     task expect_id(input logic [11:0] address, input string what);
       logic [31:0] value;
       reg_read(address, value);
-      if (value !== ID_REVISION_2 && (revision_checks || value !== ID_BASE)) begin
-        fail($sformatf("%s reads %h, expected %h", what, value, ID_REVISION_2));
+      if (value !== ID_REVISION_3 && (revision_checks || value !== ID_BASE)) begin
+        fail($sformatf("%s reads %h, expected %h", what, value, ID_REVISION_3));
       end
     endtask
 
@@ -2232,7 +2240,7 @@ package hiz_bench_pkg;
       run_read(full ? 32 : 8, full ? 128 : 32);
     endtask
 
-    // LAT_MAX windows of revision 0x02
+    // LAT_MAX windows of revision 0x03
 
     // Queue a one-quad primitive right behind a full cover of the given quads. The walk takes
     // one quad a cycle, so the second primitive's latency is at least the walk still ahead at
@@ -2261,163 +2269,292 @@ package hiz_bench_pkg;
       check_counters(values, what);
     endtask
 
-    // A primitive accepted a chosen number of core cycles after the first APB edge of a
-    // SNAPSHOT write. The core copies the command a fixed number of its cycles after that
-    // edge, and a lone primitive's latency does not change, so each step of the offset moves
-    // the measurement one cycle across the copy. LAT_LAST in the copy shows on which side it
-    // fell. The window that the copy closes holds a longer latency, which must not reach the
-    // next window.
-    task copy_cycle_sweep();
-      snapshot_t earlier;
+    // Wait for an APB edge at least an eighth of a core period from every rising core edge.
+    // Unless the APB period is a whole number of core periods, the phase between the clocks
+    // moves by a few picoseconds each APB cycle, and where an APB edge of the handshake falls
+    // next to a core edge the copy moves one core cycle against the write's first edge.
+    // Every write that is placed against a timed copy edge therefore starts at such an edge,
+    // and the phase stays clear for the 16 APB cycles that the write, the lone primitive and
+    // the APB reset take. A phase that does not move is the same for every write, so it is
+    // taken as it comes.
+    task apb_edge_clear_of_clk();
+      realtime margin;
+      realtime phase;
+      realtime last_phase;
+      realtime drift;
+      margin = clk_period / 8.0;
+      last_phase = -1.0;
+      for (int edges = 0; edges < 1000; edges++) begin
+        @(posedge drive.apb_clk);
+        phase = $realtime - clk_rise_time;
+        if (last_phase >= 0.0) begin
+          drift = phase - last_phase;
+          if (drift > clk_period / 2.0) begin
+            drift -= clk_period;
+          end
+          if (drift < -clk_period / 2.0) begin
+            drift += clk_period;
+          end
+          if (drift < 0.0) begin
+            drift = -drift;
+          end
+          if (16.0 * drift >= margin) begin
+            fail($sformatf("the clock phase moves %0.4f ns an APB cycle, too fast to keep a handshake clear of the core edges",
+                           drift));
+            return;
+          end
+          if (drift < 0.0005) begin
+            return;
+          end
+        end
+        if (phase >= margin && phase <= clk_period - margin) begin
+          return;
+        end
+        last_phase = phase;
+      end
+      fail("no APB edge came clear of the core clock's rising edges");
+    endtask
+
+    // Copy edge of a command written from an APB edge on an idle core, in core cycles after
+    // that edge, and the fall of pending after the write. A FLUSH holds prim_ready low from
+    // its copy edge, so the first edge that finds it low is the one after. The handshake is
+    // the same for every code, and for every APB edge clear of the core edges.
+    task time_copy_edge(output longint copy_offset, output longint pending_after_write);
+      longint start;
+      wait_idle();
+      wait_not_busy(400);
+      hold_prims();
+      apb_edge_clear_of_clk();
+      start = cycle;
+      ready_fall_cycle = -1;
+      ready_fall_watch = 1'b1;
+      reg_write(REG_COMMAND, 32'(CMD_FLUSH), 1'b0);
+      model.flush();
+      wait_not_pending();
+      ready_fall_watch = 1'b0;
+      pending_after_write = cycle - command_cycle;
+      release_prims();
+      wait_not_busy(400);
+      copy_offset = ready_fall_cycle - 1 - start;
+      if (ready_fall_cycle < 0) begin
+        fail("prim_ready never fell for a FLUSH");
+        copy_offset = 0;
+      end
+    endtask
+
+    // Write a SNAPSHOT from an APB edge clear of the core edges and offer a lone primitive a
+    // given number of core cycles after that edge
+    task snapshot_with_lone(input int offset, input bit [15:0] depth, output longint start,
+                            output longint accept_edge);
+      accept_cycles.delete();
+      log_accept_cycles = 1'b1;
+      apb_edge_clear_of_clk();
+      start = cycle;
+      fork
+        reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
+        begin
+          core_cycles(offset);
+          send(full_cover(100, 100, 40, 40, DIR_LESS, depth));
+          wait_sent();
+        end
+      join
+      log_accept_cycles = 1'b0;
+      accept_edge = accept_cycles[0];
+    endtask
+
+    // A SNAPSHOT with a lone primitive offered a given number of core cycles after the first
+    // APB edge of its write, optionally behind a window that holds a longer latency, then a
+    // second SNAPSHOT with nothing in flight. The lone primitive's acceptance and take-in are
+    // placed against the copy edge, and both copies are judged by those places alone.
+    task lone_across_copy(input int offset, input longint copy_offset, input bit behind_walk,
+                          output longint accept_place, output longint take_in_place);
       snapshot_t copied;
       snapshot_t later;
       latency_window_t closed_copy;
       latency_window_t closed_after;
       longint start;
-      longint span;
+      longint accept_edge;
+      longint copy_edge;
       longint latency;
-      longint first_latency;
-      longint lead;
-      longint first_lead;
-      int old_count;
-      int new_count;
-      int boundary;
-      bit steady;
+      longint prims_after;
       bit in_new;
-      bit previous_new;
+      bit counted;
+      string where;
+
+      if (behind_walk) begin
+        send_behind_walk(32, 20, 1, 16'h3000);
+        wait_idle();
+        model.latency_measured(window_least, cycle - window_first_accept);
+        window_first_accept = -1;
+        window_least = 0;
+      end
 
-      // time the handshake of an idle core from the write's first APB edge
+      // the lone primitive and the copy
+      window_mode = WINDOW_MANUAL;
+      snapshot_with_lone(offset, 16'h0100, start, accept_edge);
+      wait_not_pending();
+      read_counters(copied);
+      holding = copied;
       wait_idle();
-      wait_not_busy(400);
+
+      // a second copy with nothing in flight
+      hold_prims();
+      reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
+      wait_not_pending();
+      release_prims();
+      read_counters(later);
+      holding = later;
+      latency = later.lat_last;
+      if (latency < 1 || latency > LONE_LATENCY_LIMIT) begin
+        fail($sformatf("offset %0d: lone primitive's latency %0d", offset, latency));
+      end
+
+      // place the primitive against the copy edge
+      copy_edge = start + copy_offset;
+      accept_place = accept_edge - copy_edge;
+      take_in_place = accept_place + latency + TAKE_IN_CYCLES;
+      in_new = in_restarted_window(accept_edge + latency, copy_edge);
+      counted = counted_by_snapshot(accept_edge, copy_edge);
+      where = $sformatf("lone primitive accepted at copy edge %0d, taken in at %0d", accept_place,
+                        take_in_place);
+      note($sformatf("%s: LAT_LAST %0d then %0d, LAT_MAX %0d then %0d, PRIMS %0d then %0d", where,
+                     copied.lat_last, later.lat_last, copied.lat_max, later.lat_max,
+                     copied.prims, later.prims));
+
+      // judge both windows
+      if (in_new) begin
+        closed_copy = model.snapshot_restart();
+        model.latency_measured(latency, latency);
+        closed_after = model.snapshot_restart();
+      end else begin
+        model.latency_measured(latency, latency);
+        closed_copy = model.snapshot_restart();
+        closed_after = model.snapshot_restart();
+      end
+      if (behind_walk) begin
+        last_copy_lat_last = -1;
+      end
+      check_window(copied, closed_copy, $sformatf("%s, first copy", where));
+      check_window(later, closed_after, $sformatf("%s, second copy", where));
+      if (behind_walk && (longint'(copied.lat_last) == latency) == in_new) begin
+        fail($sformatf("%s: LAT_LAST copied as %0d, expected the latency of the %s", where,
+                       copied.lat_last, in_new ? "primitive behind the walk" : "lone primitive"));
+      end
+
+      // PRIMS counts every primitive accepted before the copy edge
+      prims_after = longint'(later.prims) - longint'(copied.prims);
+      if (prims_after != (counted ? 0 : 1)) begin
+        fail($sformatf("%s: PRIMS copied as %0d and then %0d, expected the primitive %s", where,
+                       copied.prims, later.prims, counted ? "in the first copy" : "in the second copy only"));
+      end
+      check_counters(later, "lone primitive across the copy");
+      window_mode = WINDOW_BOUNDED;
+    endtask
+
+    // A lone primitive stepped one core cycle at a time across a SNAPSHOT's copy, first
+    // behind a window that holds a longer latency, with its latency taken in from before the
+    // copy edge to after the restart edge, then with its acceptance stepped across the copy
+    // edge. The copy edge is timed by a FLUSH written, as every write of the sweep is, from
+    // an APB edge clear of the core edges.
+    task copy_cycle_sweep();
+      snapshot_t earlier;
+      latency_window_t closed;
+      longint copy_offset;
+      longint check_offset;
+      longint pending_after_write;
+      longint accept_place;
+      longint take_in_place;
+      longint first_take_in;
+      longint first_accept;
+      int old_count;
+      int new_count;
+      int offset;
+      bit copy_cycle_seen;
+      bit restart_cycle_seen;
+
+      time_copy_edge(copy_offset, pending_after_write);
+      note($sformatf("copy edge %0d core cycles after the first APB edge of the write, pending low %0d cycles after the write",
+                     copy_offset, pending_after_write));
+
+      // start from a window with nothing in it
       hold_prims();
-      @(posedge drive.apb_clk);
-      start = cycle;
       reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
       wait_not_pending();
-      span = cycle - start;
-      void'(close_window());
+      closed = close_window();
       release_prims();
       read_counters(earlier);
       holding = earlier;
-      last_copy_lat_last = earlier.lat_last;
-      note($sformatf("SNAPSHOT handshake of an idle core within %0d core cycles of its first APB edge",
-                     span));
+      check_window(earlier, closed, "SNAPSHOT before the copy cycle sweep");
 
+      // take-in stepped across the copy edge and the restart edge
       old_count = 0;
       new_count = 0;
-      boundary = -1;
-      steady = 1'b1;
-      previous_new = 1'b0;
-      first_latency = 0;
-      first_lead = 0;
-      for (int offset = 0; offset <= span && (boundary < 0 || offset <= boundary + 4); offset++) begin
-        send_behind_walk(32, 20, 1, 16'h3000);
-        wait_idle();
-        model.latency_measured(window_least, cycle - window_first_accept);
-        window_first_accept = -1;
-        window_least = 0;
-
-        // the lone primitive and the copy
-        window_mode = WINDOW_MANUAL;
-        accept_cycles.delete();
-        log_accept_cycles = 1'b1;
-        @(posedge drive.apb_clk);
-        start = cycle;
-        fork
-          reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
-          begin
-            core_cycles(offset);
-            send(full_cover(100, 100, 40, 40, DIR_LESS, 16'h0100));
-          end
-        join
-        wait_not_pending();
-        read_counters(copied);
-        holding = copied;
-        wait_idle();
-        log_accept_cycles = 1'b0;
-        lead = accept_cycles[0] - start - offset;
-
-        // a second copy with nothing in flight
-        hold_prims();
-        reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
-        wait_not_pending();
-        release_prims();
-        read_counters(later);
-        holding = later;
-        latency = later.lat_last;
-        if (latency < 1 || latency > LONE_LATENCY_LIMIT) begin
-          fail($sformatf("offset %0d: lone primitive's latency %0d", offset, latency));
-        end
-
-        // place the latency in the window that LAT_LAST shows, and judge both windows
-        in_new = copied.lat_last != latency;
-        if (in_new && copied.lat_last < walk_least) begin
-          fail($sformatf("offset %0d: LAT_LAST copied as %0d, neither the lone primitive's %0d nor at least %0d",
-                         offset, copied.lat_last, latency, walk_least));
-        end
-        if (in_new) begin
-          closed_copy = model.snapshot_copy();
-          model.latency_measured(latency, latency);
-          closed_after = model.snapshot_copy();
-        end else begin
-          model.latency_measured(latency, latency);
-          closed_copy = model.snapshot_copy();
-          closed_after = model.snapshot_copy();
-        end
-        last_copy_lat_last = -1;
-        check_window(copied, closed_copy, $sformatf("copy with the lone primitive at offset %0d",
-                                                   offset));
-        check_window(later, closed_after, $sformatf("copy after the lone primitive at offset %0d",
-                                                   offset));
-        check_counters(later, "copy cycle sweep");
-        window_mode = WINDOW_BOUNDED;
-
-        // the measurement crosses the copy once, at a fixed latency and acceptance
+      copy_cycle_seen = 1'b0;
+      restart_cycle_seen = 1'b0;
+      first_take_in = 0;
+      first_accept = 0;
+      for (offset = 0; offset <= copy_offset; offset++) begin
+        lone_across_copy(offset, copy_offset, 1'b1, accept_place, take_in_place);
         if (offset == 0) begin
-          first_latency = latency;
-          first_lead = lead;
-        end else if (latency != first_latency || lead != first_lead) begin
-          steady = 1'b0;
-        end
-        if (in_new && !previous_new && offset > 0) begin
-          boundary = offset;
-        end
-        if (!in_new && previous_new) begin
-          fail($sformatf("offset %0d: the latency fell back into the window before the copy",
-                         offset));
+          first_take_in = take_in_place;
+          first_accept = accept_place;
+          if (take_in_place > -1) begin
+            fail($sformatf("the first latency is taken in %0d cycles from the copy edge, too late for the sweep",
+                           take_in_place));
+          end
         end
-        previous_new = in_new;
-        if (in_new) begin
+        copy_cycle_seen |= take_in_place == 0;
+        restart_cycle_seen |= take_in_place == 1;
+        if (take_in_place > 0) begin
           new_count++;
         end else begin
           old_count++;
         end
+        if (take_in_place >= 2) begin
+          break;
+        end
+      end
+      note($sformatf("%0d latencies counted in the closing window, %0d in the new one", old_count,
+                     new_count));
+      if (!copy_cycle_seen || !restart_cycle_seen) begin
+        fail("no latency was taken in on the copy edge and on the restart edge");
       end
 
-      note($sformatf("%0d latencies counted before the copy, %0d after", old_count, new_count));
-      if (old_count == 0 || new_count == 0 || boundary < 0) begin
-        fail("the sweep did not move the measurement across the copy");
-      end else if (!steady) begin
-        fail("latency or acceptance changed over the sweep, so the copy cycle is not pinned");
-      end else begin
-        note($sformatf("offset %0d: a latency of %0d cycles measured in the cycle of the copy counted in the new window",
-                       boundary, first_latency));
+      // acceptance stepped across the copy edge
+      for (longint place = -2; place <= 1; place++) begin
+        offset = int'(place - first_accept);
+        if (offset < 0) begin
+          fail($sformatf("no offset accepts a primitive %0d cycles from the copy edge", place));
+          continue;
+        end
+        lone_across_copy(offset, copy_offset, 1'b0, accept_place, take_in_place);
+        if (accept_place != place) begin
+          fail($sformatf("offset %0d accepted the lone primitive at %0d from the copy edge, expected %0d",
+                         offset, accept_place, place));
+        end
+      end
+
+      // the copy edge must not have moved
+      time_copy_edge(check_offset, pending_after_write);
+      if (check_offset != copy_offset) begin
+        fail($sformatf("the copy edge moved from %0d to %0d cycles after the first APB edge",
+                       copy_offset, check_offset));
       end
       if (snapshot_watchers > 0) begin
-        note($sformatf("snapshot probe: %0d latencies measured in the cycle of a SNAPSHOT copy",
-                       copy_cycle_latencies));
-        if (copy_cycle_latencies == 0) begin
-          fail("no latency was measured in the cycle of a SNAPSHOT copy");
+        note($sformatf("snapshot probe: %0d latencies taken in on a SNAPSHOT copy edge, %0d on a restart edge",
+                       copy_cycle_latencies, restart_cycle_latencies));
+        if (copy_cycle_latencies == 0 || restart_cycle_latencies == 0) begin
+          fail("the probe saw no latency taken in on a copy edge or on a restart edge");
         end
       end
     endtask
 
-    // LAT_MAX restarts at each SNAPSHOT copy
+    // LAT_MAX restarts on the cycle after each SNAPSHOT copy
     task test_snapshot_window();
       snapshot_t values;
       int rows [3];
 
-      note("ID of revision 0x02");
+      note("ID of revision 0x03");
       expect_id(REG_ID, "ID");
       expect_id(REG_ID | 12'h002, "ID at byte address 2");
 
@@ -2496,7 +2633,7 @@ package hiz_bench_pkg;
       end
       run_clear(16'hFFFF, DIR_LESS);
 
-      note("latency measured in the cycle of the SNAPSHOT copy");
+      note("lone primitive stepped across the SNAPSHOT copy and the restart");
       copy_cycle_sweep();
       window_mode = WINDOW_UNKNOWN;
       drain_and_check("after the windows");
@@ -2540,10 +2677,10 @@ package hiz_bench_pkg;
       end
     endtask
 
-    // Dropped before the copy, a SNAPSHOT leaves the window going on. Copied and then
-    // dropped, or acknowledged, it has restarted it, and the APB reset has cleared the
-    // holding copies. A lone primitive after the reset tells the two apart, since it alone is
-    // in a restarted window.
+    // Dropped before the copy, a SNAPSHOT leaves the window going on. Once copied, it
+    // restarts the window on the next cycle whether the APB reset then drops it or not, and
+    // the reset clears the holding copies. A lone primitive after the reset tells the two
+    // apart, since it alone is in a restarted window.
     task snapshot_reset_point(input int delay, output bit restarted);
       snapshot_t follow;
       hiz_state continued;
@@ -2565,7 +2702,7 @@ package hiz_bench_pkg;
       hold_prims();
       continued = model.copy();
       copied = model.copy();
-      void'(copied.snapshot_copy());
+      void'(copied.snapshot_restart());
       continued.latency_measured(1, LONE_LATENCY_LIMIT);
       copied.latency_measured(1, LONE_LATENCY_LIMIT);
       reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
@@ -2573,8 +2710,8 @@ package hiz_bench_pkg;
       release_prims();
       read_counters(follow);
       holding = follow;
-      closed_continued = continued.snapshot_copy();
-      closed_copied = copied.snapshot_copy();
+      closed_continued = continued.snapshot_restart();
+      closed_copied = copied.snapshot_restart();
       restarted = 1'b0;
       if (follow.lat_max == follow.lat_last && lat_max_allowed(closed_copied, follow.lat_max)) begin
         model = copied;
@@ -2626,12 +2763,140 @@ package hiz_bench_pkg;
       window_mode = WINDOW_BOUNDED;
     endtask
 
+    // An APB reset a given number of core cycles after an idle core's SNAPSHOT write, with a
+    // lone primitive whose latency is taken in a given number of edges after the copy edge.
+    // The window has restarted whenever the reset's first apb_clk edge comes after the copy
+    // edge, acknowledged or not, and the closed window is lost with the holding copies.
+    task reset_after_copy(input int delay, input int offset, input longint copy_offset,
+                          input longint wanted_take_in, output bit restarted);
+      snapshot_t reset_values;
+      snapshot_t follow;
+      hiz_state continued;
+      hiz_state copied;
+      latency_window_t closed_continued;
+      latency_window_t closed_copied;
+      longint start;
+      longint reset_edge;
+      longint copy_edge;
+      longint accept_edge;
+      longint latency;
+      longint take_in_place;
+      bit in_new;
+      bit copy_first;
+      string where;
+
+      send_behind_walk(32, 20, 1, 16'h2400 + 16'(delay));
+      wait_idle();
+      model.latency_measured(window_least, cycle - window_first_accept);
+      window_first_accept = -1;
+      window_least = 0;
+      window_mode = WINDOW_MANUAL;
+
+      // the write, the lone primitive and the APB reset
+      accept_cycles.delete();
+      log_accept_cycles = 1'b1;
+      apb_edge_clear_of_clk();
+      start = cycle;
+      fork
+        begin
+          reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
+          core_cycles(delay);
+          assert_apb_reset();
+          wait (drive.apb_rst_n === 1'b0);
+          @(posedge drive.apb_clk);
+          reset_edge = cycle;
+          apb_cycles(1);
+          release_apb_reset();
+        end
+        begin
+          core_cycles(offset);
+          send(full_cover(100, 100, 40, 40, DIR_LESS, 16'h0300));
+          wait_sent();
+        end
+      join
+      log_accept_cycles = 1'b0;
+      accept_edge = accept_cycles[0];
+      wait_not_busy(400);
+      expect_status(STATUS_PENDING, 1'b0, "pending after APB reset");
+      read_counters(reset_values);
+      if (reset_values != '0) begin
+        fail($sformatf("holding copies %p after an APB reset, expected zeros", reset_values));
+      end
+
+      // the next SNAPSHOT with nothing in flight
+      wait_idle();
+      hold_prims();
+      reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
+      wait_not_pending();
+      release_prims();
+      read_counters(follow);
+      holding = follow;
+      latency = follow.lat_last;
+      if (latency < 1 || latency > LONE_LATENCY_LIMIT) begin
+        fail($sformatf("LAT_LAST %0d after a lone primitive", follow.lat_last));
+      end
+
+      // place the latency against the copy edge
+      copy_edge = start + copy_offset;
+      take_in_place = accept_edge + latency + TAKE_IN_CYCLES - copy_edge;
+      in_new = in_restarted_window(accept_edge + latency, copy_edge);
+      copy_first = reset_edge >= copy_edge;
+      where = $sformatf("APB reset %0d cycles after SNAPSHOT, first apb_clk edge at copy edge %0d, latency taken in at %0d",
+                        delay, reset_edge - copy_edge, take_in_place);
+      if (take_in_place != wanted_take_in) begin
+        fail($sformatf("%s, expected at %0d", where, wanted_take_in));
+      end
+
+      // windows if the copy came first, and if the reset dropped the request before it
+      continued = model.copy();
+      copied = model.copy();
+      continued.latency_measured(latency, latency);
+      if (in_new) begin
+        void'(copied.snapshot_restart());
+        copied.latency_measured(latency, latency);
+      end else begin
+        copied.latency_measured(latency, latency);
+        void'(copied.snapshot_restart());
+      end
+      closed_continued = continued.snapshot_restart();
+      closed_copied = copied.snapshot_restart();
+      restarted = 1'b0;
+      if (lat_max_allowed(closed_copied, follow.lat_max)) begin
+        model = copied;
+        restarted = 1'b1;
+      end else if (!copy_first && lat_max_allowed(closed_continued, follow.lat_max)) begin
+        model = continued;
+      end else begin
+        model = copied;
+        fail($sformatf("%s: LAT_MAX %0d, LAT_LAST %0d, expected %s after the restart%s", where,
+                       follow.lat_max, follow.lat_last,
+                       closed_copied.measured ? $sformatf("%0d to %0d", closed_copied.low,
+                                                          closed_copied.high) : "0",
+                       copy_first ? "" : $sformatf(", or %0d to %0d without it",
+                                                   closed_continued.low, closed_continued.high)));
+      end
+      note($sformatf("%s: LAT_MAX %0d, LAT_LAST %0d, window %s", where, follow.lat_max,
+                     follow.lat_last, restarted ? "restarted" : "went on"));
+      last_copy_lat_last = follow.lat_last;
+      check_counters(follow, "SNAPSHOT after an APB reset");
+      window_mode = WINDOW_BOUNDED;
+    endtask
+
     // APB reset across a SNAPSHOT's handshake, first in coarse steps over the whole wait for
-    // the CLEAR ahead, then at each core cycle around the copy and the acknowledge
+    // the CLEAR ahead, then at each core cycle around the copy and the acknowledge, and last
+    // at each core cycle from the write of an idle core's SNAPSHOT to past its acknowledge
     task test_snapshot_apb_reset();
       snapshot_t values;
       snapshot_t follow;
+      latency_window_t closed;
       longint span;
+      longint copy_offset;
+      longint pending_after_write;
+      longint accept_place;
+      longint take_in_place;
+      longint wanted;
+      int idle_restarts;
+      int idle_tries;
       int step;
       int restarted_count;
       int tries;
@@ -2664,11 +2929,11 @@ package hiz_bench_pkg;
       reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
       wait_not_pending();
       span = cycle - command_cycle + 10;
-      void'(close_window());
+      closed = close_window();
       release_prims();
       read_counters(values);
       holding = values;
-      last_copy_lat_last = values.lat_last;
+      check_window(values, closed, "SNAPSHOT behind a CLEAR");
       step = int'((span + 11) / 12);
       note($sformatf("SNAPSHOT behind a CLEAR ends within %0d cycles of its write, coarse step %0d",
                      span, step));
@@ -2751,6 +3016,37 @@ package hiz_bench_pkg;
         end
       end
 
+      // An idle core copies a SNAPSHOT before an APB reset that follows the write can reach
+      // it, so each of these resets finds the window restarted. The offset of the lone
+      // primitive comes from one placed without a reset.
+      note("APB reset across an idle core's SNAPSHOT, with a latency taken in on the copy edge or the restart edge");
+      run_clear(16'hFFFF, DIR_LESS);
+      time_copy_edge(copy_offset, pending_after_write);
+      lone_across_copy(0, copy_offset, 1'b0, accept_place, take_in_place);
+      note($sformatf("copy edge %0d cycles after the first APB edge of the write, pending low %0d cycles after the write",
+                     copy_offset, pending_after_write));
+      idle_restarts = 0;
+      idle_tries = 0;
+      for (int delay = 0; delay <= pending_after_write + 5; delay++) begin
+        wanted = delay % 2;
+        if (wanted < take_in_place) begin
+          fail($sformatf("no offset takes a latency in %0d cycles from the copy edge", wanted));
+          break;
+        end
+        reset_after_copy(delay, int'(wanted - take_in_place), copy_offset, wanted, restarted);
+        idle_tries++;
+        idle_restarts += restarted;
+      end
+      note($sformatf("%0d of %0d APB resets after an idle core's SNAPSHOT write found the window restarted",
+                     idle_restarts, idle_tries));
+      if (snapshot_watchers > 0) begin
+        note($sformatf("snapshot probe: %0d SNAPSHOTs dropped after the copy, %0d latencies taken in on a copy edge, %0d on a restart edge",
+                       copied_snapshot_drops, copy_cycle_latencies, restart_cycle_latencies));
+        if (copy_cycle_latencies == 0 || restart_cycle_latencies == 0) begin
+          fail("the probe saw no latency taken in on a copy edge or on a restart edge");
+        end
+      end
+
       note("APB reset after a SNAPSHOT has completed");
       send_behind_walk(32, 20, 1, 16'h1F00);
       wait_idle();
diff --git a/tb/probes/hiz_snapshot_watch.sv b/tb/probes/hiz_snapshot_watch.sv
index a953d6b..9c9d640 100644
--- a/tb/probes/hiz_snapshot_watch.sv
+++ b/tb/probes/hiz_snapshot_watch.sv
@@ -1,4 +1,4 @@
-// SNAPSHOT copy watcher
+// SNAPSHOT copy and restart watcher
 module hiz_snapshot_watch
   import hiz_pkg::*;
 (
@@ -6,6 +6,7 @@ module hiz_snapshot_watch
   input logic       rst_n,
   input logic       copy_now,
   input logic       discard_now,
+  input logic       snapshot_restart,
   input logic [2:0] command_code,
   input logic [2:0] code,
   input logic       measured_valid
@@ -21,6 +22,9 @@ module hiz_snapshot_watch
       if (copy_now === 1'b1 && command_code === CMD_SNAPSHOT && measured_valid === 1'b1) begin
         hiz_bench_pkg::copy_cycle_latencies++;
       end
+      if (snapshot_restart === 1'b1 && measured_valid === 1'b1) begin
+        hiz_bench_pkg::restart_cycle_latencies++;
+      end
       if (discard_now === 1'b1 && code === CMD_SNAPSHOT) begin
         hiz_bench_pkg::copied_snapshot_drops++;
       end
@@ -30,11 +34,12 @@ module hiz_snapshot_watch
 endmodule
 
 bind hiz_core_ctrl hiz_snapshot_watch u_snapshot_watch (
-  .clk            (clk),
-  .rst_n          (rst_n),
-  .copy_now       (copy_now),
-  .discard_now    (discard_now),
-  .command_code   (command_code),
-  .code           (code),
-  .measured_valid (measured_valid)
+  .clk              (clk),
+  .rst_n            (rst_n),
+  .copy_now         (copy_now),
+  .discard_now      (discard_now),
+  .snapshot_restart (snapshot_restart),
+  .command_code     (command_code),
+  .code             (code),
+  .measured_valid   (measured_valid)
 );
