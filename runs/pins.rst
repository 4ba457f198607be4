Held pins
=========

Until release 1.1 each build placed its own pins. The slice's floorplan
spread its ports along the east edge, the top's floorplan placed its ports
from the data flow, after the slices' pins, and the top's clock tree stage
then moved the pins that the supply straps crowded. A new slice netlist
therefore moved the top's pins too: 593 of the 644 signal pins of release 1.1
stand elsewhere than in release 1.0 (run record of hold-cell and power
recovery, section Outline).

Both floorplans now draw their pins from a table per level, written once from
the hand-off LEF of release 1.1 (*Seiad-HIZ specification*, section Pins).
The pins are drawn by their corners in whole database units. The trial of
release 1.1 that placed the top's pins from a DEF table came back 1 nm off in
height on the 0.069 um M7 pins, which a centre and a size cannot express on a
grid of 0.001 um. The top's clock tree stage no longer moves pins.

The run
-------

The pin-table run is commit 09ee173, built with ``make hiz_slice-handoff
hiz-handoff`` and four layout threads in a build folder that held the
release 1.1 build, so that every layout stage ran again from the floorplan
on, and the netlists of synthesis were reused. Each level was then judged
with ``signoff run signoff/LEVEL.toml --only slack,clocks,electrical``, slice
first, and ``make check-flat`` was run on the netlists and parasitics that
those two runs wrote. The floorplan stage reported::

    floorplan: 298 signal pins drawn from hiz_slice.pins in 298 shapes
    floorplan: 644 signal pins drawn from hiz.pins in 644 shapes

The slice's final netlist and routing came out as in release 1.1, and its DEF
differs only in its pins, which are now ``FIXED`` instead of ``PLACED``. Both
LEFs equal release 1.1's apart from the tool's header line, and
``make check-pins`` read::

    pins: PASS, all 300 pins of hiz_slice as in the table (342 shapes), none extra
    pins: PASS, all 646 pins of hiz as in the table (670 shapes), none extra

The top was placed with its pins at their final positions from the start,
where release 1.1 placed it with the pins before they were moved off the
straps, so its placement, trees and repairs changed::

    figures: period_ns=1 setup_slack_ns=0.053621 hold_slack_ns=0.010466

The readout's path from ``rdo_ready`` into its ``reserved`` count, which cost
the release 1.0 pin trial its setup margin, was read from the same extracted
parasitics and constraints as the top's sign-off run. No buffer split the
input's loads, and the path kept its margin::

    u_readout.reserved[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1302.14 1233.11   69.03 (MET)

Results
-------

The before column is the release run of release 1.1 (commit 6fd590a). Hold
cells come from ``make LEVEL-hold-causes`` on the final stage, and the area
shares from ``make check-hold-area``.

=======================================  ===============  ===============
Figure                                   Release 1.1      Pin-table run
=======================================  ===============  ===============
Slice setup at SS, hold at FF, sign-off  +36.4, +4.4 ps   +36.4, +4.4 ps
Top setup at SS, hold at FF, sign-off    +49.3, +9.2 ps   +53.6, +10.5 ps
Flat setup at SS, hold at FF             +36.4, +7.0 ps   +36.4, +7.0 ps
Flat skew at SS, FF                      38.5, 35.6 ps    42.8, 35.8 ps
Insertion at SS, FF                      449.2, 292.2 ps  449.1, 291.1 ps
Slice latency, spread at SS              178.3, 0.1 ps    178.2 to 178.3,
                                                          0.1 ps
Slice hold cells, share of area          790, 1.36%       790, 1.36%
Top hold cells, share of area            671, 1.05%       762, 1.18%
Top SLVT share                           4.13%            2.95%
Top flow, final stage, setup and hold    +45.1, +11.6 ps  +46.2, +8.2 ps
=======================================  ===============  ===============

Every slack stays within 5 ps of release 1.1 or better. The top's hold cells
rose by 91, by cause::

    hold: port_inputs             255 cells
    hold: scan_within_gate         50 cells
    hold: functional              457 cells
    hold: total                   762 cells in 747 runs

Release 1.1 had 336, 52 and 283. The functional cells were not traced to
their paths (``make hiz-hold-paths`` was not run).

What was not run
----------------

* Neither level had a whole sign-off run, so DRC, LVS, IR drop, power, the
  placement and routing checks and the function checks were not run on this
  build. The router's own final check reported 0 markers at both levels.
* Of the project's own checks only ``check-pins``, ``check-flat``,
  ``check-hold-area``, ``check-slvt`` and ``check-floorplan`` (both levels)
  were run. The scan, reset and write-back checks were not, and neither were
  the landing checks nor the equivalence of the layout netlists.
* The layout ran with four threads, where the release run used eight. The
  slice came out the same, but the top's figures may differ with another
  thread count.
* The supply rows of the tables are compared by ``check-pins`` but not drawn
  by the flow. If the power grid changes, the check fails and the table does
  not correct it.
