Revision 0x05
=============

Revision 0x05 mends one fault of the release 1.7 RTL of the top, in
``hiz_apb_regs``: a ``COMMAND`` write taken on the first ``apb_clk`` edge
after ``rst_n`` falls could run although the core reset dropped it and set
``dropped`` (*Seiad-HIZ design review*, F1.7-1). Each product's top is laid
out again from the RTL. The slices are not touched, and their 24 netlists,
layouts and views came out byte for byte as in release 1.5 (``make
check-released``). The figures below come from the builds of commit 76ea191
at 4 threads (``make hiz-handoff``, with ``GRADE=1200`` and
``VARIANT=wide``) and from the recorded sign-off runs of all six
configurations that ``make signoff`` made on that build, unless a line
names another run.

The fault and the test that shows it
------------------------------------

The request to the core was lowered one ``apb_clk`` cycle after the
registered copy of the core reset was set. A write completing on the first
``apb_clk`` edge after the fall raised it, and a core that had already left a
short reset and seen its request synchronizer low took the command within
its copy delay and check window, before the request fell. The APB side
then set ``dropped`` as well, because the acknowledge had not reached its
synchronizer.

The bench of the revision (``bench/revision5.tb.patch``) ends the
``core_reset`` run with four ``CLEAR`` writes, each after a ``CLEAR`` that
finished, with an ``rst_n`` pulse that falls 0.1, 0.5, 1.5 or 2.5 ns after
the ``apb_clk`` edge that samples the setup phase. ``apb_clk`` runs at 8 ns
with 1.0 ns pulses against ``clk`` 1.0 ns, and at 6 ns with 0.5 ns pulses
against 0.833 ns. ``STATUS`` is read every few ``apb_clk`` cycles for 3,000
``clk`` cycles after the write, and the run fails if ``busy`` or ``valid``
is ever set, or if ``dropped`` is not set at the end. The runs below are
the simulator's runs of ``+test=core_reset`` with seed 1, on the release 1.7
RTL with its ``ID`` set to 0x05 (so that only this test differs), and on
revision 0x05's RTL. All four writes failed on the release 1.7 RTL at both
periods, and in the wide derivative's design at 1.0 ns::

    core_reset: apb_clk 8.0 ns, rst_n pulses of 1.0 ns
    core_reset: CLEAR written, rst_n low from 7.9 ns to 6.9 ns before the edge that completed it
    BENCH FAIL  core_reset: the CLEAR taken as rst_n fell ran: busy seen, valid seen in 75 STATUS reads
    BENCH FAIL  core_reset: STATUS 00000014 at the end: valid after a dropped CLEAR
    ...
    BENCH FAIL 8 errors in core_reset

On revision 0x05's RTL all four pass at both periods::

    core_reset: apb_clk 6.0 ns, rst_n pulses of 0.5 ns
    core_reset: CLEAR written, rst_n low from 5.9 ns to 5.4 ns before the edge that completed it
    core_reset: STATUS 00000010 at the end of 83 reads, busy never seen, valid never seen
    ...
    BENCH PASS

The sign-off bench of ``hiz``, ``hiz_1200`` and ``hiz_wide`` passed 16 of
16 items on revision 0x05's RTL before any layout (``--only design,bench``).

``make check-reset-view`` now also requires the view to clear the request's
flop, and allows that clear alone among reset pins. On the routed 1.0 GHz top
of revision 0x05 it passes with 6 endpoints. Its bad cases are the top
synthesized with the refusal, the request and ``dropped`` decided from the
unregistered view (39 endpoints fail, among them ``request_open``) and the
top with the request's flop left uncleared, on which it says::

    reset_view: FAIL, the core-reset view does not clear the request to the core (u_apb_regs.command_request)

Layouts
-------

The 1.0 GHz and wide tops came out of their first run. The 1.2 GHz grade's
top took a second, with 0 router markers in every run.

The grade's first top met timing in the flow and in sign-off (setup +27.6 ps
at SS, hold +10.2 ps at FF, ``SIGNOFF PASS``), but held 914 hold cells
against the project's cap of 900, and ``check-hold-area`` failed::

    hold: FAIL count, 914 hold cells, cap 900 at the top

