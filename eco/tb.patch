diff --git a/tb/hiz_bench.sv b/tb/hiz_bench.sv
index ee9abd0..99ea6c5 100644
--- a/tb/hiz_bench.sv
+++ b/tb/hiz_bench.sv
@@ -19,6 +19,18 @@ package hiz_bench_pkg;
   // resident entries of each slice, as the specification sets them
   localparam int RESIDENT_WORDS = 13;
 
+  // identification of the base and of revision 0x02
+  localparam logic [31:0] ID_BASE = 32'h4849_5A01;
+  localparam logic [31:0] ID_REVISION_2 = 32'h4849_5A02;
+
+  // how the bench bounds the latencies of a LAT_MAX window
+  localparam int WINDOW_UNKNOWN = 0;
+  localparam int WINDOW_BOUNDED = 1;
+  localparam int WINDOW_MANUAL = 2;
+
+  // a lone primitive on an idle core meets no contention
+  localparam int LONE_LATENCY_LIMIT = 12;
+
   // core-cycle offsets of the primitives after the FLUSH write in the two-copy case
   localparam int TWO_COPY_FIRST = 9;
   localparam int TWO_COPY_LAST = 16;
@@ -29,6 +41,11 @@ package hiz_bench_pkg;
   longint two_copy_cycles = 0;
   longint retiring_fill_cycles = 0;
 
+  // SNAPSHOT copy events, counted only when the snapshot probe is compiled in
+  int snapshot_watchers = 0;
+  longint copy_cycle_latencies = 0;
+  longint copied_snapshot_drops = 0;
+
   class hiz_bench;
 
     // The top applies these pin values, data at the falling edge of its clock and resets at
@@ -99,6 +116,15 @@ package hiz_bench_pkg;
     longint longest_pending = 0;
     int reset_status_reads = 0;
 
+    // LAT_MAX windows of revision 0x02
+    bit revision_checks = 1'b0;
+    int window_mode = WINDOW_UNKNOWN;
+    longint window_first_accept = -1;
+    longint window_least = 0;
+    longint walk_least = 0;
+    longint last_copy_lat_last = -1;
+    longint ready_low_cycles = 0;
+
     // Reporting
 
     function void note(string message);
@@ -128,6 +154,9 @@ package hiz_bench_pkg;
         accepted_since_reset = 0;
         ready_rise_cycle = -1;
         first_take_cycle = -1;
+        window_first_accept = -1;
+        window_least = 0;
+        last_copy_lat_last = -1;
       end
     endtask
 
@@ -140,6 +169,9 @@ package hiz_bench_pkg;
         @(posedge drive.clk);
         cycle++;
         taken = (drive.prim_valid === 1'b1) && (sense.prim_ready === 1'b1);
+        if (drive.rst_n === 1'b1 && sense.prim_ready === 1'b0) begin
+          ready_low_cycles++;
+        end
         check_core_reset();
         take_primitive(taken);
         take_beat();
@@ -215,6 +247,16 @@ package hiz_bench_pkg;
         accept_cycles.push_back(cycle);
       end
       walk_end = ((walk_end > cycle) ? walk_end : cycle) + box_quads(drive.prim_data);
+      if (window_mode == WINDOW_BOUNDED) begin
+        if (window_first_accept < 0) begin
+          window_first_accept = cycle;
+        end
+        if (window_least < 1) begin
+          window_least = 1;
+        end
+      end else if (window_mode == WINDOW_UNKNOWN) begin
+        model.latencies_unknown();
+      end
       if (model_paused) begin
         paused_log.push_back(drive.prim_data);
       end else begin
@@ -621,13 +663,65 @@ package hiz_bench_pkg;
       reg_read(REG_LAT_MAX, values.lat_max);
     endtask
 
