Hold closure at its causes
==========================

Both levels met hold with far more hold cells than their paths should need:
3,173 in the slice and 6,014 at the top. Each hold cell was sorted by the path
that it protects, and the three largest causes were taken out in the flow
rather than by repair: scan links between the flops of different clock gates,
the paths into the slice's SRAM inputs, and the input ports.

Every run was made with ``make PNR_THREADS=8 hiz_slice-gds hiz_slice-views
hiz-gds`` (4 threads for the trials) on the netlists synthesized from the RTL
of commit 4222045. The before runs used the flow of that commit, and the
after runs the flow of commit ebc98cb. The cause counts come from the report
that the final stage now writes (``reports/6_final_hold_causes.txt``, also
``make <level>-hold-causes`` on a saved stage), which follows every run of
hold cells to the end of its shortest path.

Results
-------

Flow figures are those of the final stage with extracted parasitics. The
sign-off figures of the after column come from whole sign-off runs of the
same databases (``signoff run signoff/<level>.toml``); the before column's
come from the whole runs recorded in the runs table.

=======================================  ===========  ===========  ===========  ===========
Figure                                   Slice        Slice        Top          Top
                                         before       after        before       after
=======================================  ===========  ===========  ===========  ===========
Hold cells                               3,173        1,427        6,014        2,158
Share of the standard-cell area          6.07%        2.24%        8.20%        3.03%
SRAM inputs                              1,951        812          n/a          n/a
Input ports                              427          153          700          617
Output ports                             0            0            33           0
Scan links across clock gates            786          0            4,412        0
Scan links within a gate, across leaves  8            25           72           39
Functional paths between registers       1            437          797          1,502
Setup slack at SS, flow                  +24.8 ps     +26.9 ps     +47.7 ps     +25.1 ps
Hold slack at FF, flow                   +7.6 ps      +11.8 ps     +9.7 ps      +11.2 ps
Setup slack at SS, sign-off              +34.9 ps     +35.6 ps     +50.2 ps     +35.2 ps
Hold slack at FF, sign-off               +6.3 ps      +8.6 ps      +8.7 ps      +11.2 ps
Skew at SS, registers and SRAMs, flow    28.8 ps      37.2 ps      n/a          n/a
SLVT share of the logic cells            4.72%        10.20%       7.05%        6.56%
Router markers, final check              0            0            0            0
=======================================  ===========  ===========  ===========  ===========

The shares are those of ``make check-hold-area`` and ``make check-slvt`` on
the final databases. Hold repair now takes the kit's hold buffers in the
slice too, and setup repair after it chose more SLVT cells there.

No scan link joins two clocks at either level, before or after, because every
chain stays within one domain.

Scan links
----------

The chains were stitched along stripes of the core regardless of the clock
tree, so most links joined flops of two clock gates. At FF the gated
subtrees reach their flops some 10 to 20 ps apart, and with 10 ps of
uncertainty and a flop's 37 ps of clock-to-output such a link misses hold. The
stitcher now takes the flops gate by gate, going to the nearest flop left,
and puts a lock-up latch (``DLLx1``) into each link that leaves a gate's
flops. The latch is clocked on the leaf of the flop before it and passes the
bit half a cycle later. The slice takes 34 latches and the top 18, and the
links are 13.2 mm long in the slice against 12.0 mm before::

    scan: 34 lock-up latches, links between flops 13196 um long

