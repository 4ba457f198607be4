Seiad-HIZ project checks
========================

Sign-off judges each level on its own. The checks on this page cover the
targets that it does not measure: timing and clock arrival across both levels
at once, the share of SLVT cells, the share and count of hold cells, the
spare cell plan, a scan shift through every chain, a four-state simulation
after reset, the write-back cases and the read cycle of the plane evaluator's
depth, which the sign-off bench cannot watch, each level's pins against its
pin table, and the core registers that take an APB register into their logic
directly. Each one prints its
progress, a ``FIGURE`` line for every figure it measures and a last line with
``PASS`` or ``FAIL``, and leaves with exit code 0 only on a pass. A check that
cannot run fails. A missing input, an unread report line, a cell without a
model or a design that does not link ends it with ``FAIL, cannot run``, and a
run that takes longer than an hour (``CHECK_TIMEOUT``, in seconds) is ended.

The limits are the specification's (*Seiad-HIZ specification*, sections Test,
Clock trees and Sizing). The caps on hold cells are those that its section
Clock trees of the derivative gives for the 1.0 GHz grade, and they hold for
every build.

==========================  ===============================  ====================================
Make target                 Limit                            Reads
==========================  ===============================  ====================================
``check-flat-timing``       setup and hold slack of at       both final netlists, both levels'
                            least 0 ps, both modes, SS       parasitics, the mode's SDC
                            and FF
``check-clock-skew``        100 ps at SS and FF              the same, ``func`` mode
``check-clock-insertion``   600 ps at SS and FF              the same, ``func`` mode
``check-slice-latency``     200 ps in each placement,        the same, and the top's DEF
                            spread under 25 ps, at SS
``check-sram-lead``         SRAM clock pins 10 to 20 ps      the same, ``func`` mode
                            ahead of the register mean in
                            each placement, at SS
``check-slvt``              32% of the logic cells           the latest database of each level
``check-hold-area``         under 10% of the                 the latest database of each level
                            standard-cell area, and at most
                            1,000 hold cells in a slice and
                            900 at the top
``check-spares``            spare area 0.8 to 1.5% of the    the final database of each level
                            standard-cell area, every
                            register within 25 um of a
                            cluster centre
``check-scan``              every chain flushed              the stitched netlists and their
                                                             chain order
``check-reset-unknowns``    no unknown control output        the RTL of ``design.json``
``check-write-back``        both write-back cases reached,   the RTL, the testbench and the
                            readouts correct                 write-back watcher
``check-plane-read``        depth read exactly 3 cycles      the RTL, the testbench, the slice's
                            after each start, and a start    bench runs and the read checker
                            only while offered, in every
                            slice and bench run
``check-pins``              every pin of the level's table,  each level's hand-off LEF and its
                            same layer and rectangle,        pin table
                            none extra
``boundary-timing``         flat slack of at least 0 ps on   the flat inputs above, and the
                            the paths into and out of the    slice's timing view per corner
                            slices, setup at SS, hold at FF
``check-apb-cone``          no ``u_core_ctrl.latency_max``   a routed top netlist, the
                            bit whose logic reaches an APB   functional SDC and the slice's SS
                            register                         timing view
``check-reset-view``        the output of                    a routed top netlist and the
                            ``u_core_reset_apb_sync``        slice's SS timing view
                            reaches no logic but its copy
                            ``u_apb_regs.core_reset`` and
                            the STATUS read
==========================  ===============================  ====================================

``make checks`` runs them all. Each one keeps its log under
``build/checks/``. The rules are in ``tools/checks.mk``.

With ``GRADE=1200`` every check reads the 1.2 GHz grade's builds and sign-off
runs (``build/hiz_slice_1200``, ``build/hiz_1200``,
``build/signoff/hiz_slice_1200`` and ``build/signoff/hiz_1200``), sets
``HIZ_GRADE`` for the constraints, and keeps its logs under
``build/checks_1200/``. The pin check holds the grade's LEFs to the same pin
tables. The limits are the same in both grades.

