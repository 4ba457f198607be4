Hold-cell and power recovery
============================

Release 1.0 met every target with 2,997 hold cells at the top and 1,088 in
the slice. Each run of hold cells was traced along its path
(``make <level>-hold-paths``), and the causes were removed in the clock trees,
the floorplan and the order of the repairs, not by a lower margin. The bank
controller also lost a register that was never set. The function, the
outline and the targets are those of release 1.0.

Results
-------

The before column is release 1.0 (commit 1eb146d), the after column the
recorded ``make signoff`` run of commit 5963e8f. Hold cells come from
the final stage's report of causes, the area, power and slack from the
sign-off runs. Power is at TT on the sustained workload of the testbench, and
the top's figure holds the four slices' own figures, so it stands for the
whole block. It rests on the macros' planning figures and typical-only views,
so it is an estimate.

========================================  ===========  ===========  ===========  ===========
Figure                                    Slice        Slice        Top          Top
                                          before       after        before       after
========================================  ===========  ===========  ===========  ===========
Hold cells                                1,088        790          2,997        671
SRAM inputs                               615          558          n/a          n/a
Input ports                               153          149          819          336
Scan links within a gate                  29           14           76           52
Functional paths between registers        290          69           2,102        283
An unloaded cell                          1            0            0            0
Share of the standard-cell area           1.86%        1.36%        4.08%        1.05%
Standard-cell area, sign-off              4,222.9 um2  4,197.4 um2  4,504.7 um2  4,436.3 um2
Power at TT, sustained workload           32.1 mW      32.1 mW      135.0 mW     134.8 mW
Setup slack at SS, sign-off               +35.7 ps     +36.4 ps     +45.7 ps     +49.3 ps
Hold slack at FF, sign-off                +8.1 ps      +4.4 ps      +10.0 ps     +9.2 ps
SLVT share of the logic cells             4.80%        4.16%        5.60%        4.13%
========================================  ===========  ===========  ===========  ===========

Across both levels (``make check-flat-timing`` and the clock checks of the
same run) flat timing read +36.4 ps of setup at SS and +7.0 ps of hold at FF,
against +31.3 ps and +8.6 ps at release 1.0. The flat skew was 38.5 ps at SS
and 35.6 ps at FF (35.2 and 28.4 ps before), the insertion 449.2 ps at SS,
and the slice latency 178.3 ps in all four placements, 0.1 ps apart. The top's
own logic draws 6.5 mW of the 134.8 mW, and the slices 32.09 mW each.

What the top's hold cells stood on
----------------------------------

The trace of the release 1.0 top, at FF where every run had its least slack,
summed by the taps and clock gates of the launching and capturing registers
(skew is the capture arrival less the launch arrival, derate the early and
late spread of both clock paths less the common part given back, both in
ps)::

    912 cells  u_prim_queue   clk_leaf_south -> clk_leaf_north  skew +7.2  derate 26.8  slack without +8.5
    805 cells  prim_data      port -> clk_leaf_south            derate 16.7  slack without -9.6
    322 cells  u_raster_walk  clk_leaf_north -> clk_leaf_south  skew +0.7  derate 26.9  slack without +5.3
    250 cells  u_raster_walk  clk_leaf_south -> clk_leaf_north  skew -4.9  derate 26.6  slack without +9.8
    206 cells  u_raster_setup clk_leaf_south -> clk_leaf_north  skew +5.6  derate 26.6  slack without +17.9
    101 cells  u_raster_setup clk_leaf_north -> clk_leaf_north  skew +3.2  derate 17.8  slack without +28.3

A hold check asks for the skew, the derate, the 10 ps of hold uncertainty and
the flop's hold time (1 to 2 ps on these paths) against the launching flop's
clock-to-output and the path. The skew between top registers was small
(under 10 ps); the derate was the large part. The spine was clocked from two
taps, one for the registers south of the die's centre and one for those
north of it, each fed from the centre through its own delay cells. Two
registers on different halves shared their clock path only down to the
centre, so 5% of each half's own latency (about 210 ps at FF) stood in every
hold check between them: 25 to 27 ps, against 8 to 18 ps within a half.
Most of the spine's short paths crossed the centre line.