``make GRADE=1200 hiz-hold-paths`` traced 393 of them, one a run, to paths
from the primitive queue's entries on the early tap into the triangle
registers of ``u_raster_setup`` on the spine's tap, 12.1 ps later at FF on
average with 25.2 ps of derate. 385 of those paths met hold without their
cell, by +7.6 ps on average, below the repair's aim of 12 ps. This is the
cause that the wide derivative's top met at release 1.7 (run record of
revision 0x04), and the grade's top now aims at 8 ps as the derivative's
does (``flow/settings/hiz_route.tcl``). The 1.0 GHz and wide tops came out
byte for byte as before that change, and their recorded runs stand.

=======================================  =================  =================  =================
Figure (flow, final stage)               1.0 GHz grade      1.2 GHz grade      Wide derivative
=======================================  =================  =================  =================
Setup at SS, hold at FF, extracted       +53.8 ps, +12.1    +30.5 ps, +8.2 ps  +46.6 ps, +8.1 ps
                                         ps                 (first top +23.9
                                                            ps, +12.1 ps)
Hold cells, revision 0x05                499                634 (first top     531
                                                            914)
Hold cells, revision 0x04 (release 1.7)  710                558                647
Router markers at the final check        0                  0                  0
=======================================  =================  =================  =================

Sign-off
--------

The three slices were signed off again on their unchanged layouts, each
``SIGNOFF PASS`` with 28 checks passed and ``record`` N/A, and their rows of
``runs/signoff.csv`` did not move. Each top was then run whole with
``--record``: the 1.0 GHz and wide tops in ``make signoff`` beside the
slices' runs, the grade's second top alone (record of the whole sign-off
runs):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 224 s
   PASS  bench        16 of 16 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 2742 s
   SIGNOFF PASS hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hiz_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hiz_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================================  =================  =================  =================
Figure (sign-off, recorded runs)         1.0 GHz grade      1.2 GHz grade      Wide derivative
=======================================  =================  =================  =================
Setup at SS, revision 0x05               +58.9 ps           +28.7 ps           +61.9 ps
Setup at SS, revision 0x04               +49.7 ps           +29.5 ps           +20.0 ps
Hold at FF, revision 0x05                +8.9 ps            +6.7 ps            +5.8 ps
Hold at FF, revision 0x04                +7.0 ps            +9.6 ps            +6.8 ps
Setup at SS, code to latency_max         +541.7 ps          +370.9 ps          +539.2 ps
Removal at FF, request's clear           +15.7 ps           +15.9 ps           +16.6 ps
Cell area of the top                     4,454.8 um2        4,517.1 um2        4,342.9 um2
Power, block, sustained workload         135.0 mW           162.5 mW           197.1 mW
=======================================  =================  =================  =================

The ``code`` to ``latency_max`` slack and the removal of the request's clear
come from a timing query on each sign-off run's netlist, parasitics and
constraints, with recovery and removal checks on as sign-off has them; the
query is not one of the project's checks. The grade's first top (914 hold
cells) read setup +27.6 ps and hold +10.2 ps in its own recorded run, which
the second replaced. The derivative's setup came back to +61.9 ps against
+20.0 ps in release 1.7, and its hold fell by 1.0 ps; the grade's hold fell
by 2.9 ps with the lower hold aim. All stay positive.

``make equivalence-<level>-flow`` compared each top's netlist after global
placement with its RTL on the build of commit 76ea191 (EQUIVALENT for
``hiz``, ``hiz_1200`` and ``hiz_wide``). The grade's second build started
again at the clock tree stage and left that netlist as it was.

Not run
-------

No simulation here places an ``rst_n`` edge within a setup or recovery
window of ``apb_clk``. By the RTL's structure the request's clear acts at
once whatever an ``apb_clk`` edge near the fall of ``rst_n`` loads, and its
release is synchronous, with recovery and removal timed by sign-off; this
rests on reading, not on a run. The bench tries four positions of the pulse
at one ``apb_clk`` phase (seed 1) in each product's ``core_reset`` run, and
``apb_clk`` periods other than 5, 6 and 8 ns were not run.