With ``VARIANT=wide`` every check reads the wide derivative's builds and
sign-off runs (``build/hiz_slice_wide``, ``build/hiz_wide`` and their runs in
``build/signoff/``) and writes its logs to ``build/checks_wide/``. The pin
check holds its LEFs to its own tables (``flow/pins/hiz_slice_wide.pins`` and
``flow/pins/hiz_wide.pins``), the spare check to its own cluster plan, and
the slice latency check to its budget of 230 ps. Every other limit is the
1.0 GHz grade's. The bad cases of the pin, spare and floorplan checks then
run on the derivative's own layouts (see Bad cases).
``make check-released`` holds the 24 netlists, layouts and views of the three
slices of release 1.5 (both grades and the derivative) to the digests in
``runs/release15.sha256``, written from a clean build of that release, and
``make signoff`` runs it after its build. The file's other lines are those of
the tops and revisions that revision 0x04 replaced.

``boundary-timing`` also prints the slack through the slice's timing view
beside the flat figure, which shows how far the top's own sign-off can be
trusted at the boundary, but only the flat figure is judged. Its bad case
(``make boundary-timing-bad``, in ``make check-cases``) is the made-up
hierarchy of ``tests/cases/flat_clock`` with the slices' output wire made
slow (``tests/cases/slow_slice_output``).

Flat timing and clock arrival
-----------------------------

The four flat checks build one timing session of the whole block. They read
the top's netlist and the slice's netlist, link them under ``hiz``, read the
top's SPEF, and read the slice's SPEF once for each of the four instances
with ``read_spef -path``. They then read the mode's SDC for the top with
``clock_tree_built`` set, so that the port budgets count from the mean arrival
of the built trees, and propagate every clock. Note that this mean is taken
over the registers of both levels, while the top's own sign-off sees the
slices through their timing views, so port paths can differ slightly between
the two. The SRAM derate of 10% that the
slice's own SDC gives the typical-only fakeram views is applied again here,
because the top's SDC does not reach the SRAMs inside the slices. The session
stops when any driver with a load has no parasitics, when a cell other than a
tap, filler or decap has no timing model, or when it does not find exactly
four ``hiz_slice`` instances.

By default the inputs are the final netlists and the extracted parasitics that
sign-off writes for each level:

=======================================  ==================================================
Variable                                 Default
=======================================  ==================================================
``FLAT_TOP_NETLIST``                     ``build/signoff/hiz/layout/final.v``
``FLAT_SLICE_NETLIST``                   ``build/signoff/hiz_slice/layout/final.v``
``FLAT_TOP_SPEF_SS``, ``_FF``            ``build/signoff/hiz/parasitics/SS.spef``,
                                         ``FF.spef``
``FLAT_SLICE_SPEF_SS``, ``_FF``          ``build/signoff/hiz_slice/parasitics/SS.spef``,
                                         ``FF.spef``
``FLAT_TOP_DEF``                         ``build/hiz/6_final.def``
``FLAT_SDC_func``, ``FLAT_SDC_shift``    ``constraints/hiz.func.sdc``,
                                         ``constraints/hiz.shift.sdc``
=======================================  ==================================================

Set any of them on the make command line to time other files. A placement can
be given parasitics of its own with ``FLAT_SLICE_SPEF_BY_INSTANCE="u_slice3
FILE"``.

The clock sinks are the clock pins of every flip-flop and SRAM on ``clk``.
Clock gates are left out, since they pass the clock on, and so are the scan
chains' lock-up latches, because a latch that opens on the falling edge would
count half a period late. The arrival of a sink is taken midway between its
early and late arrival, which is the arrival without the OCV derates, except
for the insertion delay, which takes the late arrival.

