Slice clock tree, routing and first sign-off
============================================

The slice was taken from the netlist of ``RESIDENT_WORDS`` = 13 to a routed
database, a GDS and its hand-off views with ``make hiz_slice-handoff`` on 8
threads, and signed off with ``signoff run signoff/hiz_slice.toml``. Three
runs decided the flow: the choice of clock buffers, the way the SRAM clock
branch is built, and the spacing of the macros that stand back to back.

Clock buffers
-------------

The register tree is built from the clock pin with the SRAMs taken off it.
With RVT buffers the tree builder needed seven levels, because each ASAP7
buffer takes about 40 ps at SS and the 35 clock gates (``ICGx1``) add a level
of their own. The mean insertion of a tree is its whole slice latency, so the
buffers were chosen by it. Trees of the 12-word netlist, placement
parasitics at SS:

========================  ======  ===========  =======  ========
Buffers                   Levels  Mean (ps)    Spread   Buffers
========================  ======  ===========  =======  ========
RVT, BUFx4f to BUFx12f    9       326          16 ps    551
RVT, up to BUFx24         7       312          19 ps    290
LVT, up to BUFx24         7       245          16 ps    437
SLVT, up to BUFx24        7       205          22 ps    443
========================  ======  ===========  =======  ========

On the 13-word netlist the same SLVT tree with a skew bound of 25 ps came out
at 224 ps, because the tree builder kept a seventh level of balancing
buffers. A bound of 35 ps gave six levels, 203 ps and a spread of 20 ps. The
tree builder keeps part of the bound back for routing, so the spread stays
well inside the 40 ps of the specification. The clock buffers are about 500
of 29,700 cells, so SLVT stays near 5% of the cells.

SRAM branch
-----------

The first branch was a chain of small buffers beside the clock pin and one
small trunk buffer between the channels. It met its window at placement, but
the extraction showed the SRAMs 26.4 ps ahead of the register mean. The two
weakest cells drove the two longest wires (106 um and 85 um), and the
estimate of those wires was 17 ps and 13 ps slower than their extraction:

============================  ==========  =========
Arrival at SS (ps)            Estimated   Extracted
============================  ==========  =========
chain stage, ``BUFx2``        77.2        60.2
trunk, ``BUFx2``              151.6       121.3
SRAM clock pins               217 to 221  184 to 188
============================  ==========  =========

The branch now has a strong feeder beside the clock pin and a strong trunk
between the channels, both ``BUFx12f``, and only the delay stages beside the
trunk and the leaves are sized for delay, on wires of a few microns. The ECO
stage trims the leaves and the delay stages on the extracted parasitics and
routes the changed nets again.

============================  =======================  =======================
Lead over the register mean   First branch             Strong feeder and trunk
============================  =======================  =======================
tree, placement parasitics    6.0 ps                   5.8 ps
routed, extracted             26.4 ps                  10.2 ps, 1.8 ps after
                                                       two ECO rounds
============================  =======================  =======================

Macros back to back
-------------------

The first detailed route of the 12-word netlist left 2 violations, and the
router's check listed 657 more that it did not count, all M4 spacing between
the supply stripes of one depth macro and the next::

    violation type: Metal Spacing
        srcs: net:VSS inst:u_bank.g_bank\[2\].u_depth.u_macro
        bbox = (44.1040, 36.3840) - (44.1720, 36.4800) on Layer M4

The floorplan snapped the second macro of each back-to-back pair to the next
site, which left 20 nm between the macros, and the stripes reach the macro
edges. The macros now stand at least 50 nm apart before snapping (74 nm
after), above the 40 nm end-to-end spacing of M4. The next route had no
marker.

Global routing
--------------

With 25% of the capacity kept back on M4 to M6, ten gcell edges stayed one
track over the adjusted capacity after global routing, though every one had
free tracks and detailed routing closed without a marker. The layers were
26% to 42% used, and the supply straps already take their tracks out, so
15% is now kept on those layers. The global route then has no overflow, and
the stage stops on any edge over capacity.

Results
-------

The final database was built with ``make hiz_slice-handoff`` and signed off
whole. Clock figures come from the flow's own report of the final stage
(extracted parasitics, ``build/hiz_slice/logs/6_final.log``), the rest from
the sign-off report (``build/signoff/hiz_slice/report.json``) and from ``make
check-hold-area-hiz_slice check-slvt-hiz_slice``.

=========================================  ===============  ===================
Figure                                     Target           Measured
=========================================  ===============  ===================
Mean insertion at SS, registers            about 200 ps     197.0 ps
Skew, registers and SRAM clock pins, SS    40 ps            28.8 ps
SRAM channels ahead of the register mean   0 to 10 ps       3.2 to 6.0 ps
Clock slew at the registers, TT            60 ps            38.4 ps
Setup slack, SS, worst of both modes       0 ps or more     +34.9 ps
Hold slack, FF, worst of both modes        0 ps or more     +6.3 ps
Router and sign-off DRC markers            0                0
Static IR drop from the M6 pins            1.5%             0.40% (2.8 mV)
Hold cells, share of cell area             under 10%        6.07% (3,173 cells)
SLVT cells                                 32% at most      4.72%
=========================================  ===============  ===================

At FF the SRAMs lead the register mean by 2.9 ps, and the skew is 20.2 ps.
Of the 626 SRAM inputs, 33 needed delay cells (57 cells, all in the pin
channels), and the others meet the 50 ps hold of the macros without them.
The worst SRAM input has 16.1 ps of hold slack at FF with the flow's
extraction, so it also meets the check derated by 10% to 55 ps. The budget
of two cells an input was not needed. The sign-off report ended::

    PASS  slack        36 of 36 items passed, 265 s
    PASS  drc          3 of 3 items passed, 794 s
    FAIL  ir           2 of 3 items passed, 993 s
            fail pending/*: nothing fails under the pending row hiz_slice:ir: remove the row
    SIGNOFF FAIL hiz_slice (not signed off): 23 passed; failed: mutants, power, ir, record; open: gatesim

Power and IR drop failed only on their stale pending rows, which are now
removed.

Not checked
-----------

Mutants did not run, because the bench's latency test fails on the RTL as
the mutant tool reads it. The gate-level runs stop in their first cycle on
an assertion of the top's primitive queue, with the synthesized slice as with
the routed one, so the final netlist has not been simulated. The figures were
not recorded in ``runs/signoff.csv``. No flat timing with the top was run,
because the top is not routed.