+    // Close the model's LAT_MAX window at a SNAPSHOT copy, which falls between the write and
+    // the fall of pending. A primitive still walking at the write may land on either side.
+    function latency_window_t close_window();
+      latency_window_t closed;
+      bit in_flight;
+      in_flight = command_cycle < walk_end + 60;
+      if (window_mode == WINDOW_BOUNDED && window_first_accept >= 0) begin
+        model.latency_measured(window_least, cycle - window_first_accept);
+      end
+      window_first_accept = -1;
+      window_least = 0;
+      if (in_flight) begin
+        model.latencies_unknown();
+      end
+      closed = model.snapshot_copy();
+      if (in_flight) begin
+        model.latencies_unknown();
+      end
+      return closed;
+    endfunction
+
+    // Check LAT_MAX against the window that the copy closed, and LAT_LAST against the copy
+    // before it. Only runs of revision 0x02's checks judge the window.
+    function void check_window(snapshot_t values, latency_window_t closed, string what);
+      if (revision_checks) begin
+        if (!lat_max_allowed(closed, values.lat_max)) begin
+          if (closed.unknown) begin
+            fail($sformatf("%s: LAT_MAX %0d, expected 0 or at least %0d", what, values.lat_max,
+                           closed.low));
+          end else if (closed.measured == 0) begin
+            fail($sformatf("%s: LAT_MAX %0d with no latency measured since the last copy", what,
+                           values.lat_max));
+          end else begin
+            fail($sformatf("%s: LAT_MAX %0d, expected %0d to %0d", what, values.lat_max,
+                           closed.low, closed.high));
+          end
+        end
+        if (!closed.unknown && closed.measured == 0 && last_copy_lat_last >= 0 &&
+            longint'(values.lat_last) != last_copy_lat_last) begin
+          fail($sformatf("%s: LAT_LAST %0d after %0d, with no latency measured in between", what,
+                         values.lat_last, last_copy_lat_last));
+        end
+        if (!closed.unknown && closed.measured > 0 && values.lat_last == 0) begin
+          fail($sformatf("%s: LAT_LAST 0 after a window with a latency in it", what));
+        end
+      end
+      last_copy_lat_last = values.lat_last;
+    endfunction
+
     task run_snapshot(output snapshot_t values);
+      latency_window_t closed;
       hold_prims();
       reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
       wait_not_pending();
+      closed = close_window();
       release_prims();
       read_counters(values);
       holding = values;
+      check_window(values, closed, "SNAPSHOT");
     endtask
 
     function bit in_range(logic [31:0] value, longint low, longint high);
@@ -653,12 +747,20 @@ package hiz_bench_pkg;
         fail($sformatf("%s: MISSES %0d, expected %0d to %0d", where, values.misses,
                        count.misses_min, count.misses_max));
       end
-      if (values.lat_max < values.lat_last) begin
+      if (values.lat_max != 0 && values.lat_max < values.lat_last) begin
         fail($sformatf("%s: LAT_MAX %0d below LAT_LAST %0d", where, values.lat_max,
                        values.lat_last));
       end
     endfunction
 
+    // Revision 0x02 reads LAT_MAX 0 once a SNAPSHOT follows one with no latency in between
+    function bit counters_settled(snapshot_t values, snapshot_t previous);
+      return values.prims == previous.prims && values.quads == previous.quads &&
+             values.hits == previous.hits && values.misses == previous.misses &&
+             values.lat_last == previous.lat_last &&
+             (values.lat_max == previous.lat_max || values.lat_max == 0);
+    endfunction
+
     // Wait for the walk, then snapshot until two snapshots agree
     task drain(output snapshot_t values);
       snapshot_t previous;
@@ -669,7 +771,7 @@ package hiz_bench_pkg;
       run_snapshot(previous);
       for (int i = 0; i < 200; i++) begin
         run_snapshot(values);
-        if (values == previous &&
+        if (counters_settled(values, previous) &&
             longint'(values.prims) == (model.count.prims & 32'hFFFF_FFFF)) begin
           return;
         end
@@ -701,7 +803,7 @@ package hiz_bench_pkg;
 
     // Register checks after a reset of both domains
     task check_reset_registers();
-      reg_expect(REG_ID, ID_VALUE, "ID");
+      expect_id(REG_ID, "ID");
       reg_expect(REG_TARGET, TARGET_RESET, "TARGET");
       reg_expect(REG_CLEAR, CLEAR_RESET, "CLEAR");
       reg_expect(REG_STATUS, 32'h0, "STATUS");
@@ -715,6 +817,15 @@ package hiz_bench_pkg;
 
     // Checks used by several tests
 
+    // The base reads ID_BASE. Runs of revision 0x02's own checks take nothing else.
+    task expect_id(input logic [11:0] address, input string what);
+      logic [31:0] value;
+      reg_read(address, value);
+      if (value !== ID_REVISION_2 && (revision_checks || value !== ID_BASE)) begin
+        fail($sformatf("%s reads %h, expected %h", what, value, ID_REVISION_2));
+      end
+    endtask
+
     function void model_expect(int bx, int by, int value, string what);
       if (model.read_block(bx, by) != 16'(value)) begin
         fail($sformatf("model gives %h for block (%0d, %0d), %s expects %h",
@@ -752,12 +863,15 @@ package hiz_bench_pkg;
       snapshot_t values;
       counters_t low;
       counters_t high;
+      latency_window_t closed;
       low = model.count;
       reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
       wait_not_pending();
+      closed = close_window();
       high = model.count;
       read_counters(values);
       holding = values;
+      check_window(values, closed, "SNAPSHOT in mid-traffic");
       if (!in_range(values.prims, low.prims, high.prims)) begin
         fail($sformatf("PRIMS %0d outside %0d to %0d", values.prims, low.prims, high.prims));
       end
@@ -771,13 +885,12 @@ package hiz_bench_pkg;
       if (longint'(values.misses) > high.misses_max) begin
         fail($sformatf("MISSES %0d above %0d", values.misses, high.misses_max));
       end
-      if (values.lat_max < values.lat_last) begin
+      if (values.lat_max != 0 && values.lat_max < values.lat_last) begin
         fail("LAT_MAX below LAT_LAST");
       end
       if (snapshot_since_reset) begin
         if (values.prims < last_snapshot.prims || values.quads < last_snapshot.quads ||
-            values.hits < last_snapshot.hits || values.misses < last_snapshot.misses ||
-            values.lat_max < last_snapshot.lat_max) begin
+            values.hits < last_snapshot.hits || values.misses < last_snapshot.misses) begin
           fail($sformatf("a counter went back: %p after %p", values, last_snapshot));
         end
       end
@@ -1253,6 +1366,7 @@ package hiz_bench_pkg;
         if (shown && match_index < 0) begin
           match_index = k;
           model = candidate;
+          model.latencies_unknown();
         end else if (shown) begin
           model.widen_counts(candidate.count);
         end
@@ -1320,6 +1434,7 @@ package hiz_bench_pkg;
     task test_commands();
       logic [11:0] unmapped [7];
       logic [31:0] value;
+      snapshot_t values;
       hiz_state base;
       hiz_state ran;
       bit acknowledged;
@@ -1334,12 +1449,12 @@ package hiz_bench_pkg;
         reg_expect(unmapped[i], 32'h0, "unmapped address");
       end
       reg_write(REG_ID, 32'h0, 1'b0);
-      reg_expect(REG_ID, ID_VALUE, "ID after a write");
+      expect_id(REG_ID, "ID after a write");
       reg_write(REG_PRIMS, 32'h1234, 1'b0);
       reg_write(REG_LAT_MAX, 32'h1234, 1'b0);
       reg_expect(REG_PRIMS, 32'h0, "PRIMS after a write");
       reg_expect(REG_LAT_MAX, 32'h0, "LAT_MAX after a write");
-      reg_expect(REG_ID | 12'h003, ID_VALUE, "ID at byte address 3");
+      expect_id(REG_ID | 12'h003, "ID at byte address 3");
       reg_write(REG_TARGET | 12'h002, 32'h0004_0002, 1'b0);
       target_register = 32'h0004_0002;
       reg_expect(REG_TARGET, 32'h0004_0002, "TARGET written at byte address 0x00E");
@@ -1468,6 +1583,11 @@ package hiz_bench_pkg;
       rdo_ready_percent = 100;
       drain_and_check("commands");
 
+      note("one primitive and a SNAPSHOT, so that LAT_MAX holds a latency");
+      send(full_cover(3, 3, 3, 3, DIR_LESS, 16'h0E00));
+      wait_idle();
+      run_snapshot(values);
+
       note("unmapped addresses beside every register, with the counters non-zero");
       check_address_aliases();
     endtask
@@ -1475,7 +1595,7 @@ package hiz_bench_pkg;
     // Core resets
     task apb_checks_in_core_reset();
       snapshot_t values;
-      reg_expect(REG_ID, ID_VALUE, "ID in core reset");
+      expect_id(REG_ID, "ID in core reset");
       expect_status(STATUS_CORE_RESET, 1'b1, "core_reset in core reset");
       expect_status(STATUS_VALID, 1'b0, "valid in core reset");
       set_target(4, 4);
@@ -2112,6 +2232,547 @@ package hiz_bench_pkg;
       run_read(full ? 32 : 8, full ? 128 : 32);
     endtask
 
+    // LAT_MAX windows of revision 0x02
+
+    // Queue a one-quad primitive right behind a full cover of the given quads. The walk takes
+    // one quad a cycle, so the second primitive's latency is at least the walk still ahead at
+    // its acceptance, far above that of any lone primitive.
+    task send_behind_walk(input int columns, input int row, input int rows, input bit [15:0] depth);
+      longint ahead;
+      accept_cycles.delete();
+      log_accept_cycles = 1'b1;
+      send(full_cover(0, columns - 1, row, row + rows - 1, DIR_LESS, depth));
+      send(full_cover(100, 100, row + rows, row + rows, DIR_LESS, depth));
+      wait_sent();
+      log_accept_cycles = 1'b0;
+      ahead = accept_cycles[0] + longint'(columns * rows) - accept_cycles[1];
+      if (ahead < LONE_LATENCY_LIMIT + 1) begin
+        fail($sformatf("only %0d quads of walk ahead of the second primitive", ahead));
+      end
+      walk_least = ahead;
+      if (ahead > window_least) begin
+        window_least = ahead;
+      end
+    endtask
+
+    task window_snapshot(output snapshot_t values, input string what);
+      run_snapshot(values);
+      note($sformatf("%s: LAT_LAST %0d, LAT_MAX %0d", what, values.lat_last, values.lat_max));
+      check_counters(values, what);
+    endtask
+
+    // A primitive accepted a chosen number of core cycles after the first APB edge of a
+    // SNAPSHOT write. The core copies the command a fixed number of its cycles after that
+    // edge, and a lone primitive's latency does not change, so each step of the offset moves
+    // the measurement one cycle across the copy. LAT_LAST in the copy shows on which side it
+    // fell. The window that the copy closes holds a longer latency, which must not reach the
+    // next window.
+    task copy_cycle_sweep();
+      snapshot_t earlier;
+      snapshot_t copied;
+      snapshot_t later;
+      latency_window_t closed_copy;
+      latency_window_t closed_after;
+      longint start;
+      longint span;
+      longint latency;
+      longint first_latency;
+      longint lead;
+      longint first_lead;
+      int old_count;
+      int new_count;
+      int boundary;
+      bit steady;
+      bit in_new;
+      bit previous_new;
+
+      // time the handshake of an idle core from the write's first APB edge
+      wait_idle();
+      wait_not_busy(400);
+      hold_prims();
+      @(posedge drive.apb_clk);
+      start = cycle;
+      reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
+      wait_not_pending();
+      span = cycle - start;
+      void'(close_window());
+      release_prims();
+      read_counters(earlier);
+      holding = earlier;
+      last_copy_lat_last = earlier.lat_last;
+      note($sformatf("SNAPSHOT handshake of an idle core within %0d core cycles of its first APB edge",
+                     span));
+
+      old_count = 0;
+      new_count = 0;
+      boundary = -1;
+      steady = 1'b1;
+      previous_new = 1'b0;
+      first_latency = 0;
+      first_lead = 0;
+      for (int offset = 0; offset <= span && (boundary < 0 || offset <= boundary + 4); offset++) begin
+        send_behind_walk(32, 20, 1, 16'h3000);
+        wait_idle();
+        model.latency_measured(window_least, cycle - window_first_accept);
+        window_first_accept = -1;
+        window_least = 0;
+
+        // the lone primitive and the copy
+        window_mode = WINDOW_MANUAL;
+        accept_cycles.delete();
+        log_accept_cycles = 1'b1;
+        @(posedge drive.apb_clk);
+        start = cycle;
+        fork
+          reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
+          begin
+            core_cycles(offset);
+            send(full_cover(100, 100, 40, 40, DIR_LESS, 16'h0100));
+          end
+        join
+        wait_not_pending();
+        read_counters(copied);
+        holding = copied;
+        wait_idle();
+        log_accept_cycles = 1'b0;
+        lead = accept_cycles[0] - start - offset;
+
+        // a second copy with nothing in flight
+        hold_prims();
+        reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
+        wait_not_pending();
+        release_prims();
+        read_counters(later);
+        holding = later;
+        latency = later.lat_last;
+        if (latency < 1 || latency > LONE_LATENCY_LIMIT) begin
+          fail($sformatf("offset %0d: lone primitive's latency %0d", offset, latency));
+        end
+
+        // place the latency in the window that LAT_LAST shows, and judge both windows
+        in_new = copied.lat_last != latency;
+        if (in_new && copied.lat_last < walk_least) begin
+          fail($sformatf("offset %0d: LAT_LAST copied as %0d, neither the lone primitive's %0d nor at least %0d",
+                         offset, copied.lat_last, latency, walk_least));
+        end
+        if (in_new) begin
+          closed_copy = model.snapshot_copy();
+          model.latency_measured(latency, latency);
+          closed_after = model.snapshot_copy();
+        end else begin
+          model.latency_measured(latency, latency);
+          closed_copy = model.snapshot_copy();
+          closed_after = model.snapshot_copy();
+        end
+        last_copy_lat_last = -1;
+        check_window(copied, closed_copy, $sformatf("copy with the lone primitive at offset %0d",
+                                                   offset));
+        check_window(later, closed_after, $sformatf("copy after the lone primitive at offset %0d",
+                                                   offset));
+        check_counters(later, "copy cycle sweep");
+        window_mode = WINDOW_BOUNDED;
+
+        // the measurement crosses the copy once, at a fixed latency and acceptance
+        if (offset == 0) begin
+          first_latency = latency;
+          first_lead = lead;
+        end else if (latency != first_latency || lead != first_lead) begin
+          steady = 1'b0;
+        end
+        if (in_new && !previous_new && offset > 0) begin
+          boundary = offset;
+        end
+        if (!in_new && previous_new) begin
+          fail($sformatf("offset %0d: the latency fell back into the window before the copy",
+                         offset));
+        end
+        previous_new = in_new;
+        if (in_new) begin
+          new_count++;
+        end else begin
+          old_count++;
+        end
+      end
+
+      note($sformatf("%0d latencies counted before the copy, %0d after", old_count, new_count));
+      if (old_count == 0 || new_count == 0 || boundary < 0) begin
+        fail("the sweep did not move the measurement across the copy");
+      end else if (!steady) begin
+        fail("latency or acceptance changed over the sweep, so the copy cycle is not pinned");
+      end else begin
+        note($sformatf("offset %0d: a latency of %0d cycles measured in the cycle of the copy counted in the new window",
+                       boundary, first_latency));
+      end
+      if (snapshot_watchers > 0) begin
+        note($sformatf("snapshot probe: %0d latencies measured in the cycle of a SNAPSHOT copy",
+                       copy_cycle_latencies));
+        if (copy_cycle_latencies == 0) begin
+          fail("no latency was measured in the cycle of a SNAPSHOT copy");
+        end
+      end
+    endtask
+
+    // LAT_MAX restarts at each SNAPSHOT copy
+    task test_snapshot_window();
+      snapshot_t values;
+      int rows [3];
+
+      note("ID of revision 0x02");
+      expect_id(REG_ID, "ID");
+      expect_id(REG_ID | 12'h002, "ID at byte address 2");
+
+      run_clear(16'hFFFF, DIR_LESS);
+      drain_and_check("before the windows");
+      window_mode = WINDOW_BOUNDED;
+
+      note("windows with a falling greatest latency, one SNAPSHOT after each");
+      rows = '{16, 4, 1};
+      foreach (rows[i]) begin
+        send_behind_walk(128, 20 * i, rows[i], 16'h4000 - 16'(i));
+        wait_idle();
+        window_snapshot(values, $sformatf("window behind %0d quads", 128 * rows[i]));
+        if (values.lat_max !== values.lat_last) begin
+          fail($sformatf("LAT_MAX %0d is not the latency %0d of the primitive that waited",
+                         values.lat_max, values.lat_last));
+        end
+      end
+
+      note("window of lone primitives");
+      for (int i = 0; i < 3; i++) begin
+        send_after((i == 0) ? 0 : 40, full_cover(10 + i, 10 + i, 40, 40, DIR_LESS, 16'h3000));
+      end
+      wait_idle();
+      window_snapshot(values, "lone primitives");
+      if (values.lat_max > LONE_LATENCY_LIMIT) begin
+        fail($sformatf("LAT_MAX %0d over lone primitives, limit %0d", values.lat_max,
+                       LONE_LATENCY_LIMIT));
+      end
+
+      note("SNAPSHOTs with no latency measured since the last one");
+      for (int i = 0; i < 2; i++) begin
+        window_snapshot(values, "no latency since the last SNAPSHOT");
+      end
+
+      note("greatest latency ahead of the last one, with a FLUSH and a READ between");
+      send_behind_walk(128, 30, 2, 16'h3800);
+      wait_idle();
+      run_flush();
+      run_read(1, 2);
+      send(full_cover(12, 12, 40, 40, DIR_LESS, 16'h2F00));
+      wait_idle();
+      window_snapshot(values, "walk, FLUSH, READ, lone primitive");
+      if (values.lat_last > LONE_LATENCY_LIMIT || values.lat_max < walk_least) begin
+        fail($sformatf("LAT_MAX %0d and LAT_LAST %0d, expected at least %0d and at most %0d",
+                       values.lat_max, values.lat_last, walk_least, LONE_LATENCY_LIMIT));
+      end
+
+      note("random primitives, each window behind a longer one");
+      for (int round = 0; round < 3; round++) begin
+        send_behind_walk(128, 0, 16, 16'h3000 + 16'(round));
+        wait_idle();
+        window_snapshot(values, "window behind 2048 quads");
+        for (int i = 0; i < 8; i++) begin
+          send(random_primitive(0, 16, 0, 8, random_dir(DIR_LESS, 20)));
+        end
+        wait_idle();
+        window_snapshot(values, "random primitives");
+      end
+      run_read(4, 16);
+
+      note("core reset restarts the window");
+      send_behind_walk(128, 20, 4, 16'h2800);
+      wait_idle();
+      assert_core_reset();
+      apb_cycles(2);
+      expect_id(REG_ID, "ID in core reset");
+      release_core_reset();
+      restart_core();
+      window_snapshot(values, "first SNAPSHOT after a core reset");
+      send(full_cover(12, 12, 41, 41, DIR_LESS, 16'h2E00));
+      wait_idle();
+      window_snapshot(values, "lone primitive after a core reset");
+      if (values.lat_max > LONE_LATENCY_LIMIT) begin
+        fail($sformatf("LAT_MAX %0d after a core reset and a lone primitive", values.lat_max));
+      end
+      run_clear(16'hFFFF, DIR_LESS);
+
+      note("latency measured in the cycle of the SNAPSHOT copy");
+      copy_cycle_sweep();
+      window_mode = WINDOW_UNKNOWN;
+      drain_and_check("after the windows");
+    endtask
+
+    // A command written while a CLEAR still runs, and an APB reset a given number of core
+    // cycles after its write. The core copies the command only once the CLEAR has finished,
+    // a fixed time after the write. The copy of a CLEAR holds prim_ready low and that of a
+    // SNAPSHOT does not, so the cycles with prim_ready low show whether it was copied.
+    task reset_behind_clear(input logic [2:0] code, input int delay, output bit ready_fell);
+      longint low_cycles;
+      snapshot_t reset_values;
+      send_behind_walk(32, 20, 1, 16'h2000 + 16'(delay));
+      wait_idle();
+      hold_prims();
+      model.latency_measured(window_least, cycle - window_first_accept);
+      window_first_accept = -1;
+      window_least = 0;
+      window_mode = WINDOW_MANUAL;
+
+      set_clear(16'hFFFF, DIR_LESS);
+      reg_write(REG_COMMAND, 32'(CMD_CLEAR), 1'b0);
+      model.clear(16'hFFFF, DIR_LESS);
+      wait_not_pending();
+      set_clear(16'h5A5A, DIR_LESS);
+      low_cycles = ready_low_cycles;
+      reg_write(REG_COMMAND, 32'(code), 1'b0);
+      core_cycles(delay);
+      assert_apb_reset();
+      apb_cycles(2);
+      release_apb_reset();
+      wait_not_busy(400);
+      ready_fell = ready_low_cycles != low_cycles;
+      expect_status(STATUS_PENDING, 1'b0, "pending after APB reset");
+      read_counters(reset_values);
+      if (reset_values != '0) begin
+        fail($sformatf("holding copies %p after an APB reset, expected zeros", reset_values));
+      end
+      if (delay % 8 == 0) begin
+        expect_id(REG_ID, "ID after an APB reset");
+      end
+    endtask
+
+    // Dropped before the copy, a SNAPSHOT leaves the window going on. Copied and then
+    // dropped, or acknowledged, it has restarted it, and the APB reset has cleared the
+    // holding copies. A lone primitive after the reset tells the two apart, since it alone is
+    // in a restarted window.
+    task snapshot_reset_point(input int delay, output bit restarted);
+      snapshot_t follow;
+      hiz_state continued;
+      hiz_state copied;
+      latency_window_t closed_continued;
+      latency_window_t closed_copied;
+      bit ready_fell;
+
+      reset_behind_clear(CMD_SNAPSHOT, delay, ready_fell);
+      if (ready_fell) begin
+        fail($sformatf("prim_ready fell for a SNAPSHOT written %0d cycles before an APB reset",
+                       delay));
+      end
+
+      // a lone primitive, then the next SNAPSHOT
+      release_prims();
+      send(full_cover(100, 100, 42, 42, DIR_LESS, 16'h0200));
+      wait_idle();
+      hold_prims();
+      continued = model.copy();
+      copied = model.copy();
+      void'(copied.snapshot_copy());
+      continued.latency_measured(1, LONE_LATENCY_LIMIT);
+      copied.latency_measured(1, LONE_LATENCY_LIMIT);
+      reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
+      wait_not_pending();
+      release_prims();
+      read_counters(follow);
+      holding = follow;
+      closed_continued = continued.snapshot_copy();
+      closed_copied = copied.snapshot_copy();
+      restarted = 1'b0;
+      if (follow.lat_max == follow.lat_last && lat_max_allowed(closed_copied, follow.lat_max)) begin
+        model = copied;
+        restarted = 1'b1;
+      end else if (follow.lat_max > follow.lat_last &&
+                   lat_max_allowed(closed_continued, follow.lat_max)) begin
+        model = continued;
+      end else begin
+        model = continued;
+        fail($sformatf("APB reset %0d cycles after SNAPSHOT: LAT_MAX %0d, LAT_LAST %0d, expected %0d to %0d if dropped before the copy, %0d to %0d if copied",
+                       delay, follow.lat_max, follow.lat_last, closed_continued.low,
+                       closed_continued.high, closed_copied.low, closed_copied.high));
+      end
+      if (follow.lat_last < 1 || follow.lat_last > LONE_LATENCY_LIMIT) begin
+        fail($sformatf("LAT_LAST %0d after a lone primitive", follow.lat_last));
+      end
+      last_copy_lat_last = follow.lat_last;
+      check_counters(follow, "SNAPSHOT after an APB reset");
+      window_mode = WINDOW_BOUNDED;
+    endtask
+
+    // The same with a second CLEAR, whose copy shows on prim_ready and whose run shows in a
+    // readout
+    task clear_reset_point(input int delay, output bit copied, output bit ran);
+      hiz_state base;
+      hiz_state cleared;
+
+      reset_behind_clear(CMD_CLEAR, delay, copied);
+      base = model.copy();
+      cleared = model.copy();
+      cleared.clear(16'h5A5A, DIR_LESS);
+      release_prims();
+      capture_read(1, 1);
+      ran = 1'b0;
+      if (readout_matches(cleared, 1, 1)) begin
+        model = cleared;
+        ran = 1'b1;
+      end else if (readout_matches(base, 1, 1)) begin
+        model = base;
+      end else begin
+        fail($sformatf("APB reset %0d cycles after CLEAR: readout %h matches neither outcome",
+                       delay, captured_beats[0]));
+      end
+      if (ran && !copied) begin
+        fail($sformatf("APB reset %0d cycles after CLEAR: it ran, yet prim_ready never fell",
+                       delay));
+      end
+      model.flush();
+      window_mode = WINDOW_BOUNDED;
+    endtask
+
+    // APB reset across a SNAPSHOT's handshake, first in coarse steps over the whole wait for
+    // the CLEAR ahead, then at each core cycle around the copy and the acknowledge
+    task test_snapshot_apb_reset();
+      snapshot_t values;
+      snapshot_t follow;
+      longint span;
+      int step;
+      int restarted_count;
+      int tries;
+      int first_restart;
+      int fine_first;
+      int fine_last;
+      int first_copy;
+      int first_run;
+      bit restarted;
+      bit was_restarted;
+      bit copied;
+      bit ran;
+
+      run_clear(16'hFFFF, DIR_LESS);
+      drain_and_check("before the SNAPSHOT sweep");
+      window_mode = WINDOW_BOUNDED;
+
+      // start from a long wait, so that a window that never restarts shows at once
+      send_behind_walk(128, 0, 8, 16'h3000);
+      wait_idle();
+      window_snapshot(values, "window behind 1024 quads");
+
+      note("APB reset across a SNAPSHOT written while a CLEAR runs");
+      hold_prims();
+      set_clear(16'hFFFF, DIR_LESS);
+      reg_write(REG_COMMAND, 32'(CMD_CLEAR), 1'b0);
+      model.clear(16'hFFFF, DIR_LESS);
+      wait_not_pending();
+      set_clear(16'h5A5A, DIR_LESS);
+      reg_write(REG_COMMAND, 32'(CMD_SNAPSHOT), 1'b0);
+      wait_not_pending();
+      span = cycle - command_cycle + 10;
+      void'(close_window());
+      release_prims();
+      read_counters(values);
+      holding = values;
+      last_copy_lat_last = values.lat_last;
+      step = int'((span + 11) / 12);
+      note($sformatf("SNAPSHOT behind a CLEAR ends within %0d cycles of its write, coarse step %0d",
+                     span, step));
+
+      restarted_count = 0;
+      tries = 0;
+      first_restart = -1;
+      was_restarted = 1'b0;
+      for (int delay = 0; delay <= span; delay += step) begin
+        snapshot_reset_point(delay, restarted);
+        tries++;
+        restarted_count += restarted;
+        if (restarted && first_restart < 0) begin
+          first_restart = delay;
+        end
+        if (!restarted && was_restarted) begin
+          fail($sformatf("APB reset %0d cycles after SNAPSHOT: window went on, yet an earlier reset found it restarted",
+                         delay));
+        end
+        was_restarted |= restarted;
+      end
+
+      // each core cycle around the copy, with a SNAPSHOT and then with a CLEAR
+      fine_first = (first_restart > step) ? first_restart - step : 0;
+      fine_last = (first_restart >= 0) ? first_restart + 12 : -1;
+      first_restart = -1;
+      first_copy = -1;
+      first_run = -1;
+      was_restarted = 1'b0;
+      for (int delay = fine_first; delay <= fine_last; delay++) begin
+        snapshot_reset_point(delay, restarted);
+        tries++;
+        restarted_count += restarted;
+        if (restarted && first_restart < 0) begin
+          first_restart = delay;
+        end
+        if (!restarted && was_restarted) begin
+          fail($sformatf("APB reset %0d cycles after SNAPSHOT: window went on, yet an earlier reset found it restarted",
+                         delay));
+        end
+        was_restarted |= restarted;
+      end
+      for (int delay = fine_first; delay <= fine_last; delay++) begin
+        clear_reset_point(delay, copied, ran);
+        if (copied && first_copy < 0) begin
+          first_copy = delay;
+        end
+        if (ran && first_run < 0) begin
+          first_run = delay;
+        end
+        if ((!copied && first_copy >= 0) || (!ran && first_run >= 0)) begin
+          fail($sformatf("APB reset %0d cycles after CLEAR: not copied or not run, yet an earlier reset found it so",
+                         delay));
+        end
+      end
+      note($sformatf("%0d of %0d SNAPSHOTs restarted the window, from %0d cycles in the sweep from %0d to %0d",
+                     restarted_count, tries, first_restart, fine_first, fine_last));
+      note($sformatf("a CLEAR in its place is copied from %0d cycles and runs from %0d", first_copy,
+                     first_run));
+      if (restarted_count == 0 || restarted_count == tries || first_restart <= fine_first) begin
+        fail("the APB reset sweep did not reach both sides of the SNAPSHOT copy");
+      end
+      if (first_copy <= fine_first || first_run < 0) begin
+        fail("the APB reset sweep did not reach both sides of the CLEAR's copy and acknowledge");
+      end else if (first_copy == first_run) begin
+        fail("no APB reset fell between the copy and the acknowledge");
+      end else begin
+        note($sformatf("APB resets from %0d to %0d cycles drop a copied command", first_copy,
+                       first_run - 1));
+      end
+      if (first_restart != first_copy) begin
+        fail($sformatf("the window restarts from %0d cycles, but the copy comes from %0d",
+                       first_restart, first_copy));
+      end
+      if (snapshot_watchers > 0) begin
+        note($sformatf("snapshot probe: %0d SNAPSHOTs dropped after the core copied them",
+                       copied_snapshot_drops));
+        if (copied_snapshot_drops == 0) begin
+          fail("no SNAPSHOT was dropped after the core had copied it");
+        end
+      end
+
+      note("APB reset after a SNAPSHOT has completed");
+      send_behind_walk(32, 20, 1, 16'h1F00);
+      wait_idle();
+      window_snapshot(values, "before the APB reset");
+      if (values.lat_max !== values.lat_last || values.lat_max < walk_least) begin
+        fail($sformatf("holding copies of LAT_MAX %0d and LAT_LAST %0d, expected one latency of at least %0d",
+                       values.lat_max, values.lat_last, walk_least));
+      end
+      apb_reset_pulse(2);
+      read_counters(follow);
+      if (follow != '0) begin
+        fail($sformatf("holding copies %p after an APB reset, expected zeros", follow));
+      end
+      window_snapshot(follow, "first SNAPSHOT after the APB reset");
+      if (follow.lat_last != values.lat_last) begin
+        fail($sformatf("LAT_LAST %0d after an APB reset, expected %0d", follow.lat_last,
+                       values.lat_last));
+      end
+      window_mode = WINDOW_UNKNOWN;
+      drain_and_check("after the SNAPSHOT sweep");
+    endtask
+
 
     function new(virtual hiz_drive_if drive, virtual hiz_sense_if sense, real clk_period,
                  string test_name, int seed);
@@ -2146,6 +2807,16 @@ package hiz_bench_pkg;
         "core_reset": test_core_reset();
         "apb_reset": test_apb_reset();
         "counters": test_counters();
+        "snapshot_window": begin
+          revision_checks = 1'b1;
+          test_counters();
+          test_snapshot_window();
+        end
+        "snapshot_apb_reset": begin
+          revision_checks = 1'b1;
+          test_apb_reset();
+          test_snapshot_apb_reset();
+        end
         "workload": test_workload();
         "random": test_random();
         default: fail($sformatf("no test named %s", test_name));
diff --git a/tb/probes/hiz_snapshot_watch.sv b/tb/probes/hiz_snapshot_watch.sv
new file mode 100644
index 0000000..a953d6b
--- /dev/null
+++ b/tb/probes/hiz_snapshot_watch.sv
@@ -0,0 +1,40 @@
+// SNAPSHOT copy watcher
+module hiz_snapshot_watch
+  import hiz_pkg::*;
+(
+  input logic       clk,
+  input logic       rst_n,
+  input logic       copy_now,
+  input logic       discard_now,
+  input logic [2:0] command_code,
+  input logic [2:0] code,
+  input logic       measured_valid
+);
+
+  initial begin
+    hiz_bench_pkg::snapshot_watchers++;
+  end
+
+  // count at the falling edge, once the cycle's values have settled
+  always @(negedge clk) begin
+    if (rst_n === 1'b1) begin
+      if (copy_now === 1'b1 && command_code === CMD_SNAPSHOT && measured_valid === 1'b1) begin
+        hiz_bench_pkg::copy_cycle_latencies++;
+      end
+      if (discard_now === 1'b1 && code === CMD_SNAPSHOT) begin
+        hiz_bench_pkg::copied_snapshot_drops++;
+      end
+    end
+  end
+
+endmodule
+
+bind hiz_core_ctrl hiz_snapshot_watch u_snapshot_watch (
+  .clk            (clk),
+  .rst_n          (rst_n),
+  .copy_now       (copy_now),
+  .discard_now    (discard_now),
+  .command_code   (command_code),
+  .code           (code),
+  .measured_valid (measured_valid)
+);