==============================  =============================================================
Figure                          Definition
==============================  =============================================================
``flat_setup_slack_M_C_ps``     worst setup slack over every path group, mode M, corner C
``flat_hold_slack_M_C_ps``      worst hold slack over every path group
``flat_clock_skew_C_ps``        latest less earliest sink arrival, over both levels
``clock_insertion_C_ps``        latest late arrival at any sink, from the ``clk`` port
``slice_latency_I_C_ps``        mean arrival at the sinks of instance I, less the arrival at
                                its ``clk`` pin
``slice_latency_spread_C_ps``   largest less smallest of the four slice latencies
==============================  =============================================================

The slice latency check reads each slice's orientation from the top's DEF. It
fails unless the four placements include both R0 and MY, so that a pass covers
both orientations. The skew and latency checks also print the earliest,
latest and mean arrival of the top's registers, of each slice and of the
SRAMs, which shows which level holds the spread.

Before the trees and extraction exist you can run the same checks on the
placed databases with ``make check-flat-preview``. It estimates each level's
parasitics from placement (``scripts/estimate_spef.tcl``) and times the
netlists that the scan stitch writes. Without clock trees its figures are far
over every limit, so the preview only shows that the inputs link, carry
parasitics and run end to end.

SLVT share and hold buffers
---------------------------

``check-slvt-hiz_slice`` and ``check-slvt-hiz`` count the logic cells of the
latest database of the level by threshold flavour. Logic cells are all cells
but macros, fillers, decaps, taps and end caps. A cell whose name shows no
flavour stops the check.

``check-hold-area-hiz_slice`` and ``check-hold-area-hiz`` add up the area of
the hold cells and divide it by the area of all logic cells, and count the
hold cells against the level's cap: 1,000 in a slice and 900 at the top. Both
must pass. The log gives the count by cell, a ``FIGURE`` line for the share
(``hold_buffer_area_pct_LEVEL``) and for the count (``hold_cells_LEVEL``), and
a ``pass`` or ``FAIL`` line for each of the two. Hold cells are found by
instance name. The default pattern ``hold*`` takes the buffers that hold
repair inserts, and it is the rule by which the flow's own hold reports
(``make hiz_slice-hold-causes``) count them, so both give the same count. The
delay cells that the layout flow places in the pin channels must be named to
match, or be added with ``HOLD_CELL_PATTERNS="hold* PATTERN"``, which the
count then takes too. A database with no hold cell at all has not been
through hold repair, so the check fails there rather than report 0%.

Spare cells are logic cells here, so their area and count stand in both
denominators. They are RVT and their names never match ``hold*``.

The database is the one with the highest stage number under
``build/LEVEL/``. Name another with ``LAYOUT_DB_hiz_slice=FILE`` or
``LAYOUT_DB_hiz=FILE``.

Held pins
---------

``check-pins-hiz_slice`` and ``check-pins-hiz`` hold each level's hand-off
LEF (``build/LEVEL/views/LEVEL.lef``) to its pin table
(``flow/pins/LEVEL.pins``). Every pin of the table must be in the LEF with
the same direction and use and exactly the same shapes, each a layer and a
rectangle, and the LEF must hold no other pin. The outline must match the
table's as well. Supply pins are compared like the others, although the power
grid draws them rather than the table. Coordinates are compared in steps of
the kit's manufacturing grid, read from its technology LEF, with no
tolerance. A coordinate off that grid, a statement of a pin that the check
does not know, or a table without its header stops the check with ``FAIL,
cannot run``.

Scan shift
----------

``check-scan-hiz_slice`` and ``check-scan-hiz`` simulate the stitched netlist
with ``scan_en`` and ``scan_mode`` high, both clocks at 10 ns and both resets
inactive. Every chain gets its own random pattern, which is shifted in for the
chain's length plus 96 cycles. Each chain passes when its output stays
unknown for its first length less one shifts, and then repeats all 96 bits of
its input, inverted when the chain has an odd number of flops. Every flop of a
chain inverts, since each QN drives the next SI.

