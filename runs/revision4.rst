Revision 0x04
=============

Revision 0x04 mends three faults of the release 1.6 RTL of the top and takes
revision 0x03's function into ``rtl/``, so that each product's top is laid
out again from the RTL instead of being changed in metal. The slices are not
touched, and their 24 netlists, layouts and views came out byte for byte as
in release 1.5 (``make check-released``). The figures below come from the
builds of commit bc2ce98 at 8 threads (``make hiz-handoff``, with
``GRADE=1200`` and ``VARIANT=wide``) and from the recorded whole sign-off run
of each top (``signoff run signoff/hiz.toml --record`` and the same for
``hiz_1200`` and ``hiz_wide``), unless a line names another run.

Faults and the tests that show them
-----------------------------------

Each test was run on the release 1.6 RTL first, then on the mended one.

1. A core reset that no ``clk`` edge sees. The top's synchronized reset lasts
   two edges, while the slice reset passes three registers, so the pair
   registers sampled the slices' old status for two edges after the top's
   reset. ``armed`` was met by the reset value of the pair's ``ready``
   register and ``slices_up`` rose on edge 4, with the slices in reset up to
   edge 5. The locked bench's ``core_reset`` run ends with two sweeps of such
   pulses. On the release 1.6 RTL it failed at 1.0 ns and at 0.833 ns::

       fail run/test=core_reset: %Error: hiz_core_ctrl.sv:444: Assertion failed in hiz_tb.dut.u_core_ctrl

   That is the assertion ``latency_pop |-> latency_count != 5'd0``. A settle
   count in the spine now lets ``armed`` take a ``ready`` seen low only from
   the third edge after the top's reset.

2. ``prim_ready`` and the accept hold decoded the APB domain's
   ``command_code`` at the copy edge. Sign-off's crossing entries now let the
   code reach only the core's copies. On the 1.0 GHz base top built from the
   release 1.6 RTL (commit 310a0f8) the crossings
   check failed::

       FAIL  crossings    5 of 7 items passed, 38 s
         fail unlisted/func: 9 crossings with no [[crossing]] entry: u_apb_regs.command_code[2] (apb_clk) to u_prim_queue.prim_ready (clk).
           scheme = "?"; from = ["u_apb_regs.command_code"]; to = ["u_core_ctrl.hold", "u_core_ctrl.u_snapshot_gate.u_cell.ENA", "u_prim_queue.prim_ready"]

   The core now copies the code one edge ahead of the copy (``code_ahead``)
   and decides the hold from that register. The same check passes 7 of 7 on
   revision 0x04's top.

3. ``apb_pslverr``, the request and ``dropped`` decided from the core-reset
   view that ``rst_n`` sets asynchronously. The own check
   ``make check-reset-view`` walks forward from the APB domain's core-reset
   synchronizer. On the same release 1.6 top it failed::

       reset_view: unregistered apb_pslverr (port) from u_core_reset_apb_sync.stage2
       reset_view: unregistered u_apb_regs.command_request (data, pin D) from u_core_reset_apb_sync.stage2
       reset_view: unregistered u_apb_regs.dropped (data, pin D) from u_core_reset_apb_sync.stage2
       reset_view: FAIL, 38 endpoints take the core-reset view without its register

   The view is now registered once on ``apb_clk`` (``u_apb_regs.core_reset``),
   and the check passes with 5 endpoints (that register, the second
   synchronizer stage and 3 ``apb_prdata`` bits). Its bad case synthesizes
   the RTL with the mend taken out (``tests/cases/unregistered_reset_view``).

The locked bench tests revision 0x01's ``LAT_MAX``, so the revision's bench
is the locked one with the bench and model patches of revisions 0x02 and
0x03 and an ``ID`` patch (``bench/``). On the mended RTL every run passes:
hiz_slice 15 of 15 items, hiz 16 of 16, hiz_1200 16 of 16 at 0.833 ns and
hiz_wide 16 of 16.

