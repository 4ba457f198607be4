Seiad-HIZ design review
=======================

The plan was reviewed before any design work in three independent passes that
had only the requirements and the plan. One pass worked through ordinary
operation, one through limits and mode changes, and one through the budgets.
Every finding came with a worked failing case, and the fix is now part of
*Seiad-HIZ specification* and *Seiad-HIZ interface*. A second reading of the
plan found four more cases (C1 to C4). The clock plan of release 1.1 (one
tap for the top's registers, an early tap for the primitive port) was
reviewed the same way, in a pass that worked from the requirements and the
plan and read the constraints and clock scripts only to pin down
definitions. Its findings are R1.1-1 to R1.1-5. None of them fails a target; each was fixed in the
specification's text.

Release 1.2 adds spare cells, revision cells, held pins and revision 0x02,
which is made from the base by a change in metal alone. Its plan was
reviewed before the work, and the five cases that the plan already answered
are R1.2-1 to R1.2-5. The specification's sections on revision cells, pins
and spare cells, the interface of revision 0x02 and the revision's RTL patch
were then reviewed by a pass that had only the requirements and those texts.
Its findings are R1.2-6 to R1.2-10. The plan of the wide derivative for a
140 um slot had one pass beside its first layout builds, whose answered
cases are W1 to W4 and whose own findings are W5 to W13 (section Wide
derivative plan: the 140 um slot). The plan of revision 0x03 had one pass
before its ECO script was written. Its answered cases are R1.5-1 to R1.5-4
and its own findings R1.5-5 to R1.5-7 (section Revision 0x03 plan: one
restart decision). Release 1.6 gives revision 0x03 to the 1.2 GHz grade and
the wide derivative by a change in all layers. R1.6-1 to R1.6-4 are cases that
its plan already answered, and the findings of its one pass, which
ran before the ECO script was written, are R1.6-5 to R1.6-8 (section Release
1.6 plan: revision 0x03 in all layers). F1.6-1 to F1.6-3 are faults found in
the release 1.6 RTL, which revision 0x04 mends (section Revision 0x04: faults
of the release 1.6 RTL). F1.7-1 is a fault found in the release 1.7 RTL,
which revision 0x05 mends (section Revision 0x05: a fault of the release 1.7
RTL).

The last column names the test or run that checks each fix. Its outcome is
recorded with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The triangle (2048,0), (2048,1024), (0,1024) is walked from quad
       (0,0). Quads 0 to 124 of row 0 touch nothing, so its first covered
       block lands at cycle 137. A primitive accepted one cycle after a
       256-quad primitive waits 265 cycles, and the plan did not call that
       contention.
     - high
     - A block update is the descriptor of one block of a walked quad. The
       first one is that of the first quad of the bounding box, which the
       walk always presents. A rasterizer still walking an earlier primitive
       is contention.
     - Bench, run latency: from an idle pipeline, that triangle, a triangle
       whose first quad is empty, and a one-quad primitive right behind a long
       one. The first-update latency is checked against 12 by an assertion
       and by ``LAT_LAST``.
   * - R2
     - Frame N lowers a block to 0x1000 and the readout leaves the entry
       resident and clean. The clear writes the state words only, and frame
       N+1's full cover at 0x8000 hits the stale entry and keeps 0x1000, so
       visible fragments are rejected. A dirty entry evicted after a clear
       also writes ``cleared`` = 0 back over it.
     - high
     - Clear, flush and read wait for every update, fill and write-back
       ahead of them. The clear then drops every entry without write-back.
     - Bench, run frame: frame, readout, clear, a farther full cover of
       the same block and a readout, expecting the farther depth. A clear
       with dirty entries whose eviction is then forced, expecting the clear
       depth. A disabling quad as the last quad before a readout, expecting
       never-reject.
   * - R3
     - A row walk from an empty buffer. Quad 8 misses in cycle 7, and quad 9,
       in the same word, compares against the old tags and allocates a second
       entry. Both are written back whole, and the later write drops the
       earlier one's disable. A clean victim could also be taken while an
       update was still on its way to it.
     - high
     - Tag compare and allocation form one one-cycle loop. An entry with a
       pending fill or an update in flight is never a victim.
     - Slice pipeline model. Bench, run update: one row of 8 full-cover
       quads from empty with a disable on lane 0, expecting one miss per
       slice. Assertions that hits are one-hot and that a victim has nothing
       in flight.
   * - R4
     - After about 96 quads every entry is dirty, so every later miss needed
       a dirty eviction, which the plan counted as contention.
     - medium
     - The fill goes first and the victim moves to a write-back buffer. A
       busy write-back buffer is contention, a dirty victim is not.
     - Bench, run latency: every entry made dirty, an idle gap, then a
       primitive whose first quad misses, expecting its first update within
       12 cycles.
   * - R5
     - A clear with 0xFFFF leaves blocks cleared. A write of 0x0000 to
       ``CLEAR``, or an APB reset alone, before the readout makes the readout
       substitute 0x0000, and every fragment in those blocks is rejected.
     - medium
     - Each slice keeps the clear depth and direction of its last clear, and
       the merge and the readout use that copy.
     - Bench, run frame: that sequence once with the write and once
       with an APB reset alone, expecting 0xFFFF on cleared blocks.
   * - R6
     - A clear waits 8192 cycles behind a full-screen primitive. An APB reset
       alone in between changes the captured depth or loses the command, and
       a configuration write on the capture edge can tear a 16-bit value.
     - high
     - The core copies the command and configuration a fixed number of cycles
       after it sees the request, and acknowledges after the copy. A
       configuration write while a command is pending completes with
       ``apb_pslverr``. An APB reset drops an unacknowledged command only.
     - Bench, run commands: a clear behind a long primitive with an APB
       reset during the walk, and a configuration write while a command is
       pending, expecting ``apb_pslverr``.
   * - R7
     - Software holds ``rst_n`` low and writes a register. With
       ``apb_pready`` held low through the core reset, the write never
       completes. A core reset right after the acknowledge clears it while
       the request is still high, and the command runs again.
     - high
     - APB never waits on the core reset, and a command write during a core
       reset gets ``apb_pslverr``. After its reset the core takes no request
       until it has seen the request low.
     - Bench, run core_reset: ``rst_n`` held low with ``clk`` running and
       with ``clk`` stopped, every APB access completing. ``rst_n`` pulsed 0
       to 12 cycles after an acknowledge, counting at most one execution.
   * - R8
     - The quad counter steps from 0x7FFF to 0x8000 while ``apb_clk`` samples
       its bits through separate synchronizers, so the read can be 0xFFFF.
     - medium
     - A ``SNAPSHOT`` command copies every counter in one core cycle, and
       APB reads holding copies loaded under the handshake.
     - The crossings check of the top's sign-off, with the counters listed as
       data qualified by the snapshot handshake. Bench, run counters: counters
       read in mid-traffic against the reference model.
   * - R9
     - The fakeram view needs 50 ps of hold at every corner, derated 10% as a
       typical-only view. A 30 to 50 ps SRAM clock advance set at SS is 17 to
       28 ps at FF, and with a bank register's 37 to 54 ps clock-to-output and
       10 ps of uncertainty the hold is still missed.
     - high
     - The SRAM branch is balanced to the registers or at most 10 ps ahead.
       Delay cells in the pin channels meet the hold, budgeted at two an
       input (626 inputs, about 3% of the slice's cell area).
     - Hold at FF on every SRAM input in the slice's sign-off, and the
       project's hold-buffer area script.
   * - R10
     - 10 ps between slice pins, 25 ps between placements and a 50 ps SRAM
       clock advance left 15 ps for every tree. A flop 20 ps above one
       slice's mean was clocked 105 ps after another slice's SRAM clock.
     - high
     - Slice skew 40 ps including the SRAM pins, slice pins within 10 ps,
       top registers within 20 ps of the slices' mean, flat skew at most
       90 ps planned.
     - The project's flat skew script over all four slices' parasitics at SS
       and FF.
   * - R11
     - An outline of 108 x 120 um gives 3300 / (12,960 - 6320) = 49.7%,
       because the channels were counted twice. The sign-off figure, which
       counts macros, reads 74%.
     - medium
     - One definition of utilization (cell area over the core less the
       macros, measured by the project's script), and the outline derived as
       the cell area over 0.56 plus the macro area.
     - The project's floorplan script in CI after global placement, holding
       utilization at 56 +/- 1%.
   * - R12
     - The slice units added up to 21,000 cells rather than 24,000, and the
       primitive queue alone needs about 3,100.
     - medium
     - The unit table is restated, ``RESIDENT_WORDS`` is set within 8 to 14
       by the sizing rule, and any remaining gap corrects the planned size
       rather than the logic.
     - The project's cell count by module after the first synthesis of each
       level, kept in its run record.
   * - C1
     - With nearer-is-smaller, full covers C (less, 0.3), B (greater, 0.5)
       and D (less, 0.4) of one block. B disables the block and D lowers it
       again to 0.4. The render pass rejects B on 0.4, D then fails its depth
       test against C, and C stays visible where D should be.
     - high
     - A disabled block stays disabled until the next clear, and later
       updates of either direction leave it alone. Its ``dir`` bit differing
       from the clear direction marks it, so no storage is added.
     - Bench, run update: that sequence on one block, expecting
       never-reject at the readout. Slice pipeline model, whose merge leaves a
       disabled block alone.
   * - C2
     - The order of clear and readout commands against accepted primitives
       was undefined, and updates could enter between a readout's flush and
       its last read. Such an update can evict a dirty word into the macros
       before the read, so the readout shows a primitive accepted after the
       command.
     - high
     - A command acts between the primitives accepted before and after the
       core's copy. ``prim_ready`` is held low from the copy until the
       command is in the channel, for a ``READ`` until its last read
       descriptor, so no update enters between ``FLUSH`` and the last
       ``READ``.
     - Bench, run commands: clear and readout commands written while
       primitives stream, the readout compared with the reference model cut
       at the copy. Slice pipeline model, with an update between the flush
       and a read among its planted faults.
   * - C3
     - A core reset while a command is pending leaves the APB side waiting
       for an acknowledge that never comes, and the four-phase handshake
       locks up.
     - high
     - ``rst_n`` is brought into the APB domain by a reset synchronizer and
       combined with a synchronized core-alive level. Either clears the
       pending request, sets ``STATUS.dropped`` and refuses command writes.
     - Command handshake model. Bench, run core_reset: a core reset with a
       command pending, expecting ``dropped`` set and the next command
       accepted and run once.
   * - C4
     - An APB reset right at the core's copy catches the configuration
       registers as they reset, and the core can run a corrupted command.
     - medium
     - After the copy the core watches the request for a window longer than
       the synchronizer's worst latency, and acknowledges only if the
       request stayed high throughout. Otherwise it discards the copy.
     - Command handshake model. Bench, run apb_reset: an APB reset at each
       core cycle around the copy, expecting the command to run with its
       written configuration or not at all.
   * - R1.1-1
     - The flat skew derivation counted the spread of the slice pins'
       arrivals and the spread of the slice latency as one term. With both
       and the early tap at 25 ps the sum reaches 100 ps, the limit itself,
       where the plan claimed 75 ps.
     - medium
     - The derivation counts both spreads: 80 ps at the planned spreads with
       the top registers' 20 ps, and 93 ps with the port registers' lead and
       their own spread, which the flat skew check holds.
     - ``make check-clock-skew`` at SS and FF in each release run.
   * - R1.1-2
     - The early tap is tuned against the slices' mean, but the port budgets
       count from the register nearest the mean of all the core's registers,
       which the early tap pulls ahead, so the inputs see a smaller lead than
       20 ps.
     - medium
     - The specification states the lead against both, as measured: 16.6 ps
       ahead of the slices' mean and 12.3 ps ahead of the reference at SS. The
       integration notes explain the 396 ps mean insertion.
     - ``make hiz-hold-paths`` on the final top: hold cells on the
       ``prim_data`` inputs.
   * - R1.1-3
     - The plan gave the early lead at FF as 0.57 times the one at SS, but the
       tap's delay cells and the reference's long wires scale differently,
       so the FF lead is not bounded that way.
     - medium
     - The FF lead is given as measured on extracted wires, 3.6 ps against
       the reference, and no hold budget rests on the 0.57 ratio for the
       early tap.
     - Hold at FF in the top's sign-off, with the hold cells counted by
       ``make hiz-hold-paths``.
   * - R1.1-4
     - "The registers lead by 15 to 25 ps" did not say whether the band is
       for each register or for their mean, and the registers spread over
       about 17 ps.
     - low
     - The band is for the mean, and the specification gives the spread. No
       check judges the band on the final layout; the flat skew check and
       the port skew check of sign-off (50 ps) bound it.
     - Sign-off ``clocks`` (port skew) and ``make check-clock-skew``.
   * - R1.1-5
     - The plan counted the hold cells saved at the inputs but not those that
       the lead costs on the paths from the queue into the triangle
       registers on the spine's tap.
     - low
     - The specification gives that cost: 150 hold cells in the release 1.1
       build.
     - ``make hiz-hold-paths``, group of the early and the spine's taps.
   * - R1.2-1
     - The slice's bank registers stand along its pin channels, up to about
       110 um up an 84 um macro edge, and no cluster may stand in a channel
       or its mouth. A register near a channel's north end is then about
       77 um from the nearest place for a cluster, so a 25 um rule for every
       register cannot be met.
     - medium
     - The 25 um rule covers the registers outside the pin channels. The
       channel registers are served by the cluster below each mouth, and
       the spare plan gives their greatest distance (about 102 um).
     - ``make check-spares-hiz_slice``: distance of every register, the
       channel registers apart.
   * - R1.2-2
     - A ``SNAPSHOT`` is copied at cycle c, which restarts the ``LAT_MAX``
       window, and an APB reset drops the request at c+2, before the
       acknowledge. The holding copy is never loaded, so the old window's
       greatest latency is never read, where the base would still show it.
     - medium
     - The interface of revision 0x02 says that the window restarts at the
       copy and what a dropped ``SNAPSHOT`` loses.
     - Revision 0x02 bench, run ``snapshot_apb_reset``: an APB reset at each
       delay across a ``SNAPSHOT``'s handshake.
   * - R1.2-3
     - ``latency_max`` is 32 flops with a synchronous reset in each bit's D
       logic, on reset nets shared with other registers. A new gate splits
       a net, so a rule that only spare and revision cells may take new
       connections forbids the change.
     - high
     - Every cell keeps its master and place, and existing cells' pins may
       move only to nets that spare or revision cells drive. The revision's
       run record lists each moved pin.
     - Sign-off ``frozen`` and ``goals`` of the revision's configuration.
   * - R1.2-4
     - Hold-cell caps of 770 and 910 sat within the 100-cell spread between
       runs, so spares and held pins alone could miss them.
     - low
     - Caps of 900 at the top and 1,000 in the slice, with the count by
       cause.
     - ``make hiz_slice-hold-causes hiz-hold-causes`` on the release run's
       databases.
   * - R1.2-5
     - A pin table taken from a DEF came back 1 nm off in height on the
       top's M7 pins, so an exact comparison of the LEF fails every build.
     - medium
     - The tables are generated from release 1.1's hand-off LEFs, and the
       pins are drawn from both corners in whole database units. The check
       compares in whole grid steps with no tolerance.
     - ``make check-pins`` and its moved-pin case ``make check-pins-bad``.
   * - R1.2-6
     - An APB reset clears ``COMMAND``'s code in the very cycle of a
       ``SNAPSHOT``'s copy. The restart of the ``LAT_MAX`` window is decided
       from that APB register before the check window, so the 32 flops can
       take the restart and the old value bit by bit, and the next
       ``SNAPSHOT`` can read a value that no primitive had (13 can become
       12).
     - medium
     - None in revision 0x02, whose window restarts at the core's copy. The
       copy reads the code a fixed time after the synchronized request, as
       the base's copy of the configuration does, and only an APB reset
       whose clear reaches the copy edge within its setup time can split
       it. The interface states the hazard. Revision 0x03 takes the restart
       once, from the core's copied code on the cycle after the copy, with
       the holding copies on the same edge (section Revision 0x03 plan: one
       restart decision). Its residual is R1.5-7.
     - No test places the clear inside the setup time. The bench's APB reset sweep steps by whole
       ``apb_clk`` cycles and cannot place a reset within the setup time of
       a ``clk`` edge. For revision 0x03, ``make check-eco3-apb-cone`` shows
       that no ``latency_max`` bit reads an APB register (all 32 do in
       revision 0x02), and its bench runs ``snapshot_window`` and
       ``snapshot_apb_reset`` check every ``LAT_MAX`` read.
   * - R1.2-7
     - The interface put the window boundary on the cycle in which a latency
       is measured, which it never defined, and the copy cycle cannot be
       seen at the ports. A primitive that lands two cycles before the copy
       counts in the new window, where a scoreboard written from the text
       would put it in the old one.
     - medium
     - The interface gives when a latency is taken in (three cycles after
       its landing), a band of about four cycles around the copy in which a
       latency can count in either window, and that every latency counts in
       exactly one.
     - Revision 0x02 bench, run ``snapshot_window``: a primitive stepped one
       cycle at a time across the copy, checked against the model's bounds.
   * - R1.2-8
     - The first sentence on ``LAT_MAX`` gave the greatest latency since the
       last copy, which reads 0 after two ``SNAPSHOT``\ s with a latency
       between them, and the latency since a core reset, where the holding
       copy keeps the last ``SNAPSHOT``'s value.
     - low
     - The window and the register are described apart: ``LAT_MAX`` gives
       the greatest latency between the copy of the previous ``SNAPSHOT``
       (or the last core reset) and the copy that loaded it.
     - Revision 0x02 bench, run ``snapshot_window``, which checks each
       window and a core reset between ``SNAPSHOT``\ s.
   * - R1.2-9
     - An APB reset after the core has acknowledged a ``SNAPSHOT`` but
       before the APB side has seen the acknowledge also leaves the holding
       copies unloaded, and the window has restarted, so the old window is
       lost. The interface named only an unacknowledged ``SNAPSHOT``.
     - low
     - The interface names both cases.
     - Revision 0x02 bench, run ``snapshot_apb_reset``, whose sweep runs past
       the acknowledge.
   * - R1.2-10
     - A spare flop that an ECO takes would be a working flop on no scan
       chain, and the checks exempt spare flops by name.
     - medium
     - An ECO that takes a spare flop joins it to a chain in the same change
       (its scan input and enable moved in metal), or its record lists it
       as an unscanned flop. Revisions 0x02 and 0x03 take no flop. The
       specification's section Metal-only ECOs now also gives the clock
       leaf and the ``frozen`` exception that a taken flop needs (R1.5-2).
     - Sign-off ``frozen`` keeps the clock tree's sinks, so a spare flop put
       on the clock fails it unless listed; ``make check-eco-scan`` flushes
       the revision's chains.

Existing pins that revision 0x02 moved
--------------------------------------

R1.2-3 asks that every pin of an existing cell that the change in metal moves
is listed. On the release 1.2 base, ``eco/revision.tcl`` moved these 12, each
onto a net that a spare or revision cell drives (run record of revision 0x02
in metal, recorded whole run of release 1.2):

==========================  ====  ==========================================
Cell                        Pin   New net, and its driver
==========================  ====  ==========================================
``remap11513``              A     ``latency_max_load_a``, an AO22 spare
``remap11513``              B     ``latency_max_load_b``, an AO22 spare
``u_core_ctrl._4070_``      B     ``latency_max_clear``, an AO22 spare
``u_core_ctrl._4066_``      A2    ``latency_max_keep``, a NOR2 spare
``u_core_ctrl._4067_``      A2    ``latency_max_keep``
``u_core_ctrl._4068_``      A2    ``latency_max_keep``
``u_core_ctrl._4069_``      A2    ``latency_max_keep``
``u_core_ctrl._4073_``      A2    ``latency_max_keep``
``u_core_ctrl._4074_``      A2    ``latency_max_keep``
``u_core_ctrl._4098_``      B2    ``latency_max_keep``
``_4945_``                  A     ID bit 0, its revision TIELO cell
``_4949_``                  A     ID bit 1, its revision TIEHI cell
==========================  ====  ==========================================

Release 1.3 plan: the 1.2 GHz speed grade
-----------------------------------------

Release 1.3 adds a 1.2 GHz speed grade of the same block in the same
footprint (*Seiad-HIZ specification*, section The 1.2 GHz speed grade). Its
plan had one review pass over the requirements, the release 1.2 project and
the grade's plan, which recomputed the budgets at 833 ps and read the release
run of release 1.2 where a figure of the plan needed checking. R1.3-1 to
R1.3-4 are the cases that the plan already answered. R1.3-5 and R1.3-6 are the
pass's own findings, and both changed the specification's section on the
grade. The pass ran beside the grade's first layout trials, and both findings
were closed in the flow as their rows say. Each topic that holds has one row
with the numbers that show it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1.3-1
     - Port budgets kept as shares of the period, 50% on the primitive port
       and 45% on the readout port, give 416.5 ps and 375 ps outside at
       833 ps. That takes 83 ps from the sender of primitives and 75 ps from
       the receiver of the readout, in the same slot with wires as long as
       before.
     - high
     - The outside keeps 500 ps and 450 ps (60% and 54% of the period), and
       the block keeps 303 ps and 353 ps after the uncertainty.
     - The grade's sign-off ``sdc`` check of the constraints against its
       limits, and its slack checks on the port paths.
   * - R1.3-2
     - With the 1.0 GHz grade's boundary, the worst path out of a slice into
       the spine (+149.39 ps flat at SS on the release 1.2 layouts) reads
       about -17.6 ps at 833 ps. Release 1.0's pair of runs already put the
       top's side at about 544 ps against the 450 ps that the slice's budget
       gave it, and on release 1.2 it is about 656 ps (617 ps to the D pin and
       39 ps of setup).
     - high
     - The slice's budgets follow the measured sides within 803 ps. Outputs
       keep 553 ps outside, and the slice keeps 250 ps, 90 ps above the
       159.3 ps that its side takes. Inputs keep 450 ps outside and 353 ps
       inside. The top brings its side of the return-valid enable (about 100
       loads through four buffers in series) under 553 ps.
     - ``make GRADE=1200 boundary-timing``, an own check of the grade that
       fails on a negative flat slack, and the first placement's path
       classes (slice outputs, out of slices).
   * - R1.3-3
     - The top's power and IR drop read with the 1.0 GHz slice's 32.09 mW
       give about 1.36% (the top's own 6.45 mW scaled to 7.7 mW), where about
       1.35 x 1.2 = 1.62% is expected at 1.2 GHz. The check would pass a drop
       0.26 points below the real one.
     - medium
     - The top takes each slice's power from the grade's own slice sign-off
       run on the same workload.
     - The grade's sign-off ``power`` and ``ir`` figures of the top beside
       the fast slice's power, in its release run.
   * - R1.3-4
     - The outline is fixed, so the slice may grow only about 32 um2 (0.8%
       of the cell area) above the base's 56.55% before its start of
       placement passes 57%. Synthesized at 833 ps with logic from RVT, LVT
       and SLVT, it grew by 65 um2 to 57.47%. At the first synthesis the step
       from 13 to 14 resident words cost about 2,000 cells, about 4 points.
     - high
     - Logic from LVT and SLVT only, with RVT for registers, clock gates and
       tie cells (56.46%, about 38 um2 under the bound). ``RESIDENT_WORDS``
       stays 13, timing closes with the threshold voltage, placement and the
       tree before upsizing, and a netlist that would pass 57% stops at the
       floorplan.
     - ``make GRADE=1200 check-floorplan`` on the grade's placed slice.
   * - R1.3-5
     - The 250 ps that the slice keeps for an output assumes a register
       beside its pin, but ``scan_out`` comes from the last flop of a chain.
       In the release run of release 1.2 the slice's worst output path ran
       from ``u_resident.g_merge[11].depth_q[58]`` to ``scan_out[2]`` with
       +182.1 ps at 450 ps outside, so its side took 337.9 ps. In the grade
       that reads 250 - 337.9 = -87.9 ps in the slice's sign-off, and the
       top's path from ``u_slice0/scan_out[2]`` to its port (+92.3 ps with
       400 ps outside) reads -74.7 ps at 833 ps.
     - high
     - ``scan_out`` keeps 450 ps outside in both grades, so the slice keeps
       353 ps for it, and only the spine outputs take 553 ps, each by its own
       port entry in the grade's sign-off configuration. In functional mode
       the top's core scan ports keep 40% of the period outside, the least
       that the limits allow (334 ps at 833 ps), which leaves the top 116 ps
       for its wires. The chains shift only at 10 ns. (The fix first
       written here, ending each chain beside the spine edge, was not taken.
       A grade build with 553 ps on ``scan_out`` read -21 ps in the slice,
       and one with 400 ps at the top's scan ports -4.5 ps at the top.)
     - The grade's slice sign-off, ``output_setup`` in func at SS over every
       output, the grade's top sign-off on the ``scan_out`` ports in func,
       and ``make GRADE=1200 check-scan-hiz_slice`` and
       ``check-scan-hiz``, which flush every chain.
   * - R1.3-6
     - The readout port has +88.4 ps at the grade's first placement, with
       ideal clocks. In a top build after release 1.1 the hold repair put a
       branch buffer and a hold cell on the path from ``rdo_ready`` into the
       readout's ``reserved`` count, 40.1 and 41.6 ps at SS. The same at
       833 ps leaves about 6.7 ps for the clock tree and extraction.
     - medium
     - At the grade the top's only hold repair keeps 25 ps of setup slack
       on every path that it pads, so no hold cell stands on a path into the
       readout that would fall below it, and the spine's leaves aim at the
       fast slice's latency of 182 ps so that the readout registers are not
       clocked early. A grade build without either read -0.66 ps of flat
       setup on ``rdo_ready`` to ``u_readout.out_row[2]``, with a 50 ps hold
       cell on it (run record of closing the 1.2 GHz grade).
     - The grade's top sign-off, setup at SS on the ``rdo_ready`` paths,
       ``make GRADE=1200 check-flat-timing-func-SS``, and ``make GRADE=1200
       hiz-hold-paths``, which traces each run of hold cells to its path.
   * - R1.3-7
     - Port budgets. The primitive port keeps 303 ps inside and had +87.5 ps
       at the first placement, the readout port 353 ps and +88.4 ps, and the
       APB port +753.0 ps on an unchanged ``apb_clk``. The scan ports in func
       keep 334 ps outside, at least the 333.2 ps (40%) that the limits ask.
       The bound on port registers falls from 50 ps to 41.7 ps (5% of the
       period), where release 1.2 read 19.7 ps at the top and 13.4 ps in the
       slice.
     - none
     - No fault found.
     - The grade's sign-off ``clocks`` (port skew) and slack checks on the
       port paths.
   * - R1.3-8
     - Slice inputs at the boundary. The flat setup into a slice was
       +486.8 ps on the release 1.2 layouts, about +319.8 ps at 833 ps. The
       top's side takes about 372 ps of its 450 ps and the slice's side about
       170 ps of its 353 ps. Hold with zero least delays rests on the top
       registers standing within 20 ps of the slices' mean, under the
       clock-to-output of an RVT flop at FF (37 ps for the bank registers),
       and the registers stay RVT.
     - none
     - No fault found.
     - ``make GRADE=1200 boundary-timing`` (into a slice, setup at SS and
       hold at FF) and the grade's slice sign-off, hold at FF.
   * - R1.3-9
     - IR drop, SRAM power and the slices' power. Scaled with the clock from
       release 1.2, the slice reads about 0.42 x 1.2 = 0.51% of its 1.0% and
       the top 1.62% of its 2.0%. The top's share holds up to about 200 mW
       for the block, about 48 mW a slice, where a slice scaled with the
       clock draws about 38.5 mW. The SRAMs count 16.8 mW a slice at 3.6 and
       2.4 mW. The 1.0 GHz split would fail, since 1.62% exceeds 1.5%.
     - none
     - No fault found. The split of 1.0% and 2.0% is the answer to the last
       case.
     - The grade's sign-off ``ir`` of each level and the slice's power, in
       its release run.
   * - R1.3-10
     - Hold with LVT and SLVT logic and at the SRAM inputs. The bank
       registers stay RVT, so a balanced SRAM input still needs about
       55 + 10 - 37 = 28 ps at FF. In release 1.2 the slice's 764 hold cells
       took 1.50% of its cell area and the top's 887 took 1.41%, so the 10%
       bound allows about six times as many. Faster logic at FF adds hold
       cells, and only a count past about six times release 1.2's would
       fail the bound.
     - none
     - No fault found.
     - ``make GRADE=1200 check-hold-area-hiz_slice`` and
       ``check-hold-area-hiz``, hold at every corner in the grade's
       sign-off, and ``make GRADE=1200 hiz_slice-hold-causes`` for the count
       by cause.
   * - R1.3-11
     - Hold at the spine's early clock. Each ``prim_data`` input keeps about
       one hold cell on its setup path. At the first placement the primitive
       port had +87.5 ps, and the early tap's lead over the reference
       register (12.3 ps at SS) with one ``HB1xp67`` (41.6 ps) leaves about
       +33.6 ps. Two hold cells an input, as before the early tap, would
       leave about -8 ps.
     - none
     - No fault found while the early tap stays. The specification states
       the margin.
     - The grade's top sign-off, setup at SS on the ``prim_*`` paths, and
       ``make GRADE=1200 hiz-hold-paths`` for the hold cells at the inputs.
   * - R1.3-12
     - Slice latency and the SRAM band at 833 ps. No term of the insertion
       derivation (230 + 200 + 40 = 470 ps of 600 ps) or of the band's
       derivation (hold at FF, the skew budget, the 0.57 ratio) depends on
       the period. The grade's first slice flow read 218.8 ps at the tree,
       where release 1.2's read 219.4 ps at that stage and 182.6 ps in the
       top. Its SRAM channels led by 13.2 to 15.2 ps at the tree and 18.6 ps
       routed, and the worst SRAM write path has +490.7 ps against a lead of
       at most 20 ps.
     - none
     - No fault found.
     - ``make GRADE=1200 check-slice-latency`` and ``check-sram-lead``,
       and the grade's slice flow, final stage.
   * - R1.3-13
     - Scan shift and the crossings. Shift stays at 10 ns with 4.0 ns
       outside, and the top's shift setup was +651.7 ps at SS in release
       1.2. Crossings keep their 1 ns bound, 1.2 periods at 833 ps. The core
       copies qualified data at least three core periods (2.5 ns) after the
       request can first be captured. The check window of four core cycles
       against the synchronizer's three counts in core cycles, and the
       ``apb_clk`` period of 5 ns exceeds three core periods (2.5 ns).
     - none
     - No fault found.
     - The grade's top sign-off ``crossings`` and slack in shift, ``make
       GRADE=1200 check-scan-hiz``, and the bench runs ``commands`` and
       ``apb_reset`` in the grade's sign-off.

Wide derivative plan: the 140 um slot
-------------------------------------

The wide derivative is the same block for a slot at most 140 um tall, with
each depth bank built from two 256x64 macros (*Seiad-HIZ specification*,
section The wide derivative). Its plan had one review pass over the
requirements and that section. The pass was held beside the derivative's
first layout builds, not before them. It read the floorplan, spare and clock
settings, the limits of the project's checks, the layout and check logs of
the derivative's builds and the sign-off runs of both its levels on the
second build only to pin down a figure. The second build is that of commit
4809886, with the wider east strip. W1 to W4 are cases that the plan already answered. W5 to W13 are the
pass's own findings. W10 changed the specification's section on the
derivative's pins. W5 to W9 were open when the pass ended and are now
closed as their rows say. Each topic
that holds has one row with the numbers that show it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - With the base's margin of two rows, a slice of 245 rows is 67.23 um
       tall. The top stands its north slices on the 2.16 um grid of rows and
       M4 tracks, so they step up to 69.12 um and the top is 136.35 um tall.
       Within 62,144 um2 the spine may then be at most 50.3 um wide, and the
       top's 3,937 um2 of cells start at 59.4% in it, so the floorplan
       stops. A spine that holds them at 57% makes the die about
       62,400 um2.
     - high
     - The slice's height lands on the top's slice grid: 246 rows with a
       margin of one row, 66.96 um. The specification derives both outlines
       from the floorplan scripts' rules before placement.
     - ``make VARIANT=wide check-floorplan`` (see W7), and the die area and
       die height goals of both levels' sign-off.
   * - W2
     - At 245 rows the slice's free area is 7,018 um2, and the base's
       3,998 um2 at the start read 56.96% in it. One more spare cluster
       (about 6 um2) or any added register stops the floorplan.
     - medium
     - The outline of W1 leaves headroom below 57%, and the specification
       states each level's headroom. The derivative's synthesized cells came
       out 60.6 um2 above the base's, and at 246 rows the check read 57.25%
       after global placement. The east strip took 26 more sites, which
       brought the slice to 56.50%, 35.8 um2 under the bound. The 60.6 um2
       come from the load of the shared macro pins on synthesis' draw; a
       second draw recovered them but broke the slice's hold cap, and was
       not kept (run record of the wide derivative).
     - ``make VARIANT=wide check-floorplan`` on the slice's stitched
       database (see W7).
   * - W3
     - The base puts each top spare cluster in the middle of a band across
       the spine. In a spine of 54 um a ``desc_*`` register at a row's end
       is about 26 um from the centre line, past the 25 um reach at any
       band height, and narrow bands would need about 17 clusters, 2.4% of
       the cell area.
     - medium
     - The cluster plan is derived for each level's shape. The spine takes
       two columns of four clusters, each centred on a region 27.135 um wide
       and 33.48 um tall (``flow/settings/spares.tcl``).
     - ``make VARIANT=wide check-spares-hiz``, and its bad case ``make
       VARIANT=wide check-spares-bad``, which removes the top's
       ``lower_east`` cluster and the slice's ``strip_east`` cluster.
   * - W4
     - A register stage on the farthest pair's read data in the shared bank
       controller adds about 47 um2. It takes the base slice to 57.21% and
       the 1.2 GHz slice to 57.39%, past the frozen outline's stop, and it
       changes the layers on which revision 0x02 was drawn.
     - high
     - Nothing that the derivative needs changes the base's netlists. A
       derivative RTL change stands only where the derivative's design
       descriptions read it, and ``make signoff`` shows the base's netlists
       and layouts byte for byte as release 1.3's.
     - ``make check-released``, which ``make signoff`` runs after the build,
       against the 36 digests of release 1.3.
   * - W5
     - The plan puts the base slice's latency in the top 29.9 ps under its
       own run's final mean (178.0 against 207.9 ps). But 178.0 ps is the
       spine leaves' aim, set from release 1.1's flat figure. The slice whose
       own run reads 207.9 ps (release 1.2, whose layouts release 1.3 keeps)
       measured 182.6 ps in every placement, 25.3 ps under, and release 1.1
       read 178.3 against 196.9 ps, 18.6 ps under. The derivative's first
       build read 226.7 ps and its second build 236.9 ps at the final stage,
       so the latency in the top is expected at 211.6 to 218.3 ps, over the
       210 ps budget. The top's leaves aim at 197 ps, and its final stage
       puts the top registers' mean at 414.2 ps against an assumed slices'
       mean of 417.0 ps. Against the expected mean (431.6 to 438.3 ps) the
       top registers would stand 17 to 24 ps ahead, where the flat skew and
       hold at the slice inputs count on 20 ps.
     - high
     - Fixed in the specification's section Clock trees of the derivative.
       The flat analysis of the first routed top read 219.9 ps in all four
       placements and failed the 210 ps budget. The spine leaves now aim at
       220 ps, and the budget is derived again from the longer tree as
       230 ps. Insertion does not bind: the top's latest sink, 474.8 ps at 197 ps,
       moves to about 489 to 496 ps, and a budget of 220 ps would give
       230 + 220 + 40 = 490 ps, 110 ps under the 600 ps limit.
     - ``make VARIANT=wide check-slice-latency``, ``check-clock-skew-SS`` and
       ``check-clock-insertion-SS``. Not run by this pass: the top's sign-off
       run had written no parasitics when it was read.
   * - W6
     - The plan scales the base top's drop of 1.35% by power to 1.51%,
       counting each slice at 32.1 + 4 = 36.1 mW from the SRAM power that
       is assumed for IR drop. The top counts each slice with the power of
       the slice's own sign-off run, and the derivative slice's run reads
       47.69 mW. The kit's views charge every clock edge of a 256x64 macro
       the same energy as one of a 256x128 macro, and the slice has nine
       macros against five. The block then draws 197 mW, and the top's
       sign-off ``ir`` failed with 3.22% on VDD and 3.08% on VSS (22.5 mV at
       ``u_slice3``), against its share of 2.0% and over the whole 3%. By
       power alone it would read about 1.35 x 197.2 / 134.8 = 1.97%. The
       slice's own drop read 0.39%, within its 1.0%.
     - high
     - Fixed in the flow and in the specification's section Power grid of
       the derivative. The derivative's top repeats its M8 and M9 straps
       every 6 um instead of 20 um (22 M8 straps a net, 76 and 77 M9 pins).
       Its recorded sign-off run read 1.72% on VDD and 1.65% on VSS. The
       split of 1.0% and 2.0% is the locked limit and stays.
     - The derivative top's sign-off ``ir``, and ``power`` in the slice's
       sign-off.
   * - W7
     - W1 and W2 rest on the floorplan check, but the landing checks run
       ``make check-floorplan`` and ``check-floorplan-fails`` for the base
       alone, and ``make signoff`` runs no floorplan check in any build. The
       floorplan stage's own stop counts cells, scan flops and taps, not the
       spares and lock-up latches. The derivative's first build passed it at
       56.55% while the check read 57.25% on the stitched design, so a
       netlist between the two would land, and ``make signoff`` would not
       see it.
     - medium
     - Fixed. The landing checks run ``make VARIANT=wide check-floorplan``
       after the derivative's slice is placed, and ``make signoff`` runs
       ``check-floorplan`` in every build. The derivative has bad cases of
       its own, a slice with one depth macro mirrored and a top with an east
       slice left unmirrored.
     - ``make VARIANT=wide check-floorplan``, which exists and read 56.50%
       with every item passed on the second build, and ``make VARIANT=wide
       check-floorplan-fails``.
   * - W8
     - The plan budgets two delay cells at each of the 666 SRAM inputs,
       1,332 cells, but the 1.0 GHz targets cap the slice at 1,000 hold
       cells (R1.2-4), so the plan's own budget breaks the cap. The second
       build holds 932 in the slice (658 at the SRAM inputs), 68 under the
       cap, where R1.2-4 found about 100 cells of spread between runs. The
       top holds 876, 24 under its cap of 900. The slice's hold cells take
       about 76 um2, 1.7% of its cell area, so the 10% bound is not at
       risk.
     - medium
     - Fixed in the specification's section Clock trees of the derivative,
       which holds the derivative to the same caps and to about one cell an
       SRAM input. The slice stays 68 under its cap. The top, with its
       spine leaves aimed at the measured 220 ps (W5), held 1,011, over its
       cap of 900. With its two clock taps sharing 8 delay cells it held
       844 in release 1.5 (run record of the derivative top's hold cells).
     - ``make VARIANT=wide hiz_slice-hold-causes`` and ``hiz-hold-causes``
       give the counts. ``make VARIANT=wide check-hold-area`` judges the
       share and both caps, as in the base.
   * - W9
     - The plan quotes the first build's SRAM lead at FF, 13.6 ps of
       17.1 ps. The second build kept 4.3 ps at FF of 15.0 ps at the hold
       stage and 5.8 ps of 14.4 ps at the final stage, against the base's
       7.4 of 12.8 ps and 11.3 of 17.2 ps. The LVT leaves, on two of the
       five channels, are not the cause: in the kit's views an LVT leaf
       takes 0.58 to 0.59 of its SS delay at FF and its SLVT twin 0.61 to
       0.62, so the LVT leaf moves its channel a little earlier at FF. The
       branch kept about 63% of its delay at FF and the registers 61%. A
       balanced SRAM input then needs about 55 + 10 - 37 - 4.3 = 24 ps at
       FF, within the two cells' 28 ps, and hold is met (+3.8 ps at FF in
       the flow).
     - low
     - Fixed in the specification's text, which quotes the final stage's
       lead at FF and says that no check holds it. The band at SS held in every channel
       (10.7 to 18.3 ps at the final stage).
     - The slice flow's final stage, which prints the lead at SS and FF,
       ``make VARIANT=wide check-sram-lead`` (SS only), and hold at FF in
       the slice's sign-off (+5.0 ps in its run on the second build).
   * - W10
     - The spine's rule takes 471 / (1 / 0.096 + 1 / 0.128) = 25.8 um for
       the south pins, but the 0.2 um clearance around each M5 and M7 strap
       pair leaves about 313 of 547 positions on M5 and 234 of 410 on M7 in
       the 52.542 um between the halos. The pins alone need about 45 um. The
       cells' 52.53 um sets the spine, so the shortfall shows only if the
       cells shrink by 14%, and the rule's own check would not see it.
     - low
     - The specification's section on the derivative's pins states the
       clearance's share and the width that the pins need. A pin table
       exists for the outline, so the floorplan stops on any change of the
       die in any case.
     - ``make VARIANT=wide check-pins``: 300 of 300 and 646 of 646 pins on
       the second build. No check compares the rule with the clearance.
   * - W11
     - Outline, grid and die areas. The row is 9 x 16.72 + 4 x 10.172 +
       4 x 0.074 = 191.464 um, the core 191.464 + 11.556 snapped to
       203.040 um, and the die 203.580 x 66.960 um, 13,631.7 um2, 9.3 um2
       under the limit, room for two more sites of 3.6 um2. 66.96 um is 31
       steps of 2.16 um, the least common multiple of the 0.27 um rows and
       the 0.048 um M4 pitch, so the north slices' rows and M4 pins meet the
       top's rows and tracks. The top is 461.430 x 133.920 um, 61,794.7 um2,
       349 um2 under its limit and 6.08 um under the slot. The straps follow
       the outlines: 13 slice M6 pins a net, 38 M7 straps over each slice,
       494 via rows a net.
     - none
     - No fault found.
     - Sign-off goals of die area and height of both levels, ``make
       VARIANT=wide check-pins`` and ``check-floorplan``.
   * - W12
     - Wires to the far pair. Its channel (x 17.0 to 27.2 um) is about
       180 um from the spine edge at 203.58 um, and a crossing with clean
       slews costs about 95 ps. Every crossing starts and ends at a
       register, and no port's budget reaches the pair. The second build's
       placement read +483.2 ps on the far pair's read paths and +648.9 ps
       on its write paths, with ideal clocks.
     - none
     - No fault found.
     - ``make VARIANT=wide hiz_slice-path-classes`` (classes
       ``far_pair_read`` and ``far_pair_write``), and setup at SS in the
       slice's sign-off.
   * - W13
     - Spare reach. A register in the corner of a band region (33.93 x
       24 um) is (16.97^2 + 12^2)^0.5 = 20.8 um from its centre, one in the
       strip region (11.88 x 43 um) 22.3 um, and one in a spine region
       (27.135 x 33.48 um) 21.5 um. The spares take 42.3 um2 in the slice
       and 50.3 um2 at the top, within 0.8 to 1.5% of the cell area at both
       levels. The spare check, on the builds before the second one, read
       21.4 um in the slice and 21.2 um at the top.
     - none
     - No fault found.
     - ``make VARIANT=wide check-spares-hiz_slice`` and
       ``check-spares-hiz``.

Revision 0x03 plan: one restart decision
----------------------------------------

Revision 0x03 is a second change in metal on the 1.0 GHz base, made on
revision 0x02's routed top (*Seiad-HIZ specification*, section Metal-only
ECOs). It takes the restart of the ``LAT_MAX`` window once, from the core's
copy of the command code on the cycle after the copy, and loads the holding
copies on the same edge. R1.5-1 to R1.5-4 are cases that the plan already
answered. The plan and the revision's RTL patch then had one review pass
before the ECO script was written. The pass read the requirements, the
plan, the specification's sections on revision cells, spare cells and
metal-only ECOs, the interface, rows R1.2-1 to R1.2-10, both revisions' RTL
and revision 0x02's ECO script. It simulated the core controller alone
under an assertion-enabled simulator with a ``SNAPSHOT`` copied on one edge,
a latency taken in on each of five edges around it and an APB reset stand-in
at each of ten cycles. It did not run synthesis, the layout, timing or the
project's bench. Its findings are R1.5-5 to R1.5-7.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1.5-1
     - The restart is decoded from ``code`` on the cycle after the copy while
       the snapshot clock gate still loads the holding copies at the copy
       edge. With ``latency_max`` at 10 and a latency of 13 taken in on the
       copy's cycle, the ``SNAPSHOT`` reads 10, the register takes 13 and is
       then restarted to 0, so 13 is in no window. Back-to-back one-quad
       primitives overwrite ``measured`` on every cycle, so it cannot be
       recovered.
     - high
     - The holding copies and the restart take effect on one edge. The
       snapshot clock gate's enable moves onto the restart strobe, so both
       happen one cycle after the copy.
     - Revision 0x03 bench, run ``snapshot_window`` (the copy-cycle sweep) on
       the revision's RTL and on its netlists in sign-off.
   * - R1.5-2
     - The ``apb`` cluster stands 7 um from the snapshot clock gate, so the
       nearest leaf of a spare flop there can be a leaf of the gated
       snapshot clock, which ticks only at copies. A flop that samples the
       copy strobe on it never falls, and the window restarts on every
       cycle. A flop that samples a decode on the cycle after the copy never
       rises.
     - high
     - A spare flop that the change takes is clocked from a leaf that no
       clock gate drives, and the run record names it. Revision 0x03 takes
       no flop.
     - Sign-off ``frozen`` (``clock_tree`` with no exception) and ``make
       check-eco3-scan``.
   * - R1.5-3
     - Release 1.4's digests differ from release 1.3's only in the wide
       derivative's files. Work on the derivative may change both of its
       levels, so holding them to release 1.4's digests would fail ``make
       signoff`` where that work succeeds.
     - medium
     - ``make check-released`` holds both grades and revision 0x02. The
       derivative's rebuilt levels are recorded by new ``--record`` runs.
     - ``make check-released`` in the release run.
   * - R1.5-4
     - Returning ``spare_apb_nor0`` to its tie net would leave the seven pins
       that it drives in revision 0x02 undriven unless they go back to
       ``net10631``. That net is driven by a base inverter, and the rule on
       moved pins allows a move only onto a net that a spare or revision
       cell drives.
     - medium
     - A pin may go back to the net that it had in the base. ``frozen`` and
       the goals judge against the base. Revision 0x03 keeps every gate that
       revision 0x02 took, so no pin returns for a spare, and the ID bit
       that returns to its base tie cell is listed with the moved pins.
     - Sign-off ``frozen`` and ``goals`` of the revision's configuration,
       and the run record's list of moved pins.
   * - R1.5-5
     - A latency taken in on the copy's cycle counts in the new window in
       revision 0x02 and in the old one in revision 0x03. In the pass's
       simulation with the copy on edge 24, a latency of 16 taken in on
       edge 24 read 0 and then 16 in revision 0x02 and 16 and then 0 in
       revision 0x03. The interface, the model's comment and the bench's
       probe state the revision 0x02 boundary, and the plan gave no band.
     - medium
     - The interface's section Snapshots gives the boundary on the
       restart edge and the band exactly, both from the copy and from the
       ports. The bench's model and probe take the restart cycle.
     - Revision 0x03 bench, runs ``snapshot_window`` and
       ``snapshot_apb_reset``, which fail on revision 0x02's RTL.
   * - R1.5-6
     - Every holding copy is now taken one edge later, so ``PRIMS``,
       ``QUADS``, ``HITS``, ``MISSES`` and ``LAT_LAST`` include one more
       cycle of events than in revision 0x02 (``QUADS`` read 19 against 20
       in the pass's simulation). The base's text says that the counters are
       copied on the cycle of the copy.
     - low
     - The interface's section Snapshots says that all holding copies
       are taken on the core edge after the copy. The difference cannot be
       seen at the ports, since the copy is not.
     - Revision 0x03 bench, every run that reads a counter, against the
       model.
   * - R1.5-7
     - An APB reset that clears ``command_code`` within the setup time of
       the copy edge can leave ``code[2]`` metastable. The restart is
       combinational from ``code`` and reaches the 32 bits over three spare
       paths and the clock gate's enable, so a late resolution could still
       split them. The split now needs metastability that lasts about the
       slack of the path from ``code`` to ``latency_max`` instead of a clear
       within the setup time.
     - low
     - None in revision 0x03, whose decision is held in ``code`` as the
       change allows. The interface states the residual with the path's
       slack. A spare flop that registered the restart would shorten it
       further and would need a clock leaf, a scan link and a ``frozen``
       exception.
     - Not tested. No simulation here can place a clear within the setup
       time of a ``clk`` edge, or hold a register metastable.

Release 1.6 plan: revision 0x03 in all layers
---------------------------------------------

Release 1.6 gives revision 0x03 to the 1.2 GHz grade and the wide derivative.
Neither has revision 0x02, so each takes the revision from its own routed
base top by a change in all layers (*Seiad-HIZ specification*, section
All-layer ECOs). R1.6-1 to R1.6-4 are cases that the plan already answered. The plan then had one review pass, which
ran before the ECO script was written. It worked concrete cases through the
plan on both products' routed netlists. Its findings are R1.6-5 to R1.6-8,
and each fix is now part of the stage and of the specification's section.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1.6-1
     - The change moves the one load of ``ID`` bit 1 from its low tie cell
       to its high one, which leaves the low cell with no load. A rule that
       removes every base cell left with no load would take that cell, and a
       later revision could no longer set the bit back in metal.
     - medium
     - Tie cells are never removed. A base cell left with no load is removed
       unless it is a spare, one of the 16 revision tie cells or a register,
       and the stage stops when the top holds fewer than 16 tie cells, before
       the change and after it.
     - The stage's count of tie cells on both products, and ``make
       GRADE=1200 check-eco3-spares`` and ``make VARIANT=wide
       check-eco3-spares`` on each result.
   * - R1.6-2
     - Fillers put into the gaps under the default names take the names of
       the base's fillers, so a new filler can carry the name of a taken one
       at another site, and the record would show a base cell moved.
     - medium
     - The stage fills the gaps itself, under its own prefix
       ``eco3_fill_``, before the finish stage.
     - Sign-off goals of each product's configuration and ``make
       eco3-frozen-check``. Sign-off's ``frozen`` check does not count
       fillers, so it does not see their names.
   * - R1.6-3
     - One design description for revision 0x03 would run the revision's
       bench at 1.0 ns in every product, so the grade's revision would never
       be simulated at 0.833 ns, and the derivative's would be simulated
       without its own depth bank wrapper.
     - high
     - Each product's revision has its own description
       (``designs/hiz_eco3_1200.json``, ``designs/hiz_eco3_wide.json``),
       written from the product's own over the one patched copy. At
       0.833 ns the run ``snapshot_apb_reset`` first failed with a false
       mismatch (``LAT_MAX 10, LAT_LAST 10, expected 0 after the restart``),
       and that failure was analysed first. The bench had placed the copy a
       fixed number of core cycles after the write's first APB edge, which
       holds only when 5 ns is a whole number of core periods. The simulator
       applies 0.834 ns, the phase moves 4 ps each APB cycle, and an APB
       edge next to a core edge moved the count by one. Writes now start
       from an APB edge at least an eighth of a core period from every core
       edge (``apb_edge_clear_of_clk`` in ``eco/revision3/tb.patch``), and
       the task fails when the phase moves 1/128 of a core period or more
       each APB cycle (seen to fail at ``+period_ns=0.85``).
     - The bench and ``levels`` checks of each product's sign-off run
       (``hiz_eco3``, ``hiz_eco3_1200``, ``hiz_eco3_wide``).
   * - R1.6-4
     - ``check-hold-area`` judged only the share of the area, so a top
       whose hold cells passed its cap of 900 would still pass it.
     - medium
     - ``check-hold-area`` judges the count against the specification's
       caps (1,000 in a slice, 900 at the top) beside the share, in every
       build, and each revision top runs it as ``check-eco3-hold-area``.
     - ``make check-hold-area-bad`` in every build
       (``tests/cases/extra_hold_cells``, one cell over the cap at each
       level), and ``check-eco3-hold-area``.
   * - R1.6-5
     - The plan takes the reset term from the core reset's buffer tree, but
       the tree has inverters: 25 of its 32 nets in the grade and 14 of 19
       in the derivative are active low, and in both the tree net nearest
       the new logic is active low. On that net the restart fires only in
       reset. With ``latency_max`` at 0x480C0A6F, no reset, ``handshake`` in
       CHECK, ``wait_count`` 0, ``code`` ``SNAPSHOT`` and ``measured_valid``
       0, revision 0x03 gives 0 and the change would keep the value. 1,098
       of 4,000 random vectors mismatched.
     - high
     - The reset term follows only non-inverting buffers from the output of
       the gate behind the reset synchronizer's second stage (7 nets in the
       grade, 5 in the derivative).
     - Sign-off ``equiv`` and ``rtl`` of each product's configuration, and
       the revision's bench.
   * - R1.6-6
     - The plan's ``NOR4`` exists in the kit only as ``NOR4xp25`` and
       ``NOR4xp75``, which the flow's dont-use list bars, and ``NOR4xp25``
       misses the 320 ps transition limit at SS with the planned load.
     - medium
     - ``restart_n`` is a ``NAND2x1`` of the two decode halves, and each
       group's ``hold_n`` an ``OR2x2`` of ``restart_n`` and the reset.
     - Sign-off ``electrical`` of each product's configuration.
   * - R1.6-7
     - Both tie cells of ``ID`` bit 1 and their nets are ``dont_touch``, so
       the move of the bit's load fails (``ODB-0372``).
     - medium
     - The stage releases ``dont_touch`` for that one move and sets it
       again.
     - The stage's read-back of ``ID`` 0x03 and of 16 tie cells, and
       sign-off ``frozen`` and ``equiv``.
   * - R1.6-8
     - With every existing cell held and the fillers in place,
       ``detailed_placement`` counts the fillers as fixed and cannot part
       two new cells that chose one site (``DPL-0036``).
     - low
     - The stage chooses the sites one cell at a time, marks them taken and
       removes the fillers under each cell before legalization.
     - The stage's ``check_placement`` and its stop on any changed existing
       cell, and sign-off ``placement``.

The pass found these sound: the equations against the patched RTL, by hand
and with 4,000 random vectors per product through the real cones (no
mismatch with the correct reset net), the polarity of each register's
``QN``, the reset gate, the single load of the copy strobe and the margin of
the clock gate's enable. Scan holds as well, since the clock gate's test
enable and the ``SE`` and ``SI`` pins of ``latency_max`` are untouched. Before
the change the ``latency_max`` data paths had at least +73.3 ps of setup at
SS in the grade and +130.6 ps in the derivative, and at least +45.9 ps and
+41.5 ps of hold at FF. The pass did not check routing, DRC, extraction,
timing after the change, the TT corner or shift mode.

Revision 0x04: faults of the release 1.6 RTL
--------------------------------------------

Revision 0x04 is a new layout of each product's top from the RTL, which now
carries revision 0x03's function and the fixes below (*Seiad-HIZ
specification*, sections Command handshake, Resets and Metal-only ECOs). Each
row is a fault of the release 1.6 RTL with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1.6-1
     - A core reset shorter than a ``clk`` period, ``rst_n`` asserted and
       released with ``clk`` stopped, or ``rst_n`` rising before the first
       ``clk`` edge at power-up. The top's synchronized reset lasts two
       edges, and the slice reset passes three registers (``reset_stage_n``
       in the spine, ``slice_rst_n`` in the pair, the slice's own reset
       register), so for two edges after the top's reset the pair registers
       sample the slices' old ``ready``, ``credit``, ``landed_first``,
       ``hit``, ``miss`` and ``cmd_done``. ``armed`` was met by the reset
       value of the pair's ``ready`` register, so ``slices_up`` rose on edge
       4 while the slices were in reset up to edge 5. Stale pulses reached
       the credits, the latency queue, the counters and the count of
       outstanding commands: a ``CLEAR`` never finished, ``LAT_LAST`` read
       4294966440 and the credits rose above the FIFO depth.
     - high
     - A two-bit settle count in the spine, which the top's reset clears.
       ``armed`` takes a ``ready`` seen low only once the count has reached
       three edges after the top's reset, when the pair register holds a
       ``ready`` sampled after the slice reset has acted. A core reset of any
       width empties the block.
     - Bench, run ``core_reset`` at 1.0 ns and 0.833 ns: two sweeps of
       ``rst_n`` pulses that no ``clk`` edge sees, each followed by a
       ``CLEAR``, an isolated primitive's latency and a readout. On the
       release 1.6 RTL it fails on the assertion of ``latency_pop`` in the
       core controller.
   * - F1.6-2
     - ``prim_ready`` and the accept hold were decoded from the APB domain's
       ``command_code`` at the copy edge. An APB reset in the cycle before
       the copy edge can change that code while the core's request
       synchronizer still reads high, so the ``D`` inputs of the
       ``prim_ready`` register, which also enables the port register's clock
       gate, and of the hold register could change inside their setup
       window.
     - medium
     - The core copies the code once more, one ``clk`` edge ahead of the
       copy (``code_ahead``, enabled from the synchronized request), and the
       hold that starts at the copy is decided from that register and
       ``contents_valid``. The port timing is unchanged, and ``prim_ready``
       is held from the copy for ``CLEAR``, ``FLUSH`` and a ``READ`` with
       valid contents, never for ``SNAPSHOT`` or a refused ``READ``. The
       snapshot clock gate takes its enable from the restart that is decoded
       from ``code`` on the cycle after the copy. An APB reset
       that changes the code between the two copies drops the request, which
       the core sees within its check window, so the command and the hold
       are discarded before the acknowledge. The crossing entries let the
       code reach only ``code_ahead``, ``code`` and ``command_refused``, and
       the configuration only ``readout_width``, ``readout_height``,
       ``command_depth`` and ``command_dir``.
     - Sign-off ``crossings`` with the restricted entries in each top's
       configuration. On the 1.0 GHz base top built from the release 1.6
       RTL it fails with 9 unlisted crossings from ``u_apb_regs.command_code`` to ``u_core_ctrl.hold``,
       ``u_core_ctrl.u_snapshot_gate.u_cell.ENA`` and
       ``u_prim_queue.prim_ready``.
   * - F1.6-3
     - ``apb_pslverr`` and the command request were decided from the
       asynchronously set core-reset view (``!core_reset_seen_n ||
       !alive_sync``), ``core_reset_seen_n`` being the output of the reset
       synchronizer in the APB domain that ``rst_n`` clears asynchronously.
       A ``COMMAND`` write completing about 1 ns after ``rst_n`` falls could
       have its request refused while the master sampled ``apb_pslverr``
       low, so the command was lost with no sign.
     - high
     - The view is registered once on ``apb_clk`` (reset value 1 on an APB
       reset), and ``apb_pslverr``, the request and ``dropped`` decide from
       that register. ``STATUS.core_reset`` and the masking of ``valid`` and
       ``busy`` still show the view at once. A ``COMMAND`` write that
       completes in the first ``apb_clk`` cycle after ``rst_n`` falls can
       then be taken without ``apb_pslverr``, and the core reset drops its
       request with ``dropped`` set (*Seiad-HIZ interface*, section Resets).
     - ``make check-reset-view``, structural on the final netlist: the
       synchronizer's output reaches no register but that copy and does not
       reach ``apb_pslverr``. It fails on the 1.0 GHz base top built from
       the release 1.6 RTL (38 endpoints), and its bad case is the top
       synthesized with the fix taken out (``make check-reset-view-bad``).

Revision 0x05: a fault of the release 1.7 RTL
---------------------------------------------

Revision 0x05 is a new layout of each product's top from the RTL, which now
carries the fix below (*Seiad-HIZ specification*, sections Command handshake
and Resets). The row is a fault of the release 1.7 RTL with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1.7-1
     - ``clk`` 1.0 ns, ``apb_clk`` 8 ns. After a ``CLEAR`` has finished, a
       ``COMMAND`` write of ``CLEAR`` is in its transfer, and ``rst_n`` is
       low from 0.5 ns to 1.5 ns after the ``apb_clk`` edge that samples the
       setup phase. The write completes on the next edge (W) without
       ``apb_pslverr``, as the interface allows, and raises the request. The
       core left its reset and saw its request synchronizer low before W, so
       it takes the request and acknowledges it within its copy delay and
       check window. The registered copy of the core reset, set on W, lowers
       the request only on the ``apb_clk`` edge after W, eight ``clk`` cycles
       later, after the acknowledge, and sets ``dropped`` because the
       acknowledge has not reached its synchronizer. The ``CLEAR`` runs:
       ``STATUS`` shows ``busy`` and ``valid``, and reads 0x14 (``valid``,
       ``dropped``) at the end. The same holds at ``clk`` 0.833 ns with
       ``apb_clk`` 6 ns, in all three products, whenever ``apb_clk`` is
       slower than about six ``clk`` periods.
     - high
     - The flop that drives the request to the core (``command_request``)
       takes the next state of the APB side's record of the request
       (``request_open``, which ``pending`` and ``dropped`` read) and is
       cleared asynchronously by the APB domain's core-reset synchronizer.
       It reads 0 from the fall of ``rst_n`` until the synchronizer releases
       on the second ``apb_clk`` edge after ``rst_n`` rises, when the
       registered copy has already dropped every request that was open at
       the fall or taken on the first edge after it. The refusal,
       ``pending`` and ``dropped`` keep their timing, and ``dropped`` is
       set for the write taken on W, whose command never runs.
     - Bench, run ``core_reset`` at 1.0 ns and 0.833 ns: at its end four
       such ``CLEAR`` writes, with pulses falling 0.1 to 2.5 ns after the
       edge that samples the setup phase, at ``apb_clk`` 8 ns against
       ``clk`` 1.0 ns and 6 ns against 0.833 ns. Each reads ``STATUS`` for
       3,000 ``clk`` cycles and fails if ``busy`` or ``valid`` is ever set,
       or if ``dropped`` is not set at the end. On the release 1.7 RTL (with
       its ``ID`` set to 0x05) all four fail at both periods. ``make
       check-reset-view`` also fails a top whose request flop the view does
       not clear (bad case ``uncleared_request``).