The chain lengths come from the chain order that the scan stitch writes
(``build/LEVEL/scan_chains.txt``). At the top, bits 4s+3 to 4s are chains 3 to
0 of slice s, and bits 16 to 19 are the top's own. Set
``SCAN_NETLIST_hiz_slice``, ``SCAN_NETLIST_hiz`` and the matching
``SCAN_CHAINS_`` variables to run the check on the final netlists.

The run uses the kit's cell models, copied at run time into every threshold
flavour (``scripts/cell_models.py``). Its edge-triggered flops are replaced by
``scripts/scan_flop_models.v``. The kit's flops change their outputs at once
in a zero-delay run, so a flop behind fewer clock buffers can change the
next flop's SI before that flop samples it.

Unknowns after reset
--------------------

``check-reset-unknowns`` simulates the RTL of the whole block in four states
from an unknown start, with the kit's clock gate model and the project's
SRAM models (``scripts/sram_models.v``), whose contents stay unknown until
written. The kit's own SRAM models OR each written word into the old one, so
a bit written as 0 after a 1 would read 1. It holds both resets for
24 core cycles and checks every core cycle from the 13th cycle of reset on
that none of ``prim_ready``, ``rdo_valid``, ``rdo_last``, ``apb_pready`` and
``apb_pslverr`` is unknown, nor the slices' ``ready``, ``credit`` and
``ret_valid`` as the top receives them. While it checks, the bench reads the
registers, runs a clear, sends two one-quad primitives onto words that were
never written, streams one readout beat, resets the core alone while a
primitive waits, and resets APB alone. A run that stops in a wait or breaks
one of the design's own assertions fails as well. Those assertions are held
off for the first 12 cycles of reset, because a disable condition that is
still unknown does not disable them.

``check-reset-unknowns-netlist`` runs the same sequence on a routed top
netlist with the slices' netlists, by default those that sign-off writes
(``RESET_NETLIST_TOP`` and ``RESET_NETLIST_SLICE``). It takes the cell models
of the scan run and reads the slices' ``ready``, ``credit`` and ``ret_valid``
at their instance ports, which the RTL and the netlists both keep.

Write-back cases
----------------

``check-write-back`` runs the testbench's resident run in four states with a
watcher (``tb/probes/hiz_slot_watch.sv``) bound into every bank controller.
The watcher counts the slice cycles in which both write-back slots hold one
word, and those in which a fill is served from a slot that retires in the
same cycle. The bench fails when either count stays 0, and the check fails
unless the run ends with ``BENCH PASS``. The sign-off bench keeps to the
ports, so it cannot show that these cases are reached.

Both this check and the next run the revision's testbench and model, which
``make bench-src`` copies from the locked files and patches into
``build/bench/``. The locked bench fails on revision 0x05, because it expects
revision 0x01's ``LAT_MAX`` (``LAT_MAX 0 below LAT_LAST 10`` in the resident
run).

Read cycle of the plane evaluator
---------------------------------

``check-plane-read`` runs each bench run of the slice's sign-off (the
plusargs of ``designs/hiz_slice.json``, twelve runs) in four states with a
checker (``formal/hiz_plane_read_check.sv``) bound into every slice. The
checker takes ``start`` and ``offered`` at the pins of ``u_plane`` and the
read at ``stage9_valid`` of ``u_resident``, and asserts on every cycle from
the first reset edge on:

======================  ======================================================
Assertion               Holds
======================  ======================================================
``start_offered``       ``start`` is never high while ``offered`` is low
``read_after_start``    ``stage9_valid`` equals ``start`` of exactly 3 cycles
                        before, through a chain that reset clears at the clock
                        edge as it clears the buffer's stage valids
======================  ======================================================

These are the assumptions of ``make prove-plane-mutant``, the proof that the
evaluator's start mutant gives the same depth in every cycle in which the
buffer reads it. Each run passes when it ends with ``BENCH PASS`` and no
assertion fails, and when all four checkers report at the end with at least
one start among them. A run in which fewer than four checkers bind fails with
``FAIL, cannot run``. The twelve runs take about 20 s together. The sign-off
bench may not bind into the design, so its own runs, which use another
simulator, do not carry these assertions.

