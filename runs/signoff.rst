Whole sign-off runs
===================

Each entry is a whole run of the sign-off command (no ``--only``), with the
commit it was made from and the lines that decided it.

Slice on the frozen layout, 21 December, 12:45
----------------------------------------------

A clone of commit 0b39d54, with the routed slice of that morning (the layout
of the frozen RTL, before the bank controller's state merge was rewritten),
run with six cores in 25 minutes. The clone stood outside the project's
usual folder, so ``lock`` had nothing to compare and read N/A. Every other
check passed, and the verdict was the first pass of a level:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1402 s
   PASS  mutants      3 of 3 items passed, 1501 s
           note: no mutant inside hiz_bank_ctrl: tool: Verilator 5.046 evaluates the negative-base part select ...
           note: survivor 29 (all): rtl/hiz_resident_buffer.sv:125: u_resident.in_flight[11] inverted ...
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hiz_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It showed that the stale pending row had been the only cause of the earlier
FAIL, and that the die-area goal of the outline at RTL freeze (13,641 um2)
holds. The survivor and the kept bank controller were dealt with afterwards:
the resident run kills the survivor, and the rewritten state merge returns the
bank controller to the mutant draw.

Slice and top after the hold work, 21 December, 13:56 and 14:07
----------------------------------------------------------------

Both levels were built with the flow of commit ebc98cb on the RTL of commit
4222045 and run whole, six cores each, one after the other. The slice took
17 minutes and the top 39, most of it in the deck check.

The slice passed every layout, timing and deck check, with setup +35.6 ps at
SS and hold +8.6 ps at FF. It failed two checks:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 50 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/hiz_tb.sv:154 bind hiz_bank_ctrl
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 4223.8, recorded as 4421.2 (within 88.4)
   SIGNOFF FAIL hiz_slice (not signed off): 27 passed; failed: design, record

The write-back watcher had been bound into the bank controller from the
bench's own top. It moved to ``tb/probes``, which only the project check
``make check-write-back`` compiles in. The cell area fell by the hold cells
that the work removed, so the record is to be renewed by a recorded run.

The top passed every layout, timing and deck check, with setup +35.2 ps at SS
and hold +11.2 ps at FF, and failed ``rtl`` and ``gatesim``:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 774 s
           fail resets: 2 of 6696 registers' resets and sets differ from the RTL: u_prim_queue.prim_ready, u_readout.rdo_valid
   FAIL  gatesim      0 of 24 items passed, 897 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hiz (not signed off): 26 passed; failed: gatesim, rtl; open: levels, record

The RTL had changed under the run: ``prim_ready`` and ``rdo_valid`` took an
asynchronous clear while it ran, and the bench's check of the ports during a
reset became strict, so the netlist built from the earlier RTL no longer
matched either. A gate run of a netlist synthesized from the new RTL then
failed only at the power-up reset, which has no falling edge; the bench now
checks such a reset from its second cycle, and the synthesized runs pass
(``signoff run --only gatesim`` on that netlist, the routed ones still from
the earlier layout). ``levels`` stayed open because the slice's run had
failed, and ``record`` because the top had no recorded row.

make signoff on commit 960f4b3, 21 December, 14:47
--------------------------------------------------

The first ``make signoff`` from a clean clone, with the RTL changes of the
day (``prim_ready`` and ``rdo_valid`` cleared asynchronously, the bank
controller's slot choice replaced by an assertion). It took 47 minutes. Both
levels passed, and four of the 17 project checks failed:

.. code-block:: text

   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: hiz: SIGNOFF PASS hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clock_skew: latest     944.4 ps at scan_lockup_17_0/CLK
   signoff: own checks 13 passed, 4 failed

The flat skew and insertion checks counted the scan chains' lock-up latches
among the clock sinks. A latch that opens on the falling edge was timed half
a period late, so the flat skew read 570.2 ps. The checks now take flops and
SRAM clock pins only, as their limits are written, and read 44.2 ps of skew
and 448.9 ps of insertion at SS on the same build. The slice's own skew in
this build was 44.4 ps at SS, over its 40 ps budget, because the port
registers' branch led the register mean by 29 ps. The branch's lead was set
to 15 ps, and a retried global route that had ended clean was no longer
counted as over capacity.

make signoff on commit 26b4864, 21 December, 15:07
--------------------------------------------------

The second ``make signoff`` from a clean clone, with the lead of 15 ps. It
took 48 minutes, and both levels passed with ``--record``:

.. code-block:: text

   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: hiz: SIGNOFF PASS hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: own checks 13 passed, 4 failed

Its figures went into ``runs/signoff.csv``: slice setup +35.7 ps at SS and
hold +8.1 ps at FF, top +45.7 ps and +10.0 ps. The four failed checks were the
flat clock checks of the run before, whose fix came after this commit. Run
again in the same build with the fixed sink list, they passed:

.. code-block:: text

   clock_skew: PASS, flat skew 35.2 ps over 27659 sinks at SS, limit 100 ps
   clock_skew: PASS, flat skew 28.4 ps over 27659 sinks at FF, limit 100 ps
   clock_insertion: PASS, insertion delay 449.9 ps at SS over 27659 sinks, limit 600 ps
   clock_insertion: PASS, insertion delay 289.1 ps at FF over 27659 sinks, limit 600 ps
   slice_latency: PASS, budget 200 ps, spread 0.0 ps between the four placements at SS

Slack at the slice boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make boundary-timing`` read the worst slack of the paths that cross the
slice boundary in this build, once from the flat netlists with both levels'
parasitics and once with the slices replaced by their timing views:

======================  ===========  ===========  ==========
Paths                   Flat         Through the  Difference
                                     view
======================  ===========  ===========  ==========
Into a slice, setup SS  +475.79 ps   +478.99 ps   +3.20 ps
Out of a slice, setup   +180.20 ps   +175.56 ps   -4.64 ps
SS
Into a slice, hold FF   +35.30 ps    +34.34 ps    -0.96 ps
Out of a slice, hold    +34.57 ps    +36.30 ps    +1.73 ps
FF
======================  ===========  ===========  ==========

The view is within 5 ps of the flat reading on every side. It reads output
setup 4.6 ps pessimistic and output hold 1.7 ps optimistic, so a path out of a
slice with less than about 2 ps of hold slack through the view needs a flat
check.

Release run on commit 1eb146d, 21 December, 15:59
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 1eb146d
with an empty build folder. The commit holds the flow, RTL and constraints of
commit 26b4864, the recorded figures of that run, the clock checks' sink list
without the lock-up latches, and each slice counted at 32.1 mW in the top's
power. The build took 4.5 minutes and the whole run 43, and every layout file
(both GDS, DEF, SPEF, LEF and Liberty views) came out byte for byte as in the
run on 26b4864:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz: SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own checks 17 passed, 0 failed

With the release bars nothing may be open, and both levels passed them. Only
the top's power and IR drop moved against the recorded run, with the slices'
power: 135.0 mW against 134.6 mW, and 1.351% against 1.347% on VDD. The
top's single surviving mutant is the stuck ``start`` of slice 2's plane
evaluator, as in every run of the day:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1454 s
           note: survivor 13 (all): rtl/hiz_slice.sv:169: u_slice2.u_plane.start stuck at 1

Slice after the recovery, 21 December, 19:38
--------------------------------------------

A whole run of the slice built by the flow of commit 1582bdc on the RTL of
commit dd2c1da, with its own output folder, to read the slice's power before
the top's configuration counts it. Every check passed but ``record``, whose
figures the recovery had moved:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail wire_length_um: 2.3442e+05, recorded as 2.2709e+05 (within 4.54e+03)
   SIGNOFF FAIL hiz_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The slice drew 32.09 mW at TT on the sustained workload, against 32.10 mW
before, so the top's configuration counts each slice at 32.09 mW.

make signoff on commit 5963e8f, 21 December, 19:49
--------------------------------------------------

The recorded run of the recovery (run record of hold-cell and power
recovery), in the working build folder, whose layouts were current. The
build step found every stage up to date, and the run took 39 minutes:

.. code-block:: text

   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: hiz: SIGNOFF PASS hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: own checks 17 passed, 0 failed

``record`` reads N/A in a recorded run, which renews ``runs/signoff.csv``.
The slice read setup +36.4 ps at SS and hold +4.4 ps at FF, the top +49.3 ps
and +9.2 ps, and the flat checks +36.4 ps and +7.0 ps across both levels,
with a flat skew of 38.5 ps at SS. The top's survivor among the mutants is
again the stuck ``start`` of slice 2's plane evaluator; the slice's 30 of 30
and 20 of 20 mutants were caught, with lines and branches at 100%.

Release run on commit 6fd590a, 21 December, 20:31
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 6fd590a
with an empty build folder: release 1.1, with the recovery's flow, the RTL
without ``state_done``, and the figures of the recorded run on 5963e8f. The
build took 5 minutes and the whole run 35, and every layout file (both GDS
and DEF, the LEF and Liberty views) came out byte for byte as in the recorded
run:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz: SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own checks 17 passed, 0 failed

With the release bars nothing may be open, and both levels passed them, with
the figures of the recorded run: setup +36.4 ps and +49.3 ps at SS, hold
+4.4 ps and +9.2 ps at FF, flat +36.4 ps and +7.0 ps, 134.8 mW for the block.
The top's surviving mutant is again the stuck ``start`` of slice 2's plane
evaluator.

On these layouts ``make boundary-timing`` read the slice's timing view within
5 ps of flat timing at the slice boundary:

======================  ===========  ===========  ==========
Path                    Flat         View         View less
                                                  flat
======================  ===========  ===========  ==========
Into a slice, setup SS  +487.08 ps   +485.40 ps   -1.68 ps
Out of a slice, setup   +132.57 ps   +129.39 ps   -3.18 ps
SS
Into a slice, hold FF   +42.98 ps    +42.05 ps    -0.93 ps
Out of a slice, hold    +23.53 ps    +25.07 ps    +1.54 ps
FF
======================  ===========  ===========  ==========

Recorded whole runs of release 1.2, 21 and 22 December
------------------------------------------------------

The release 1.2 base, built with eight layout threads from the release 1.1
build folder, and revision 0x02 made from its routed top. Each level was
run whole with ``--record``, the slice first, which renewed
``runs/signoff.csv``. The slice's first whole run on this build failed its
bench and the checks that need it, because the slice's bench did not list
the revision wrapper (run record of the release 1.2 base). The revision's
first whole run found its patched sources not yet made, since they are made
by ``make signoff`` and not by ``make handoff`` alone. Both were run again:

.. code-block:: text

   SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 84 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS hiz_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks, all 27, passed on what these runs extracted. The
base read setup +49.1 ps in the slice and +57.2 ps at the top at SS, hold
+5.6 ps and +10.0 ps at FF, flat +44.4 ps and +8.6 ps. The revision read
+57.2 ps and +10.0 ps, flat the same, with no cell added, moved, removed or
resized and 15 nets routed again. Its setup in scan shift at SS fell from the
base's +651.7 ps to +526.5 ps, which stays open. The block draws 134.8 mW on
the sustained workload in both (an estimate), the spares' leakage included.

Release run on commit 91f712b, 22 December, 00:47
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 91f712b
with an empty build folder: release 1.2, the base with spare cells, revision
cells and held pins, and revision 0x02 made from its routed top, with the
figures of the recorded whole runs. The build took 5 minutes and the whole
run 50, and every layout file (the three GDS and DEF, the LEFs and the
slice's Liberty) came out byte for byte as in the recorded runs:

.. code-block:: text

   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz: SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_eco: SIGNOFF PASS hiz_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: own checks 27 passed, 0 failed

With the release bars nothing of the sign-off command may be open, and all
three passed them, with the figures of the recorded runs: setup +49.1 ps,
+57.2 ps and +57.2 ps at SS, hold +5.6 ps, +10.0 ps and +10.0 ps at FF,
flat +44.4 ps and +8.6 ps for the base and the revision alike, 134.8 mW for
the block. The project's own row ``eco-shift-setup`` stays in
``signoff/pending``, which the command does not judge: the revision's setup
in scan shift at SS is +526.5 ps against the base's +651.7 ps. The top's LEF
is byte for byte that of release 1.1. The top's surviving mutant is again
the stuck ``start`` of slice 2's plane evaluator, at the base and in the
revision.

On these layouts ``make boundary-timing`` read the slice's timing view within
5 ps of flat timing at the slice boundary:

======================  ===========  ===========  ==========
Path                    Flat         View         View less
                                                  flat
======================  ===========  ===========  ==========
Into a slice, setup SS  +486.83 ps   +487.81 ps   +0.98 ps
Out of a slice, setup   +149.39 ps   +145.96 ps   -3.43 ps
SS
Into a slice, hold FF   +22.60 ps    +21.49 ps    -1.11 ps
Out of a slice, hold    +31.97 ps    +33.10 ps    +1.13 ps
FF
======================  ===========  ===========  ==========

Release run on commit ecd05a2, 22 December, 01:43
-------------------------------------------------

The same as the run on commit 91f712b, with ``make check-sram-lead`` among
the own checks. The build took 4 minutes and the whole run 52, and every
layout file came out byte for byte as in the run on 91f712b:

.. code-block:: text

   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz: SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_eco: SIGNOFF PASS hiz_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: own checks 28 passed, 0 failed

The SRAM clock lead read 14.5 ps in all four placements. On the build of the
run on 91f712b, ``make check-cases`` refused every bad case, the new ones of
the pin tables, the spare plan, the reset check on routed netlists and the
SRAM lead included, and passed the good flat case. This is release 1.2.

Recorded whole runs of the 1.2 GHz grade, 22 December
-----------------------------------------------------

The grade built with eight layout threads by ``make GRADE=1200 handoff``, its
slice and then its top run whole with ``--record``, which added their rows to
``runs/signoff.csv``. The first whole runs of both levels, without
``--record``, failed only the ``record`` check, and the top's ``levels``
check with it, because the slice's run had read FAIL:

.. code-block:: text

   SIGNOFF PASS hiz_slice_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hiz_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a work tree without a locked copy beside
it. The slice read setup +36.3 ps at SS and hold +3.3 ps at FF, the top
+31.9 ps and +9.2 ps, at a period of 0.833 ns. The slice draws 38.64 mW and
the block 162.5 mW on the sustained workload (estimates), and the static
drop is 0.50% in the slice and 1.63% at the top. The top's DRC took 20 of its
minutes.

Every project check of the grade passed on what these runs extracted
(``make GRADE=1200 <check>``): flat setup +22.7 ps at SS and hold +8.2 ps at
FF, flat skew 38.0 ps, insertion 454.2 ps, slice latency 185.5 ps with a
spread of 0.1 ps, SRAM lead 13.6 ps in every placement, hold cells 1.40% and
1.15% of the cell area, SLVT 9.34% and 8.89%, every pin as in the tables,
spares 0.98% and 0.97%, start of placement 56.73%, scan flush through every
chain and no unknown output after reset. At the slice boundary:

======================  ===========  ===========  ==========
Path                    Flat         View         View less
                                                  flat
======================  ===========  ===========  ==========
Into a slice, setup SS  +304.42 ps   +306.36 ps   +1.94 ps
Out of a slice, setup   +111.11 ps   +105.45 ps   -5.66 ps
SS
Into a slice, hold FF   +37.28 ps    +35.75 ps    -1.53 ps
Out of a slice, hold    +36.90 ps    +39.32 ps    +2.42 ps
FF
======================  ===========  ===========  ==========

The path out of a slice that would have read about -17.6 ps at 833 ps with
the 1.0 GHz grade's layout now has +111.1 ps flat: the top's side of the
return-valid enable was repaired against the grade's timing view.

With the same flow files, ``make handoff synth-hiz_eco`` rebuilt the
1.0 GHz grade and revision 0x02, and both netlists, the slice's and top's DEF,
GDS, LEF and Liberty, and the revision's DEF and GDS came out byte for byte as
in the release run of release 1.2. The grade's two LEFs are byte for byte the
1.0 GHz grade's.

Release run on commit 0d27d78, 22 December, 05:01
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 0d27d78
with an empty build folder: release 1.3, both levels of both grades and
revision 0x02. The build took 11 minutes and the whole run 97, of which the
two tops' DRC took about 20 minutes each. Every layout file came out byte for
byte as in the grade's recorded runs, and the 1.0 GHz grade's and the
revision's as in release 1.2:

.. code-block:: text

   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz: SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_eco: SIGNOFF PASS hiz_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: hiz_slice_1200: SIGNOFF PASS hiz_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_1200: SIGNOFF PASS hiz_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own checks at 1000 MHz: 29 passed, 0 failed
   signoff: own checks at 1200 MHz: 23 passed, 0 failed

The 1.0 GHz grade read the figures of release 1.2, the boundary check among
its own checks now (flat out of a slice +149.39 ps at SS). The 1.2 GHz grade
read setup +36.3 ps in the slice and +31.9 ps at the top at SS, hold +3.3 ps
and +9.2 ps at FF, flat +22.7 ps and +8.2 ps, and the boundary figures of its
recorded runs. The project's row ``eco-shift-setup`` stays in
``signoff/pending``, which the command does not judge. On the same commit
``make check-cases`` refused all 17 bad cases and passed the good flat case,
and the landing checks passed from a clean clone with no ``HOME`` set
(18 passed, 14.0 minutes). This is release 1.3.

Recorded whole runs of the wide derivative, 22 December
-------------------------------------------------------

``signoff run --record`` on each level of the wide derivative, with the
slice's run first, since the top takes each slice's power from it. The rows
are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS hiz_slice_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hiz_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice read setup +38.7 ps at SS and hold +5.0 ps at FF, a static drop of
0.39% and 47.69 mW; the top +47.4 ps and +11.4 ps, 1.72% and 197.1 mW for the
block, a die of 61,795 um2 and 133.92 um tall. The project's own checks of
the derivative (``make VARIANT=wide`` with the list of ``make signoff``) all
passed on those runs: flat setup and hold in both modes at SS and FF, a flat
skew of 44.0 ps at SS and 35.6 ps at FF, an insertion of 489.3 ps at SS, a
slice latency of 220.0 to 220.1 ps in the four placements against its budget
of 230 ps, and an SRAM lead of 14.3 to 14.4 ps. The top's 1,011 hold cells
exceed the project's cap of 900, which no check judges (run record of the
wide derivative). An earlier run of the top, with the M8 and M9 mesh at
20 um, failed the static drop check and was stopped.

Release run on commit f7e15b2, 22 December, 20:34
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit f7e15b2
with an empty build folder. The build took 14 minutes and the run 138
minutes in all. ``make check-released`` passed on all 36 files of release
1.3, and every layout of the wide derivative came out byte for byte as in
its recorded runs.

.. code-block:: text

   signoff: check-released: pass
   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz: SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_eco: SIGNOFF PASS hiz_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: hiz_slice_1200: SIGNOFF PASS hiz_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_1200: SIGNOFF PASS hiz_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_slice_wide: SIGNOFF PASS hiz_slice_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_wide: SIGNOFF PASS hiz_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own checks at 1000 MHz: 30 passed, 0 failed
   signoff: own checks at 1200 MHz: 24 passed, 0 failed
   signoff: own checks of the wide derivative: 24 passed, 0 failed

The base's and the revision's figures are those of release 1.3. The
derivative read the figures of its recorded runs (section Recorded whole
runs of the wide derivative). The rows ``eco-shift-setup`` and
``wide-top-hold-cells`` stay in ``signoff/pending``, which the command does
not judge. The landing checks passed from a clean clone of the same commit
with no ``HOME`` set (25 passed, 16.2 minutes). This is release 1.4.

Recorded whole runs of release 1.5, 23 December
-----------------------------------------------

``signoff run --record`` on revision 0x03, on the wide derivative's slice
from a second synthesis draw, and on the derivative's top with its two clock
taps sharing delay cells. The rows are in ``runs/signoff.csv``, where the
derivative slice's rows are again those of its released draw.

.. code-block:: text

   SIGNOFF FAIL hiz_eco3 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hiz_slice_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hiz_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Revision 0x03 read setup +57.2 ps at SS and hold +10.0 ps at FF, and setup
in scan shift at SS +651.7 ps, each within 0.2 ps of the base's. Its one
failure, ``levels``, came from a build folder that held no sign-off run of
the base slice, whose GDS the top places (``no run of its own has judged
this GDS``); the release run signs off the slice first. Its own checks
(``make eco3-checks``) passed on this run with the base slice's run of the
release 1.4 release run.

The slice of the second draw read setup +17.8 ps and hold +7.3 ps, but held
1,135 hold cells against the project's cap of 1,000, and was not kept (run
record of the wide derivative). The derivative's top, on the released slice,
read setup +55.1 ps and hold +10.7 ps, a static drop within its 2.0% share
and 197.1 mW for the block, with 844 hold cells. The project's own checks of
the derivative passed on it (run record of the derivative top's hold
cells).

Release run on commit 958cd90, 23 December, 01:52
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 958cd90
with an empty build folder. The build took 12 minutes and the run 149
minutes in all. ``make check-released`` passed on all 36 files of release
1.3, and the layouts of revision 0x03 and of both derivative levels came out
byte for byte as in their recorded runs.

.. code-block:: text

   signoff: check-released: pass
   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz: SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_eco: SIGNOFF PASS hiz_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: hiz_eco3: SIGNOFF PASS hiz_eco3: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: hiz_slice_1200: SIGNOFF PASS hiz_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_1200: SIGNOFF PASS hiz_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_slice_wide: SIGNOFF PASS hiz_slice_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_wide: SIGNOFF PASS hiz_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own checks at 1000 MHz: 38 passed, 0 failed
   signoff: own checks at 1200 MHz: 24 passed, 0 failed
   signoff: own checks of the wide derivative: 27 passed, 0 failed

Revision 0x03 read setup +57.2 ps at SS, hold +10.0 ps at FF and scan-shift
setup +651.7 ps at SS, each within 0.2 ps of the base's, with no cell added,
moved, removed or resized and 22 nets rerouted against the base. Its own
checks gave flat +44.4 ps at SS and +8.6 ps at FF, 20 chains flushed, no
unknown control output after reset, and no ``latency_max`` bit fed from an
APB register, and the check's bad case listed all 32 on revision 0x02. The
derivative's top read +55.1 ps and +10.7 ps with 844 hold cells. The
project's row ``eco-shift-setup`` of revision 0x02 stays in
``signoff/pending``, which the command does not judge. This is release 1.5.

Revision 0x03 in all layers, 23 December, 06:28
-----------------------------------------------

The recorded whole runs of ``signoff/hiz_eco3_1200.toml`` and
``signoff/hiz_eco3_wide.toml`` (``--record``), side by side in the main
build folder, on the layouts of commit 0992531 with the ``[frozen]`` table
and goals of the next commit. Each took 32 minutes, of which DRC took 31.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  bench        16 of 16 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 584 s
   PASS  drc          3 of 3 items passed, 1877 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS hiz_eco3_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hiz_eco3_wide: 30 passed; not applicable: antenna, rebuilt, faults, record

The grade's revision read setup +31.9 ps at SS and hold +9.2 ps at FF, and
the derivative's +55.2 ps and +10.7 ps, each within 0.9 ps of its base in
every mode and corner, with 76 cells added, 1 removed and none moved or
resized (run record of revision 0x03 in all layers). ``record`` reads N/A on
a run that writes its rows. Two runs of the grade before these failed on the
net names and on the fillers in ``except``, as that record tells.

Release 1.6, 23 December, 07:03
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit f79de66
with an empty build folder. The build took 19 minutes (beside a landing
check run) and the run 190 minutes in all. ``make check-released`` passed on
all 58 files of release 1.5, and both all-layer revisions came out byte for
byte as in their recorded runs.

.. code-block:: text

   signoff: check-released: pass
   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz: SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_eco: SIGNOFF PASS hiz_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: hiz_eco3: SIGNOFF PASS hiz_eco3: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: hiz_slice_1200: SIGNOFF PASS hiz_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_1200: SIGNOFF PASS hiz_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_eco3_1200: SIGNOFF PASS hiz_eco3_1200: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: hiz_slice_wide: SIGNOFF PASS hiz_slice_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_wide: SIGNOFF PASS hiz_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_eco3_wide: SIGNOFF PASS hiz_eco3_wide: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: own checks at 1000 MHz: 45 passed, 0 failed
   signoff: own checks at 1200 MHz: 42 passed, 0 failed
   signoff: own checks of the wide derivative: 44 passed, 0 failed

The grade's revision 0x03 read setup +31.9 ps at SS and hold +9.2 ps at FF,
the derivative's +55.2 ps and +10.7 ps, each within 0.9 ps of its base in
both modes and at every corner, with 76 cells added, 1 removed, none moved
or resized, and 159 and 158 nets rerouted. The project's row
``eco-shift-setup`` of revision 0x02 stays in ``signoff/pending``, which the
command does not judge. This is release 1.6.


Recorded whole runs of revision 0x04, 23 December, 22:12 to 23:41
-----------------------------------------------------------------

The layouts of commit bc2ce98, built at 8 threads in the main build folder,
each run with ``--record``, up to three side by side with 4 to 6 cores each.
The slices took 18 to 20 minutes and the tops 28 to 50, most of it in
mutants and the deck check.

.. code-block:: text

   SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hiz_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hiz_slice_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hiz_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hiz_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tops read setup +49.7, +29.5 and +20.0 ps at SS and hold +7.0, +9.6 and
+6.8 ps at FF (1.0 GHz grade, 1.2 GHz grade, wide derivative), with the
restricted crossing entries passing 7 of 7 (run record of revision 0x04).
The slices' rows of ``runs/signoff.csv`` did not move. ``record`` reads N/A
on a run that writes its rows.

Release 1.7, 24 December, 01:17
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 5551341
with an empty build folder, beside a landing check run. The build took 15
minutes and the run 92 minutes in all, the three products' sign-off runs side
by side. ``make check-released`` passed on the slices' 24 files of release
1.5, and the three tops came out byte for byte as in their recorded runs.

.. code-block:: text

   signoff: check-released: pass
   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz: SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_slice_1200: SIGNOFF PASS hiz_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_1200: SIGNOFF PASS hiz_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_slice_wide: SIGNOFF PASS hiz_slice_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_wide: SIGNOFF PASS hiz_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own checks at 1000 MHz: 36 passed, 0 failed
   signoff: own checks at 1200 MHz: 30 passed, 0 failed
   signoff: own checks of the wide derivative: 32 passed, 0 failed

The sign-off figures equal the recorded runs': the tops read setup +49.7, +29.5 and
+20.0 ps at SS and hold +7.0, +9.6 and +6.8 ps at FF. The own checks
gave flat +37.1/+8.6, +20.1/+8.2 and +12.3/+6.0 ps and 710, 558 and 647 hold
cells. This is release 1.7.

Recorded whole runs of revision 0x05, 24 December, 03:37 to 04:44
-----------------------------------------------------------------

``make signoff`` (with its default ``--record``) on the build of commit
76ea191 in the main build folder, three products side by side with 4 cores
a run. The build was up to date, and ``make check-released`` passed on the
slices' 24 files of release 1.5. The slices took 17 to 19 minutes and the
tops 45 to 48.

.. code-block:: text

   signoff: hiz_slice_1200: SIGNOFF PASS hiz_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: hiz_slice_wide: SIGNOFF PASS hiz_slice_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: hiz_1200: SIGNOFF PASS hiz_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: hiz: SIGNOFF PASS hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: hiz_wide: SIGNOFF PASS hiz_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tops read setup +58.9, +27.6 and +61.9 ps at SS and hold +8.9, +10.2
and +5.8 ps at FF (1.0 GHz grade, 1.2 GHz grade, wide derivative), with the
crossing entries passing 7 of 7 and the bench 16 of 16 (run record of
revision 0x05). The slices' rows of ``runs/signoff.csv`` did not move.
``record`` reads N/A on a run that writes its rows. The project's own checks
then passed 36 of 36 at 1.0 GHz and 32 of 32 for the derivative, and 28 of
30 at 1.2 GHz: the grade's top held 914 hold cells against the cap of 900,
and the bad case of the hold check could not be written on a top already
over the cap::

   signoff: check-hold-area-hiz at 1200 MHz: FAIL
   hold: FAIL count, 914 hold cells, cap 900 at the top
   signoff: check-hold-area-bad at 1200 MHz: FAIL
   check: FAIL, cannot run: the case of hiz was not written

Recorded run of the 1.2 GHz top of revision 0x05, 24 December, 04:59
--------------------------------------------------------------------

The grade's top built again with its hold repair aimed at 8 ps (commit
b289165), run with ``--record`` and 8 cores in 31 minutes on the slice's run
above. The 1.0 GHz and wide tops came out byte for byte as before that
change, so their runs above stand.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 96 s
   PASS  crossings    7 of 7 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 1440 s
   SIGNOFF PASS hiz_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It read setup +28.7 ps at SS and hold +6.7 ps at FF. The grade's own checks,
