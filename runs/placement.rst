First placement of both levels
==============================

Both levels were taken from their synthesized netlists through floorplan,
power grid, scan swap, global placement, scan stitching and detailed placement
with ``make place`` on 8 threads. The slice netlist had 14 resident words
(25,419 cells at synthesis); the top was placed against views of the placed
slice.

==========================  ==========================  ==========================
Figure                      ``hiz_slice``               ``hiz``
==========================  ==========================  ==========================
Die                         115.236 x 120.960 um        261.306 x 241.920 um
Utilization, own measure    56.08% at scan swap         53.65% at placement start
Instances after placement   29,813                      25,694
Cell area after placement   4,300.5 um2                 4,247.0 um2
SLVT share                  9.1%                        6.3%
WNS / TNS at SS             0 / 0 ps                    0 / 0 ps
Worst slack                 +57.2 ps                    +57.0 ps
Scan chains                 4 x 1,367 flops             3 x 2,151 core, 1 x 237 APB
Run time, all stages        56 s                        52 s
==========================  ==========================  ==========================

Timing was measured with ideal clocks, scan flops, clock gates, 5% OCV and
30 ps of setup uncertainty, after repair. Before repair the logs read -706 ps
(slice) and -698 ps (top).

The worst slice path runs from the plane evaluator's depth register into the
merge loop of one resident entry (``u_plane.depth_q[1]`` to
``u_resident.g_merge[4].depth_q[95]``). The worst top path runs through the
rasterizer walk (``u_raster_walk.base_sum[0][1]`` to
``u_raster_walk.quad_full[1]``). Both are the loops that the plan expected to
bind.

A global route run by hand on the placed slice showed one overflowing edge, in
the pin channel of the first macro pair, with 0.4% of the area above full.
The top showed no congestion. The slice macros were then spaced apart by
74 nm where they stand back to back, and the route stage was set to stop on
any overflow (see the record of the slice's clock tree and routing).

Not measured here: clock trees, parasitics and hold, which the later runs
cover.
