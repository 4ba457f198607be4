Top clock tree, routing and first sign-off
==========================================

The top was taken from detailed placement to a routed database, an assembled
GDS and its hand-off views with the stage scripts in ``flow/hiz``, run by hand
on 4 and then 8 threads with the Makefile's environment, against the routed
slice's views. It was signed off twice with ``signoff run signoff/hiz.toml``.
Five runs decided the flow: the placement of the pins against the supply
straps, the step of the north slices, where the trunk's delay cells stand,
the latency that the spine's leaves are balanced to, and the hold cells.

Clock structure
---------------

The trunk is built by hand. A root buffer stands at the ``clk`` port, three
repeaters climb the spine 2 um west of its middle to a buffer at the middle
of the die, and from there two equal branches run north and south to the rows
of the slice clock pins. In each row a buffer takes the branch and feeds the
pin buffer, which drives the two slice pins, 15.4 um to each side. A second
buffer at the middle of the die feeds each half's tap, beside the pin buffer,
and the tree builder builds the spine's leaves below the two taps, with the
clock gates' own trees built first so that the taps' trees balance the gated
registers against the rest. The trunk's nets keep twice the spacing from
their neighbours.

Delay cells between the row buffer and the pin buffer set the port to pin
latency, and delay cells in front of each tap bring the middle of that half's
earliest and latest register to the slices' mean. They are tuned in three
stages, because each stage's wires read differently. One run, port to slice
pins at SS:

=====================================  ==================
Wires                                  Port to slice pins
=====================================  ==================
placement estimate, cells tuned        220.4 ps
global routes, before tuning           237.0 ps
extracted, before the ECO's tuning     208.8 ps
=====================================  ==================

The ECO stage tunes the cells once more on extracted parasitics. Each step
there is routed and extracted before it is measured.

Latency of the slices
---------------------

The first routed run balanced the spine's registers to the pin arrival plus
the slice's budget of 200 ps. The flat clock analysis of both levels then put
the slices' registers at 177.7 ps behind their pins, not 200 ps, because the
slice's own run counts the driving cell of its clock port, and the top's pin
buffer is stronger:

.. code-block:: text

   clock_skew: top                    6456 sinks,   407.1 to   439.2 ps, mean   419.4 ps
   clock_skew: u_slice0               5301 sinks,   385.4 to   414.2 ps, mean   401.0 ps
   slice_latency: pass u_slice0             R0   pin   223.2 ps, latency   177.8 ps, skew inside   28.8 ps over 5301 sinks

The top registers stood 6.6 to 38.7 ps after the slices' mean, over the
20 ps allowed. The taps could not be made earlier, because the south half
already had no delay cell left. The flow now balances to 178 ps, and the
delay cells of the pin latency moved from behind the root buffer to the two
rows, so that the taps see 60 ps less trunk and have delay cells to spare.

==========================================  =================  ===============
Flat, extracted by the router, SS           Balanced to 200    Balanced to 178
==========================================  =================  ===============
Port to slice pins                          222.6 to 223.2 ps  220.0 to 222.5
Top registers against the slices' mean      +6.6 to +38.7 ps   -11.6 to +9.7
Flat skew, SS and FF                        54.6, 35.0 ps      31.2, 36.1 ps
Latest sink, SS                             469.9 ps           443.7 ps
==========================================  =================  ===============

Pins and the north slices
-------------------------

The pins were placed before the power grid, and 159 of those on M5 lay on or
beside a VSS strap that runs to the die's edge. Detailed routing left 52
markers at the two ends of the spine. The clock stage now places each row of
pins again on the free tracks, in the same order and two tracks apart, with
the least total movement, and the route closes with no marker.

The routed slice is 118.26 um high, which is off the 0.048 um grid of its M4
pins, so the north slices' pins met no track (DRT-0073, 596 pins). A channel
of 0.012 um, the next track, left 12 spacing markers between the slices'
abstracts, which close every layer over their area. The north slices now
stand on the next step of both the row and the M4 grid, 2.16 um, so the
channel between the rows of slices is 0.54 um.

