Spare cells
===========

Both levels now carry seven clusters of spare cells, placed by the flow after
global placement (*Seiad-HIZ specification*, section Spare cells). The
spare cell build ran ``make hiz_slice-handoff`` and ``make hiz-handoff`` on
commit ca97be1 from the release 1.1 build folder, so every stage from the
floorplan on was run again. Sign-off's ``slack``, ``clocks``, ``electrical``
and ``placement`` checks then ran on each level (``signoff run
signoff/<level>.toml --only slack,clocks,electrical,placement``), the slice
first.

Results
-------

The before column is the release 1.1 run (sign-off figures of commit
6fd590a), the after column the spare cell build. Hold cells come from
``make <level>-hold-causes`` on the final stage, spare figures from ``make
check-spares``.

========================================  ===========  ===========  ===========  ===========
Figure                                    Slice        Slice        Top          Top
                                          before       after        before       after
========================================  ===========  ===========  ===========  ===========
Setup slack at SS, sign-off               +36.4 ps     +45.6 ps     +49.3 ps     +52.0 ps
Hold slack at FF, sign-off                +4.4 ps      +4.4 ps      +9.2 ps      +10.6 ps
Setup slack, flow's final stage           n/a          +36.9 ps     n/a          +45.0 ps
Standard-cell area, sign-off              4,197.4 um2  4,233.3 um2  4,436.3 um2  4,412.9 um2
Spare cells, area share                   none         336, 1.00%   none         336, 1.00%
Farthest register from a cluster centre   n/a          23.2 um      n/a          23.8 um
Hold cells                                790          733          671          753
SRAM inputs                               558          559          n/a          n/a
Input ports                               149          149          336          283
Scan links within a gate                  14           12           52           40
Functional paths between registers        69           13           283          430
SLVT share of the logic cells             4.16%        4.01%        4.13%        3.00%
========================================  ===========  ===========  ===========  ===========

In the slice the area report after global placement reads 56.45% with the
spares and 55.85% in the release 1.1 build, and ``make check-floorplan``
reads 56.55% on the stitched database, within 56% +/- 1%. Global routing
left no overflow in the slice. At the top its first route left two gcell
edges one track over on M3 and M5, where the release 1.1 build had none::

    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    capacity:19 usage:20 congestion:1
    bbox = (135.6600, 82.6500) - (136.2300, 83.2200) on Layer -

The second edge lies at the south-east corner of the ``setup`` cluster,
whose tie net reaches about 120 pins within a few microns, and the first at
(142.0, 52.7) um, 11 um east of the ``walker`` cluster. Detailed routing
cleared both and left no marker at either level. Sign-off passed all four
checks at both levels.

Readout path at the top
-----------------------

The first top of this build ended the flow at +7.7 ps of setup. The worst
paths ran from ``rdo_ready`` into the readout's ``rdo_data`` registers::

    33.56  909.15 ^ input8391/Y (BUFx5_ASAP7_75t_L)
    69.61  978.76 ^ hold_branch_111799/Y (HB2xp67_ASAP7_75t_R)
    18.87  997.64 v u_readout._3311_/Y (NOR2x1_ASAP7_75t_L)
    ...
    u_readout.rdo_data[70]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1306.16 1298.46    7.71 (MET)

The ECO puts the loads of an input that miss hold by more than 10 ps on a
branch of their own, so that hold repair delays them alone. With the
placement that the spares left, the NOR2 that starts the readout's data
enable (three levels of 19 to 20 loads) also missed hold by that much, so
the branch's hold cell sat on its long path::

    eco: rdo_ready: 2 of 4 loads that miss hold on a branch of their own

A load whose setup slack is under the split's bound of 150 ps now stays on
the input's own net, and hold repair pads its short path further on. The
branch then took one load, and the flow's final stage read +45.0 ps, against
+45.1 ps in the release 1.1 build. The trace was not taken further. The
hold cell count moved from 751 to 753, and the functional hold cells at the
top stay 147 above release 1.1 (430 against 283). Both counts are within
the 900 cells allowed, and the record of hold-cell and power recovery notes
that small changes move the count by 100 cells or more between runs.

Logic checks
------------

``signoff help closing`` says that sign-off needs no entry for spares, and
that held. ``signoff run signoff/<level>.toml --only
structure,rtl,equiv,crossings`` passed all four checks at both levels with
no new entry in either configuration. The slice's ``rtl`` check noted that
97 of 16,684 compare points (``u_plane.product_x_q`` and others) rest on
20,000 random cycles rather than a proof. That check compares the RTL with
the synthesized netlist, which the spares do not change.

The equivalence of each level's stitched netlist with its RTL (``make
equivalence-hiz_slice-flow`` and ``equivalence-hiz-flow``) read EQUIVALENT
with the spares in the netlist. The scan flush (``make check-scan``) passed
on the stitched and on the final netlists of both levels (4 and 20 chains),
``make check-slvt`` and ``make check-hold-area`` passed on the final
databases, and the early sign-off of the placed slice passed as in the
landing checks.

The flow's own check of unclocked registers now accepts the spare flops'
clock pins and nothing else, because their clocks are tied low.
``scripts/check_floorplan.tcl`` holds the spare flops off the chains with
their clocks tied. It failed as it should on a scratch copy of the stitched
slice with ``spare_plane_flop0`` clocked from ``clk``::

    check: FAIL spare_flops: {spare_plane_flop0 on 0 chains, clocked by clk}

That copy is not kept as a case. ``make check-spares-bad`` fails on the
final slice without its ``plane`` cluster, as expected::

    spares: FAIL clusters: 6 of 7 planned: bank_south bank_state port port_south resident_middle resident_west
    spares: FAIL reach: 4042 registers, 364 beyond 25 um, farthest 34.8 um (u_resident.stage8_lane\[4\]$_DFF_P_, cluster port)

What was not run
----------------

The whole ``make signoff`` run, with DRC, LVS, IR drop and the bench on the
final netlists, was not run on this build, nor were the flat checks across
both levels, ``make check-cases`` as a whole or ``make ci``. The hand-off
views were rebuilt but not compared with release 1.1's. Slice setup at
sign-off rose by 9.2 ps; this was not traced.