The other cause was the repair. The top repaired hold on global routes,
where its registers' arrivals spread over 31 ps at SS against 20 ps on the
extracted wires, and the router's hold repair also pads ends that meet the
margin narrowly. 2,026 of the 2,102 functional hold cells stood on paths that
met hold at the final stage without them. The repair on global routes found
240 ends under its margin and inserted 2,134 cells::

    [INFO RSZ-0046] Found 240 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2134 hold buffers.

Primitive queue
~~~~~~~~~~~~~~~

The queue's 1,005 cells, four times the 236 of the build before the hold
work, stood on the wires from the port registers to the queue entries (an
inverter between). In the release build the port registers' clock gate was
placed south of the die's centre and the four entry gates north of it, so
these paths crossed the halves with 26.8 ps of derate, and the entries stood
7 ps after the port registers. The paths kept 8.3 ps of slack on average
without their cells, which the repair on global routes, with the wider spread
there, did not see. The earlier build was not rebuilt, so where its gates
stood is not known.

The port registers themselves sat at the late end of their gated subtree,
40 ps after the reference register at FF with the derates, and each
``prim_data`` input took two hold cells.

Changes at the top
------------------

All of these are in commit 1c5049c, with the SLVT step moved ahead of the
last setup repair in commit 1582bdc.

* One tap at the centre of the die clocks every top register and clock gate,
  so registers that exchange short paths share their clock path down to the
  tap. The derate between registers on that tap is 13 to 17 ps.
* The primitive port's registers and the queue entries behind them hang with
  their five clock gates on an early tap of their own, fed from the centre
  beside the spine's tap, with its own delay cells. It is tuned to lead the
  slices' mean by 20 ps at SS; the specification's clock plan gives the
  budget of 15 to 25 ps. Port register and entry then share their clock path
  to that tap.
* Hold is repaired only in the ECO stage, after the last tuning of both taps
  on extracted wires, and only where a path misses the 12 ps margin. The
  global routing stage repairs setup alone.
* Where one input feeds loads that need much more hold delay than the rest,
  those loads get a buffer of their own first, so that hold cells do not
  delay the input's long paths. Without it a 62 ps hold cell after the input
  buffer of ``rdo_ready`` served the readout's ``rdo_valid`` and took the
  path into its ``reserved`` count to 14 ps of setup slack::

        20.7  901.1 ^ input8371/Y (BUFx6f_ASAP7_75t_SL)
        61.9  963.0 ^ hold14535/Y (HB2xp67_ASAP7_75t_R)
      u_readout.reserved[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1319.71 1305.36   14.35 (MET)

* SLVT logic cells with more than 60 ps of setup slack go back to LVT, and the
  ECO's setup repair then aims at 45 ps. Without hold cells, most of which
  were RVT, the SLVT share had risen from 5.6% to 7.0%. Swapped after the
  setup repair, the swaps cost the walker's ``base_sum`` paths 15 ps.

The trace of the final top shows what is left: the ``prim_data`` inputs,
which need about one cell each even with the lead, the paths from the early
tap's queue entries into the triangle registers, which pay the lead and the
derate between the two taps, and short paths in the walker that miss the
12 ps margin by a few picoseconds::

    328 cells  prim_data       port -> clk_early_port            derate 16.1  slack without -18.3
    150 cells  u_raster_setup  clk_early_port -> clk_leaf_spine  skew +12.0  derate 24.7  slack without +8.9
    130 cells  u_raster_walk   clk_leaf_spine -> clk_leaf_spine  skew +7.4  derate 15.7  slack without +11.2
     29 cells  u_prim_queue    clk_early_port -> clk_early_port  skew +8.2  derate 8.9  slack without +6.0

Trials at the top
~~~~~~~~~~~~~~~~~

All on the release slice's views, judged at the final stage of the top (hold
cells, setup at SS and hold at FF with extracted wires). Each changed one
thing from the row before unless it says otherwise.

====================================================  ==========  ========  ========
Trial                                                 Hold cells  Setup     Hold
====================================================  ==========  ========  ========
Release 1.0 flow                                      2,997       +37.1 ps  +10.1 ps
One spine tap, port gate early by 15 ps, hold in ECO  1,412       +34.4 ps  +9.7 ps
Entries and triangle registers early too, 25 ps       1,309       +45.3 ps  +12.1 ps
Same at 35 ps                                         1,293       +30.3 ps  +12.1 ps
Port registers and entries early, 25 ps               1,667       +45.0 ps  +11.3 ps
Same at 20 ps                                         1,764       +32.9 ps  +12.1 ps
Only missed ends padded, 25 ps, margin 5 ps           335         +14.3 ps  +5.2 ps
Same at 20 ps                                         264         +32.9 ps  +3.2 ps
No early tap, only missed ends, margin 8 ps           384         +13.6 ps  +8.3 ps
Early tap at 20 ps, margin 8 ps                       328         +17.9 ps  +6.3 ps
Input split for rdo_ready                             331         +32.9 ps  +6.3 ps
SLVT swap over 100 ps of slack                        331         +32.6 ps  +6.3 ps
ECO setup margin 45 ps                                331         +40.6 ps  +5.7 ps
ECO hold margin 12 ps                                 555         +40.5 ps  +10.2 ps
====================================================  ==========  ========  ========