Spare cells
-----------

``check-spares`` reads a level's final database and finds the spare cells by
their names (``spare_<cluster>_<kind><n>``). For each cluster it prints the
centre of its cells, their count and area, and it fails when a cluster's
mix differs from the one that ``flow/settings/spares.tcl`` plans, when an
input of a spare is not on its cluster's tie net, when a spare output drives
a net or when a spare gate has lost its ``dont_touch``. A missing or unplanned
cluster also fails. It then judges the spare area against 0.8 to 1.5% of the
standard-cell area (every cell but macros, taps and fillers, spares included)
and the distance from every register and lock-up latch to the nearest
cluster centre against 25 um.

In the slice the registers inside a pin channel (between the two depth
macros of a facing pair, from their south edge up) are served by the cluster
nearest the channel's mouth. The check requires that cluster within 25 um of
the mouth and prints the channel registers' greatest distance to it, which
no limit bounds.

Registers fed from APB
----------------------

``check-apb-cone`` lists every register outside the APB domain whose data,
enable or reset logic reaches a register on ``apb_clk`` with no other register
between. It links a routed top netlist (``APB_CONE_NETLIST``, by default
``build/hiz/6_final.v``) with the slices as their SS timing view, reads the
clocks from ``constraints/hiz.func.sdc`` and sorts the registers by the clock
that reaches them. From the outputs of every register on ``apb_clk`` it then
walks forward over the cells' combinational arcs, on the connections alone,
so the constraints' constant on ``scan_en`` and ``scan_mode`` cuts no path.
The walk stops at every register, latch and clock gate. Note that the kit's
flops have no enable or synchronous reset pin, so those reach the ``D`` pin
and are listed as data. An endpoint on a set or clear pin is listed as reset.
An endpoint on a clock gate counts as the enable of every register that the
gate clocks, through further gates. The scan input and scan enable of a scan
flop are test paths and are not followed, which the check prints.

The check fails when any ``u_core_ctrl.latency_max`` bit is listed. The other
entries are the qualified crossings and are printed for the record:

=====================================  ==================================================
Registers                              Reached from
=====================================  ==================================================
``u_core_ctrl.code[2:0]``,             ``u_apb_regs.command_code[2:0]``, at the copy and
``code_ahead[2:0]``,                   one edge ahead of it
``command_refused``
``u_core_ctrl.command_depth[15:0]``,   the clear settings and the target size, at the
``command_dir``, ``readout_width``,    copy
``readout_height``
``u_core_ctrl.u_request_sync.meta``    ``u_apb_regs.command_request``
=====================================  ==================================================

On the routed 1.0 GHz top of revision 0x05 the check lists 38 bits and
passes, and on its bad case it lists 262 and fails on the 32 bits of
``LAT_MAX``. Registers on ``apb_clk`` that reach each other are
counted and not listed. The list goes to
``build/checks/apb_cone/registers.txt``, one bit a line with its clock, the
kind of logic and its APB sources, and the log lists one bus a line. The
check fails with ``FAIL, cannot run`` when an input or library is missing,
the netlist does not read or link, a net has no driver, the constraints lack
a clock, or it finds no register, no register on ``apb_clk`` or on ``clk``, or
no ``u_core_ctrl.latency_max`` bit.

Core-reset view
---------------