The tree builder first gave every latch a leaf of its own, and the slice's
tree spread from 22 to 34 ps::

    Latency 199.7 - 233.8 ps, skew 34.2 ps      (latches in the tree)
    Latency 205.9 - 228.3 ps, skew 22.4 ps      (latches put on their flops' leaves)

The latches are therefore taken off before the tree is built and put on the
leaf of their own flop afterwards. The scan flush (``make check-scan``) passes
on all 20 chains, the broken chain case still fails, and the floorplan check
follows each chain through its latches.

SRAM inputs
-----------

Most of the slice's hold cells sat between the bank registers and the
wrappers' input cells in front of the macros, not at the macro pins, so the
earlier count of 57 cells at the SRAM inputs missed them. The macros ask
50 ps of hold, which a bank register's 37 to 54 ps of clock-to-output at FF
cannot give with the SRAM clock at the register mean. The SRAM branch now
leads the register mean by 15 ps at SS (12.5 ps at FF, 14.3 to 17.7 ps per
channel at the tree), and hold repair may use the kit's hold buffers, as the
top's already did. The cells at the SRAM inputs fell from 1,951 to 812.

Input ports
-----------

The port budgets count from the register that stands for the mean arrival,
and at FF the early derate of its clock path against the late derate of the
port register's path takes about 24 ps at the top. This was the primitive
input before the change::

    226.38   input external delay (reference register, early)
    269.67   u_prim_queue.port_entry[5]$_DFF_P_/CLK (late)
     22.43   slack (MET), with two HB3xp67 hold cells

In the slice the registers that take the spine inputs over short paths are
now clocked from a branch of their own, 24.7 ps ahead of the register mean at
the tree. Their hold cells fell from 427 to 153, but the port queue's slot
registers that they feed lost the same lead and took 392 cells, which is the
largest part of the slice's new functional count. Moving the slot gates onto
the branch as well put 1,337 registers on it and spread the slice's tree to
51.8 ps, beyond its budget of 40 ps, and was not kept.

At the top an early tap for the primitive port's gate took the port
registers 19 ps ahead of the top's mean. Its delay cells were tuned to three
on global routes and to five on extracted wires, so hold repair on the routes
padded the port inputs and the queue entries for a lead that the ECO took
back. That run ended with 3,315 hold cells, of which 1,257 were in the
primitive queue with 24 ps or more of hold slack left at FF. The top
therefore clocks no port register ahead, and its input ports keep 617 hold
cells, 2 for each primitive input.

Routing
-------

The slice's global routing stopped on one to seven gcell edges a track over
capacity in every variant tried, the committed flow's clock tree and scan
order among them (with the new hold buffers and SRAM lead). The committed
run itself reported the same spot as the tightest, at the mouth of the pin
channel between the third and fourth depth macros::

    Tightest area (65.0, 62.7) (67.3, 65.0) um: 107% of what detailed routing can fill

The slice now keeps 30% of M3 and 10% of M5 for the router instead of 35% and
15%, and global routing ends without overflow. Detailed routing left no
marker. The global routing stage also routes again in full, in a new order of
the nets, when the incremental routes after repair leave an edge over
capacity. Three such tries did not clear the overflow with the old reserve.

Top margins
-----------

With no margin on the routes, as before, the top ended at +12.0 ps of setup
on the raster walker's adder paths into ``base_sum``, which run from a
register at the late end of the tree (437 ps at SS, late derate) to one at
the early end (377 ps, early derate)::

    u_raster_walk.base_sum[0][23]$_DFFE_PP_/D  1326.54  1314.52  12.01 (MET)

The zero margins were chosen to keep the hold cells of the scan links down,
and that cause is gone. Repair on the routes and in the ECO now aims at 10 ps
of setup margin. A run that also asked 5 ps of hold margin read +21.8 ps and
+12.6 ps with 2,517 hold cells; the committed one asks none, because the
constraints' 10 ps of hold uncertainty already stands in the slack, and read
+25.1 ps and +11.2 ps with 2,158.

Port branch of the slice
------------------------

A slice without the port branch was built to global routing from the same
flow. At the hold stage it had added 765 hold cells against 821 with the
branch, and its tree spread 29.0 ps against 39.2 ps. Its global routing left
two to three gcell edges over capacity after three full routes, so it was
not finished, and the branch stays.

Release build
-------------

The release build (flow of commit 26b4864 on the RTL of commit 4884f04, with
the port branch's lead at 15 ps) ends with these counts at the final stage::

    hiz_slice  hold: total  1088 cells   sram_inputs 615, port_inputs 153, functional 290
    hiz        hold: total  2997 cells   port_inputs 819, functional 2102

The slice has fewer than after the hold work, because the smaller lead leaves
the port queue's slot registers less hold to make up. The top has more: its
primitive queue took 1,005 functional hold cells and its ``prim_data`` inputs
805, against 236 and 620 before. Its RTL had changed in between
(``prim_ready`` clears asynchronously), so synthesis, placement and the tree
came out differently. The primitive port's registers sit at the late end of
their gated subtree, about 40 ps after the reference register at FF, as they
did before the hold work (43 ps). Why the queue's entry registers behind them
now take four times the hold cells was not traced.

What is open
------------

- The top's functional hold cells rose from 797 to 1,502, most in the raster
  walker (669), the setup stage (386) and the spine (345). The top registers
  spread over 20 ps at SS, inside their budget, and with 5% OCV and 10 ps of
  uncertainty short paths between them need delay. This was not traced to
  single paths.
- The slice's clock skew rose to 37.2 ps of its 40 ps, because the port
  registers lead the mean by about 20 ps.
- The slice latency grew from 197.0 to 203.9 ps at SS in the flow's own
  measure (clock pin to register mean), and the top still balances its spine
  against the flat slice latency.
- Sign-off's structure and equivalence checks passed on both levels with the
  lock-up latches, listed under ``[[allow]]`` as latches.

The first item and the queue's cells were traced for release 1.1 and their
causes removed, as the run record of hold-cell and power recovery describes:
2,102 functional hold cells at the top fell to 283, and the slice's 1,088 hold
cells to 790.