The trials with 25 ps or more of lead moved hold cells to the triangle
registers or, with those on the early tap too, to the walker's inputs, and
in one of them the setup repair on global routes inserted 3,226 buffers and
resized 5,553 cells. Power recovery by ``repair_timing -recover_power``,
tried before the SLVT swap, changed no cell.
The 12 ps hold margin was run through the sign-off command's timing checks
alone on the release slice's views: setup +50.6 ps, hold +8.0 ps.

Slice
-----

Dead register
~~~~~~~~~~~~~

``state_done`` in the bank controller was never set, because a slot retires
in the cycle that issues its state write, and its depth write always issues
no later than its state read. It was removed in commit dd2c1da, and the
assertion ``depth_before_state_write`` now checks in every bench run that a
state write issues only while the slot's depth write is done or issuing. With
the depth write held back in a scratch copy, all 12 slice bench runs failed on
it. The function checks of the sign-off command (lock, design, bench,
coverage, mutants) passed on both levels: slice 15 of 15 bench runs, lines
100% and branches 100%, mutants 30 of 30 and 20 of 20; top 16 of 16 runs,
99.4% and 99.2%, 29 of 30 and 20 of 20, the survivor being the one listed
before. Synthesis of the slice gave 23,510 cells against 23,521, one flop
less.

Routing
~~~~~~~

The new netlist stopped the slice in global routing. Seven gcell edges stood
one track over on M2 and M6 on the first route, and three to five after each
of the three full routes that followed, at the M5 strap columns under the mouth of the
second pin channel (x 68 and 73.5 um, y 21 to 27 um), whose M2 to M5 via
stacks take M4 tracks at every rail, so that these edges had 16 to 22 tracks
against about 25 elsewhere. Horizontal use in that band was 90 to 99%, and the
bins at the channel's mouth were 95% full after the hold stage::

    route: 3 gcell edges over capacity, routing again in full with seed 1
    route: 5 gcell edges over capacity, routing again in full with seed 2
    route: 4 gcell edges over capacity, routing again in full with seed 3

Global placement now keeps the 10 um below each channel mouth free (a soft
blockage, which the tree and the repairs may still use), and the slice keeps
20% of M3 and 10% of M4 for the router instead of 30% and 15%. With the
frozen outline of 434 rows and 25% on M3, the first channel itself then stood
at 110 to 113% and three full routes failed; with 20% the incremental route
ends without overflow. Detailed routing left no marker in any of these runs.

Trials that were not kept: a partial blockage (detailed placement then
stopped on end caps under it, DPL-0033), padding on the cells at the mouths
(one site: no change; three sites: the tightest spot moved beside the zone),
padding in the read-data half of the channels, the route reserves read at
global placement, clearing the tree's non-default rules, the mouth blockage
alone (passed on the second retry only), a blockage moved up into the channel,
and the new reserves alone (seven of eight seeds over).

Outline
~~~~~~~

Without the register the slice's cells needed 433 rows, one fewer than the
outline frozen with the RTL, so the slice and its abstract came out 0.27 um
lower and the top's die 62,066 um2. The floorplan now keeps the frozen 434
rows, and the top's die is 62,137.2 um2 again.

The top's pins are placed from the data flow at the floorplan, and they
followed the slices' own pins, which the new slice netlist moved: 593 of the
644 signal pins of release 1.1 stand elsewhere than in release 1.0, by 4.9 um
at the median and up to 28 um, and 300 of them changed between M5 and M7. A
trial placed every pin from a table written from release 1.0's DEF. Its pins
matched release 1.0's LEF, apart from 1 nm of height on the M7 pins, and it
ended with 522 hold cells, but the buffer that split off ``rdo_ready``'s
loads for hold repair (47 ps at SS) then stood on its path into the
readout's ``reserved`` count, because the gate that starts that path also
starts the path into ``rdo_valid``, and sign-off's slack check read +37.5 ps
of setup at SS, below the +40.7 ps that the recovery must keep::

    figures: period_ns=1 setup_slack_ns=0.037519 hold_slack_ns=0.011358