Layouts
-------

The 1.0 GHz and 1.2 GHz tops came out of their first run. The derivative
took two changes before its first full run.

* The derivative's spine followed its netlist. Revision 0x04's top holds
  3452.7 um2 of cells and 487.9 um2 more with scan flops, 0.9 um2 over the
  release's, which widened the spine by one site to 54.324 um. The floorplan
  then stopped on the pin table's outline (``the die is 461.484 x 133.92 um,
  the pin table's outline 461.43 133.92``). The spine is now frozen at the
  released 54.270 um, as the base's is, and its rows start at 56.00% against
  the bound of 57%.
* With the top's hold repair aimed at 12 ps, the derivative's top held 1,043
  hold cells against the cap of 900 (port inputs 553, functional 454, scan
  36). ``make VARIANT=wide hiz-hold-paths`` traced 369 of the functional
  cells to paths from queue entry 0, on the early tap, into the triangle
  registers on the spine's tap, 20.3 ps later at FF. 361 of those runs met
  hold without their cell (``slack without +5.5 ps`` on average). Aimed at
  8 ps, the top holds 647.

=======================================  =================  =================  =================
Figure (flow, final stage)               1.0 GHz grade      1.2 GHz grade      Wide derivative
=======================================  =================  =================  =================
Setup at SS, hold at FF, extracted       +41.2 ps, +10.4    +22.3 ps, +12.0    +17.5 ps, +8.1 ps
                                         ps                 ps
Hold cells, revision 0x04                710 (port 372,     558 (port 369,     647 (port 351,
                                         functional 303)    functional 135)    functional 280)
Hold cells, release 1.6 base top         887                725                844
Router markers at the final check        0                  0                  0
=======================================  =================  =================  =================

Sign-off
--------

The three slices were signed off again on their unchanged layouts, each
``SIGNOFF PASS`` with 28 checks passed and ``record`` N/A, and their rows of
``runs/signoff.csv`` did not move. Each top was then run whole with
``--record``, beside the others, 4 to 6 cores each, in 28 to 50 minutes:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 198 s
   PASS  bench        16 of 16 items passed, 353 s
   PASS  mutants      2 of 2 items passed, 1596 s
   SIGNOFF PASS hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hiz_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hiz_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================================  =================  =================  =================
Figure (sign-off, recorded runs)         1.0 GHz grade      1.2 GHz grade      Wide derivative
=======================================  =================  =================  =================
Setup at SS, revision 0x04               +49.7 ps           +29.5 ps           +20.0 ps
Setup at SS, release 1.6 base top        +57.2 ps           +31.9 ps           +55.1 ps
Hold at FF, revision 0x04                +7.0 ps            +9.6 ps            +6.8 ps
Hold at FF, release 1.6 base top         +10.0 ps           +9.2 ps            +10.7 ps
Setup at SS, code to latency_max         +503.6 ps          +343.1 ps          +483.5 ps
Cell area of the top                     4,434.8 um2        4,551.2 um2        4,318.0 um2
Power, block, sustained workload         134.8 mW           162.8 mW           197.1 mW
=======================================  =================  =================  =================

The ``code`` to ``latency_max`` slack comes from the sign-off run's
parasitics and constraints, read again with ``report_checks -from`` the
three ``code`` registers. The derivative's setup fell by 35 ps against its
release 1.6 top, and its hold by 3.9 ps with the lower hold aim; both stay
positive, and no further attempt was made to win them back.

Not run
-------

No simulation here places a reset edge within a setup window, so the three
mends rest on the RTL's structure for what a zero-delay bench cannot show:
the crossing entries for the second, and the own cone check for the third.
Sign-off does not judge a reset's pulse width, so a pulse shorter than the
reset synchronizers' flops accept is not covered. An APB reset just before
the ``code_ahead`` copy makes the core copy code 0, which holds
``prim_ready`` low for a few cycles until the check window discards the
command; the interface allows it and no bench run checks its length.
