Closing the 1.2 GHz grade
=========================

The grade closed with the flow of the 1.0 GHz grade, synthesis at 833 ps with
logic from LVT and SLVT (record of the first placement), and four changes of
budget and setting, each found on a routed build of both levels. Every build
ran with 8 threads. The RTL did not change, so the 1.0 GHz grade's layouts,
views and netlists came out byte for byte as those of release 1.2, and
revision 0x02 with them.

First routed build
------------------

The first routed build still gave the slice's outputs, ``scan_out`` among
them, the 1.0 GHz grade's 450 ps outside, and kept the top's scan ports at
400 ps. Both levels reached their final stage on it. The slice
ended at +21.3 ps setup and +5.2 ps hold in the flow, and the top at +8.6 ps
and +12.1 ps. Sign-off's timing group passed both levels (slice +28.9 ps and
+6.3 ps, top +9.99 ps and +10.7 ps). Flat timing across both levels missed
setup at SS by 0.66 ps on the readout port::

    flat_timing: setup worst     -0.66 ps, total negative       -0.66 ps, paths in setup_func_SS.txt

    450.00  881.21 ^ input external delay
     21.16  905.46 ^ input7830/Y (BUFx3_ASAP7_75t_SL)
     50.37  955.82 ^ hold14069/Y (HB1xp67_ASAP7_75t_R)
     ...
            1142.26 ^ u_readout.out_row[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    367.78 1200.78   clock network delay (propagated)
     -0.66   slack (VIOLATED)

Two causes added up. The ECO's hold repair, the top's only one, put a hold
cell of 50 ps right behind ``rdo_ready``'s input buffer, on the path into the
readout's row count, because the loads that needed it sat behind an
inverter shared with that path. Its setup repair runs before the hold repair
and could not see it. The readout registers were also clocked early: the
spine's leaves aim at the slice pins' arrival plus 178 ps, but the fast
slice read 181.9 ps in the flat analysis, and the top registers' mean stood
8 ps ahead of the slices' (393.5 against 401.5 ps). The port path counts
from the mean of all registers, so the top's own sign-off read this path
11 ps better than flat timing.

At the grade the hold repair now keeps 25 ps of setup slack on every path
that it pads, and the spine's leaves aim at 182 ps. In a trial build the
path then had no hold cell and +39.6 ps in the top's flow, and flat setup at
SS rose to +3.18 ps. Neither setting changes the 1.0 GHz grade.

Scan outputs
------------

The slice's constraints first gave every output the grade's 553 ps outside.
``scan_out`` comes from the last flop of a chain, wherever the chain ends, and
its path in the slice read +82.1 ps with 450 ps outside, so -21 ps with
553 ps. It keeps 450 ps in both grades, and only the spine outputs take
553 ps, each by its own entry in the grade's sign-off configuration.

The next build then missed at the top's own scan outputs, which kept the
1.0 GHz grade's 400 ps outside in functional mode::

    scan_out[1] (output)                  788.05  792.60   -4.55 (VIOLATED)

The chains shift only at 10 ns, so in functional mode the top's core scan
ports now keep 40% of the ``clk`` period outside, the least that the limits
allow: 400 ps at 1.0 GHz, as before, and 334 ps at 833 ps. With these
budgets the slice's ``scan_out`` keeps 353 ps and the top 116 ps for its
wires.

Final build
-----------

=========================================  ==============  ==============
Stage figure (flow, 8 threads)             Slice           Top
=========================================  ==============  ==============
Start of placement                         56.73%          56.40% (spine)
Placed, ideal clocks                       +46.6 ps        +23.7 ps
After the tree, setup / hold               +21.5 / -15.4   +5.1 / -31.2
Global route after repair, setup / hold    +16.2 / +8.2    +24.3 / -36.1
Final, extracted, setup / hold             +18.0 / +4.0    +29.1 / +11.7
SLVT logic cells swapped back to LVT       2,917 of 5,056  1,728 of 3,761
Final flavours, L / R / SL                 34.3 / 56.4 /   17.6 / 73.5 /
                                           9.3%            8.9%
=========================================  ==============  ==============

The top holds its hold repair for the ECO on extracted wires, so its hold
slack before then is not repaired. The slice's SRAM channels ended 14.1 to
15.0 ps ahead of the register mean, inside their band.

Hold cells by cause (``make GRADE=1200 <level>-hold-causes``), beside those of
the release run of release 1.2:

=========================  ==========  ==========  ==========  ==========
Cause                      Slice 1.0   Slice 1.2   Top 1.0     Top 1.2
=========================  ==========  ==========  ==========  ==========
SRAM inputs                591         558         0           0
Input ports                147         145         371         358
Scan links within a gate   13          36          77          40
Functional paths           13          43          439         327
Total                      764         782         887         725
Share of cell area         1.50%       1.40%       1.41%       1.15%
=========================  ==========  ==========  ==========  ==========

SLVT cells by the class of the worst path through each
(``make GRADE=1200 <level>-slvt-classes``, SS, extracted). Every SLVT logic
cell that kept 60 ps of setup slack after a swap to LVT was swapped, so the
cells below are those whose paths would fall under that bound, and the
clock cells, which are SLVT by choice of the tree:

======================  =====  ===================  ============  ============
Class                   Cells  Worst path through   Median        Under 60 ps
======================  =====  ===================  ============  ============
Slice, clock tree       479    n/a                  n/a           n/a
Slice, plane evaluator  925    +18.0 ps             +56.5 ps      572
Slice, merge loop       1,050  +48.4 ps             +61.3 ps      33
Slice, bank controller  99     +60.0 ps             +61.4 ps      1
Slice, outputs          41     +54.1 ps             +62.6 ps      9
Slice, port             24     +60.3 ps             +62.9 ps      0
Slice, total            2,618  9.34% of 28,032      n/a           n/a
Top, clock tree         350    n/a                  n/a           n/a
Top, walker             1,624  +43.4 ps             +59.8 ps      842
Top, ports              204    +31.8 ps             +61.5 ps      85
Top, core control       174    +46.9 ps             +60.6 ps      79
Top, out of the slices  27     +43.4 ps             +51.6 ps      21
Top, spine              16     +59.9 ps             +59.9 ps      9
Top, readout            8      +63.0 ps             +64.2 ps      0
Top, raster setup       3      +43.6 ps             +66.3 ps      1
Top, APB                1      +762.4 ps            +762.4 ps     0
Top, total              2,407  8.89% of 27,066      n/a           n/a
======================  =====  ===================  ============  ============

Why the swap left the one APB cell, whose worst path keeps +762.4 ps, was
not traced. No class other than the plane
evaluator, the merge loop and the walker holds more than 204 SLVT cells.

Not done: no attempt was made to move SLVT cells back below a 60 ps bound,
so the grade leaks more than it must. Power is an estimate on the SRAMs'
planning figures (record of the grade's sign-off).