Hold cells
----------

About 1,000 scan links between registers of different clock gates miss hold
at FF by around 10 ps, and the 386 primitive inputs by up to 57 ps, since
their budget counts from the mean arrival and their registers are late in the
tree. Hold cells by run:

============================================  =========  ============
Hold repair                                   Cells      Share of area
============================================  =========  ============
after the tree and on the routes, BUFx2/4     7,151      12.2%
on the routes only, BUFx2/4                   5,364      9.2%
on the routes only, with the kit's HB cells   5,318      7.2%
final, with the ECO                           6,014      8.2%
============================================  =========  ============

Hold is no longer repaired after the tree, because the placement's estimate
put the clock arrivals some 10% off and the cells set by it were wasted.

Final figures
-------------

Run on the top's netlist of 21 December, 10:05, with the slice's views of
08:38 and its GDS of 09:02. The sign-off column is the second whole run; its
IR drop is that of a run of ``power,ir`` alone, with each slice counted at
the 32 mW of its own sign-off.

===================================  ==================  ====================
Figure                               Flow, extracted     Sign-off
===================================  ==================  ====================
Setup, SS                            +47.7 ps, TNS 0     +50.2 ps
Hold, FF                             +9.7 ps, TNS 0      +8.7 ps
Router markers                       0                   0, and no deck marker
                                                         beyond a stock block's
Static IR drop from the M9 pins      n/a                 1.35% VDD, 1.32% VSS
Hold cells                           6,014, 8.2% of      n/a
                                     the area
SLVT                                 7.1% of the cells   n/a
Die                                  262.1 x 237.1 um    62,137 um2
===================================  ==================  ====================

.. code-block:: text

   Worstcase IR drop: 9.42e-03 V
   Percentage drop  : 1.35 %

The worst drop is at the west slices, 9.4 mV at 0.7 V, against 7.5 mV at the
east ones. Without the slices' power the top dropped 0.37%.

The project's flat checks (``make check-flat``) on both levels' sign-off
netlists and parasitics passed: flat setup +30.7 ps at SS, flat hold +6.3 ps
at FF, flat skew 32.2 ps at SS and 38.2 ps at FF, the latest sink 446.0 ps
after the port, and the same slice latency of 176.7 ps in all four
placements:

.. code-block:: text

   clock_skew: top                    6455 sinks,   391.8 to   411.7 ps, mean   399.9 ps
   clock_skew: u_slice0               5301 sinks,   383.3 to   413.3 ps, mean   399.4 ps
   slice_latency: pass u_slice2             R0   pin   224.9 ps, latency   176.6 ps, skew inside   29.9 ps over 5301 sinks

Stage times on 8 threads: clock tree 46 s, global route 21 s, detailed route
18 s, ECO 43 s, finish 8 s; the GDS 24 s and the picture 41 s. The second
whole sign-off took 61 minutes, as long as its deck.

What failed or was not checked
------------------------------

Both whole runs passed every layout, timing and deck item of the top. The
first also failed ``rtl`` and ``equiv``, because the RTL had changed after
the top's synthesis, and the run was made again on a new synthesis. Open in
the second: the top's gate simulation stops at the first clock edge on the
slice port's ``queued_flag`` assertion, on the synthesized netlist too;
``levels`` finds that the slice's own whole run on the same slice GDS fails
its gate simulation; and ``runs/signoff.csv`` has no row for the top. The
remaining failures were rows of the pending list under which nothing failed.

The ECO's tuning extractions go on past markers that the short routes of a
step leave between new delay cells, through an option of the router's hooks.
The full route at the end of the stage cleared them in every run. The
figures of the table under Latency of the slices use the router's own
extraction of both levels, not sign-off's.