``check-reset-view`` finds the logic that the APB domain's view of the core
reset feeds. It links a routed top netlist (``RESET_VIEW_NETLIST``, by
default ``build/hiz/6_final.v``) with the slices as their SS timing view and
walks forward from both stages of ``u_core_reset_apb_sync`` in the same way as
``check-apb-cone``. Because ``rst_n`` clears the synchronizer asynchronously,
the view may reach only the data input of ``u_apb_regs.core_reset``, which
registers it once on ``apb_clk``, the reset pin of
``u_apb_regs.command_request``, the request to the core, the ``apb_prdata``
bits of the STATUS read and the synchronizer's own second stage. Any other
endpoint fails the check, whether it is ``apb_pslverr`` or another port, a
register's data or reset pin, a clock gate's enable or a macro pin. The
check also fails when the view does not reach the reset pin of
``u_apb_regs.command_request``, because the request must fall with
``rst_n``. The log lists every endpoint as
``allowed`` or ``unregistered`` with the stage that reaches it, and the
``FIGURE`` lines give the endpoints (``reset_view_endpoints``), the read bits
(``reset_view_read_bits``) and the failing ones (``reset_view_unregistered``).

The check fails with ``FAIL, cannot run`` when an input is missing, the
netlist does not read or link, a net has no driver, no register of
``u_core_reset_apb_sync`` is found or the walk reaches no endpoint. A netlist
without a ``u_apb_regs.core_reset`` register fails on its unregistered
endpoints, or with ``FAIL, cannot run`` when it has none. On the routed
1.0 GHz top of revision 0x05 (build of commit 76ea191) the view reaches 6
endpoints and the check passes. On the routed 1.0 GHz base top built from the release 1.6 RTL it
reaches 42 and fails on 38: ``apb_pslverr`` and 37 APB registers, among them
``command_request`` and ``dropped``, since the refusal also gates the write
enable of every configuration register.

Bad cases
---------

Every check has a bad input under ``tests/cases/`` on which it must fail and
print the lines of the case's ``expected`` file. The flat checks also have a
good case, on which all four must pass. ``make check-cases`` runs them all.

=====================================  ==============================================================
Target                                 Input
=====================================  ==============================================================
``check-flat-bad``                     the made-up hierarchy of ``tests/cases/flat_clock`` with the
                                       root clock wire of ``u_slice3`` at 120 kohm
``check-flat-good``                    the same hierarchy as drawn, which passes all four flat checks
``check-slvt-bad``                     ``tests/cases/cell_mix``, three of seven cells SLVT
``check-hold-area-bad``                the same block judged as a slice, where three hold buffers are
                                       a third of the area and the count passes, and each level's
                                       latest database with unplaced ``HB1xp67`` hold buffers added
                                       to one over its cap, 1,001 in the slice and 901 at the top,
                                       where the share passes (``tests/cases/extra_hold_cells``)
``check-spares-bad``                   the final slice database with the cells of its ``plane``
                                       cluster removed (``tests/cases/missing_spare_cluster``)
``check-scan-bad``                     the stitched slice netlist with the SI of flop 100 of chain
                                       1 tied low
``check-reset-unknowns-bad``           the reset sequence with ``rst_n`` never asserted, and the
                                       RTL with the reset of ``rdo_last`` taken out of
                                       ``hiz_readout``
``check-reset-unknowns-netlist-bad``   the reset sequence with ``rst_n`` never asserted, on the
                                       routed netlists
``check-pins-bad``                     the slice's LEF with the ``clk`` pin moved north by one M4
                                       track (0.048 um), and by one grid step (0.001 um)
                                       (``tests/cases/moved_pin``)
``check-sram-lead-bad``                the built slice parasitics with slice 3's SRAM clock
                                       trunk at 20 kohm a segment
                                       (``tests/cases/slow_sram_branch``)
``check-apb-cone-bad``                 the top synthesized from ``rtl/`` with the restart of
                                       ``LAT_MAX`` and the snapshot gate's enable decoded at the copy
                                       from ``u_apb_regs.command_code``, as in revision 0x02, which
                                       takes it into the ``D`` logic of all 32
                                       ``u_core_ctrl.latency_max`` bits that the check must list
                                       exactly (``tests/cases/apb_code_restart``)
``check-reset-view-bad``               the top synthesized from ``rtl/`` with the refusal, the request
                                       and ``dropped`` decided from the unregistered view again, on
                                       which the check must name ``apb_pslverr``,
                                       ``u_apb_regs.command_request``, ``u_apb_regs.request_open``
                                       and ``u_apb_regs.dropped``
                                       (``tests/cases/unregistered_reset_view``), and the top with
                                       the request to the core left uncleared by the view, on which
                                       it must say so (``tests/cases/uncleared_request``)