It was not kept, so release 1.1 changes the pin positions within their groups
(*Seiad-HIZ integration*, section Outline and pins).

Hold
~~~~

After the tree, on the new placement, the SRAM branch led the register mean
by only 3 to 6 ps, where 15 ps was aimed::

    cts: SRAM channels lead the register mean by 3.6, 6.2, 7.3 ps

The hold stage sized the delay cells at the SRAM inputs for that lead, and
the ECO later trimmed the branch back to 15 to 20 ps on extracted wires, so
those cells were larger than the layout needed: 772 to 781 hold cells at the
SRAM inputs against 615 at release. The hold stage now tunes the branch into
its band first::

    hold: SRAM channels lead the register mean by 3.1, 5.8, 6.1 ps, tuned again
    cts: SRAM channels lead the register mean by 14.9, 17.6, 17.9 ps

The repair on global routes then added 435 to 514 cells for ends that met its
5 ps margin narrowly. As at the top, the slice's repairs on global routes and
in the ECO now pad only the ends that miss their margin, and that stage adds
1 to 4 cells. The port branch ended 15.8 ps ahead of the register mean, near
its aim.

The ECO also repairs the slew of the scan enable with its case analysis
lifted: the new placement left a ``BUFx2`` driving 32 scan enable pins over
42 um (0.333 ns against 0.32 ns in the shift mode), which the functional
constraints hide. After a placement whose setup missed by 720 ps, repair left
11% of the slice's cells SLVT, so the SLVT swap runs at the end of the slice's
ECO as well (1,778 cells).

================================================  ==========  ========  ========
Slice trial (final stage)                         Hold cells  Setup     Hold
================================================  ==========  ========  ========
Routing fix, 433 rows                             1,157       +40.9 ps  +6.5 ps
Hold stage pads only missed ends                  1,162       +10.0 ps  +6.7 ps
Hold margin 7 ps at the hold stage                1,246       +21.2 ps  +7.0 ps
Hold margin 6 ps at the hold stage                1,143       +28.4 ps  +5.7 ps
434 rows, 20% of M3 kept                          1,367       +30.7 ps  +11.6 ps
434 rows, 25% of M3, six full routes              1,348       +24.3 ps  +11.5 ps
Branch tuned before hold repair                   1,225       +32.8 ps  +11.5 ps
Only missed ends on global routes and in the ECO  790         +30.2 ps  +5.2 ps
================================================  ==========  ========  ========

The hold margin rows show how much the count moves between runs with small
changes (1,143 to 1,246); they decided nothing and the hold stage keeps
8 ps. The last row is the committed flow; its final stage reads +4.3 ps of
hold once the constraints are read again on the extracted wires.

What is open
------------

* The ``prim_data`` inputs keep about one hold cell each (328). The port
  registers would have to lead the reference register by about 45 ps at SS
  to need none, and sign-off holds registers on port paths within 50 ps of
  the mean; 25 ps and more moved the cells behind the queue instead.
* The slice's hold slack at sign-off fell from +8.1 ps to +4.4 ps, within the
  5 ps that the recovery may give, because its repairs after placement no
  longer keep slack in hand at ends that meet their margin.
* The slice's SRAM lead ended at 20.8 ps at the final stage, outside the
  band of 10 to 20 ps for two of its three channels, after three rounds of
  the ECO's trim that did not bring it into that band.
* The slice's pin channels stay near the router's capacity: in one of the
  runs above with 25% of M3 kept back, three full routes failed there.
* Small changes move the hold cell count of either level by 100 cells or
  more between runs, as the slice's trials show; the figures above are those
  of one deterministic build.
* The SLVT swap reads the slack at each cell's output after the swaps before
  it. Swapped after the top's setup repair it cost 15 ps on paths whose cells
  each read over 60 ps, so the slack read back after a swap may not follow
  it. This was not traced further; the swap now runs ahead of the repair at
  the top and last in the slice, where the final figures above include it.
* Power fell by 0.2 mW only. The block's power is almost all in the SRAMs'
  planning figures, and the hold cells that left were small.