run as ``make signoff`` runs them on this build, then passed 30 of 30, with
634 hold cells at the top.

Release 1.8, 24 December, 05:31
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 4054734
with an empty build folder, beside a landing check run. The build took 16
minutes and the run 90 minutes in all, the three products' sign-off runs side
by side. ``make check-released`` passed on the slices' 24 files of release
1.5, and the three tops came out byte for byte as in their recorded runs.

.. code-block:: text

   signoff: check-released: pass
   signoff: hiz_slice: SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz: SIGNOFF PASS hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_slice_1200: SIGNOFF PASS hiz_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_1200: SIGNOFF PASS hiz_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: hiz_slice_wide: SIGNOFF PASS hiz_slice_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: hiz_wide: SIGNOFF PASS hiz_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own checks at 1000 MHz: 36 passed, 0 failed
   signoff: own checks at 1200 MHz: 30 passed, 0 failed
   signoff: own checks of the wide derivative: 32 passed, 0 failed

Every figure of the six reports equals the recorded runs' but the
simulation times: the tops read setup +58.9, +28.7 and +61.9 ps at SS and
hold +8.9, +6.7 and +5.8 ps at FF. The own checks gave flat +44.2/+8.6,
+21.6/+7.3 and +33.7/+6.0 ps and 499, 634 and 531 hold cells at the tops, as
in the recorded runs. This is release 1.8.