``check-write-back-bad``               a bank controller in which both slots match a word that one
                                       slot holds (``tests/cases/both_slots``, the assertion
                                       ``one_copy_at_fill`` fails), and one that reopens a slot to a
                                       write-back while a fill still reads it
                                       (``tests/cases/reopened_slot``, a readout is wrong)
``check-plane-read-bad``               the latency run with the checker's read taken 2 and 4 cycles
                                       after the start (``read_after_start`` fails), and with a
                                       slice whose evaluator starts on every head that it consumes,
                                       commands too (``start_offered`` fails)
                                       (``tests/cases/plane_read``)
=====================================  ==============================================================

The two cone cases are synthesized, not laid out, from a copy of ``rtl/`` in
``build/case_<case>/src/`` with the case's ``rtl.patch`` applied. They take
the top's settings at 1.0 GHz, so every build can make them.

The floorplan check (``make check-floorplan``, ``scripts/check_floorplan.tcl``)
reads the stitched database of the level that ``CHECK_LEVEL`` names, the
slice by default. ``make check-floorplan-hiz_slice`` and
``check-floorplan-hiz`` run it on each level, and ``make signoff`` runs both
in every build. Its bad cases are in the Makefile. ``make
check-floorplan-fails`` turns the slice's state macro by 90 degrees
(``tests/cases/rotated_state_macro``), which must fail
``macro_row_orientation``, and turns ``u_slice1`` back to R0 in place on the
east of the spine (``tests/cases/unmirrored_slice``), which must fail
``slice_orientation u_slice1`` and nothing else. The slices of every top are
placed by the same rule, so the top's case is the same in both grades and in
the derivative. ``make signoff`` runs both cases in every build. The landing
checks place the slice alone, so they run the slice's case only
(``make check-floorplan-fails-hiz_slice``).

With ``VARIANT=wide`` the pin, spare and floorplan cases take the
derivative's layouts, slice and top, and all but the top's floorplan case
have expected lines of their own. The slice's depth banks are pairs of
256x64 macros, and the top's supply pins are those of its denser M9 mesh, so
the cases are built on those features:

=====================================  ==============================================================
Target (``make VARIANT=wide``)         Input
=====================================  ==============================================================
``check-pins-bad``                     the slice's LEF with the ``clk`` pin moved north by one M4
                                       track and by one grid step, as for the base
                                       (``expected_track_wide.txt``, ``expected_grid_wide.txt``), and
                                       the top's LEF without its first M9 ``VDD`` strap
                                       (``tests/cases/dropped_strap``)
``check-spares-bad``                   the final slice database without its ``strip_east`` cluster,
                                       and the final top database without its ``lower_east`` cluster
                                       (``tests/cases/missing_spare_cluster``, ``expected_wide.txt``,
                                       ``expected_wide_hiz.txt``)
``check-floorplan-fails``              the stitched slice database with the upper macro of bank 1
                                       mirrored in place, so that its pins face away from the pin
                                       channel (``tests/cases/mirrored_depth_macro``), and the top's
                                       case of the base (``tests/cases/unmirrored_slice``)
=====================================  ==============================================================

The floorplan and pin cases fail on the one item that they break, and the
spare cases on the missing cluster and on the reach of the registers that it
served. The top's cases run as ``check-pins-bad-hiz``,
``check-spares-bad-hiz`` and ``check-floorplan-fails-hiz``, and the slice's
floorplan case as ``check-floorplan-fails-hiz_slice``. ``make VARIANT=wide check-cases`` runs
the pin and spare cases with the others. The landing checks run the slice's
floorplan case after the derivative's slice is placed, and ``make signoff``
runs the pin and spare cases among the derivative's own checks, since only it
builds the final layouts and views that they read.
