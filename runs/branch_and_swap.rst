SRAM branch trim and SLVT swap
==============================

Release 1.1 left two weaknesses in the layout flow: the slice's ECO trimmed
its SRAM clock branch three times without moving it, and the SLVT swap was
suspected of reading stale slack. Both were traced on the release 1.1
databases and fixed in the flow. The slice was then rebuilt from its
floorplan, and the top after it, with 4 threads.

SRAM branch trim
----------------

The release slice flow ended with its SRAM channels 19.6, 21.5 and 21.7 ps
ahead of the register mean at SS. The ECO saw the last two outside the band
of 10 to 20 ps and trimmed the branch in each of its three rounds, and each
round ended where it began::

    eco: round 3, SRAM branch outside its trim band, setup met, hold met
    cts: SRAM channels lead the register mean by 19.6, 21.5, 21.7 ps

The ECO and the trim judged the branch by different rules. The ECO started a
trim when any channel left the band. The trim resized the common delay
stages only when the latest channel left it, and that channel stood at
19.6 ps. It sized each leaf against the wider window of 0 to 22 ps that the
tree stage used, and added a delay stage only below that window. Both other
channels were inside that window, so nothing changed. Every cell choice was
timed on the saved ECO input, once incrementally and once after a full
update, and both readings agreed to 0.1 ps, so the timer was not at fault.
The leaves move a channel in steps of about 18 ps (BUFx3 to BUFx4f), which
is wider than the band. The common stages move all three channels in steps
of up to 8 ps, and resizing the second stage to BUFx8 alone would have put
all three inside.

The specification now gives the branch one band, 10 to 20 ps at SS aimed at
15 ps, with its derivation (*Seiad-HIZ specification*, section Clock trees),
and the tree, the hold stage and the ECO all tune to it. Cell choices are
scored by the number of channels outside the band and then by the distance
of the channels' mean from the aim. The common stages are resized before and
after the leaves whenever a channel is outside. On the release ECO input one
trim gave::

    cts: SRAM branch delay stages sram_clk_delay012777, sram_clk_delay112778 resized to BUFx4f_ASAP7_75t_SL, BUFx8_ASAP7_75t_SL, channels at 184.2, 182.3, 182.1 ps
    cts: SRAM channels lead the register mean by 13.4, 15.3, 15.5 ps

In the rebuilt slice the branch stood 12.5 to 15.1 ps ahead at the tree and
12.9 ps (mean) at the hold stage, so the hold stage did not tune it. On the
extracted wires it led by 17.5 to 19.4 ps, inside the band, so the ECO had
nothing to trim and the new trim did not run on routed wires in this build.
The final stage now prints the channels against the band::

    cts: final SRAM channels lead the register mean by 17.5, 19.4, 18.4 ps at SS, inside their band of 10 to 20 ps

The lead grew by about 5 ps from placement estimates to extraction in this
build, as it did in release 1.1 (16.3 to 20.8 ps). Hold repair therefore
still sizes the delay cells at the SRAM inputs for a lead about 5 ps smaller
than the one the layout keeps. The SRAM input cells rose from 558 to 600.

SLVT swap
---------

``swap_slvt_by_slack`` reads the setup slack at a candidate's output and
swaps the cell to LVT when the slack is 60 ps or more. On the release slice
ECO input it swapped 1,778 of 2,426 SLVT cells, and setup fell from +55.3 to
+30.2 ps. The pass was traced on that database. At every tenth candidate the
slack was read as the procedure reads it and again after a full timing
update. None of the 243 pairs differed by more than 0.05 ps, so no sampled
swap would have been refused by a fresh read. Reading the slack again right
after each swap showed the cause. 274 of the 1,778 swaps left their own
output under 60 ps. Here are the largest costs::

    u_plane._3080_   read 60.3 ps, 29.7 ps after its own swap
    u_plane._3071_   read 67.8 ps, 38.7 ps after its own swap
    u_plane._3136_   read 61.7 ps, 36.9 ps after its own swap

The slack was fresh, but read before the swap, so a single swap of a weak
cell on a long wire could take a path 30 ps below the bound. Once the output
was checked after the swap, setup still fell to +45.6 ps. The worst path
then ran through an inverter that drives seven swapped cells, whose LVT
inputs load it more. The swap is now undone when the slack at the cell's output
falls below the bound, or when the slack at a driver of its inputs falls
below the bound and below its value before the swap. On the same database:

==============================  ================  ================
Release slice ECO input         Swap as released  Swap checked
==============================  ================  ================
Cells swapped to LVT            1,778             1,661
Swaps undone                    n/a               708
Setup worst slack at SS         +30.2 ps          +55.9 ps
Hold worst slack at FF          +4.3 ps           +4.3 ps
==============================  ================  ================

Rebuilt slice
-------------

The before column is the release 1.1 slice flow and sign-off, and the after
column the rebuilt slice from this flow. Flow figures are those of the final
stage on extracted wires. Hold cells are counted by cause at the final stage
(``make hiz_slice-hold-causes``).

=======================================  ================  ================
Figure                                   Release 1.1       Rebuilt
=======================================  ================  ================
SRAM lead at SS, mean (channels)         20.8 ps (19.6 to  18.4 ps (17.5 to
                                         21.7)             19.4)
SRAM lead at FF                          18.5 ps           12.0 ps
Skew at SS, registers and SRAMs          35.4 ps           37.5 ps
Setup slack at SS, flow                  +30.2 ps          +33.4 ps
Hold slack at FF, flow                   +4.3 ps           +5.6 ps
Setup slack at SS, sign-off              +36.4 ps          +44.1 ps
Hold slack at FF, sign-off               +4.4 ps           +5.5 ps
SLVT share (``check-slvt``)              4.16%             4.39%
Hold cells                               790               837
SRAM inputs                              558               600
Input ports                              149               147
Scan links within a gate                 14                16
Functional paths between registers       69                74
=======================================  ================  ================

Top
---

The top calls the same swap in its ECO, ahead of its last setup repair. Two
top builds were made from the changed flow, one on the release slice's views
and one on the rebuilt slice's. Figures are those of the top's ECO and final
stage on extracted wires.

=======================================  ============  ==============  ==============
Figure                                   Release 1.1   Release slice   Rebuilt slice
=======================================  ============  ==============  ==============
Cells swapped to LVT (undone)            946           928 (409)       831 (340)
Setup slack at SS, flow                  +45.1 ps      +45.0 ps        +4.9 ps
Hold slack at FF, flow                   +11.6 ps      +12.1 ps        +12.1 ps
SLVT share (``check-slvt``)              4.13%         4.16%           3.39%
Hold cells                               671           not counted     724
=======================================  ============  ==============  ==============

On the release slice's views the checked swap leaves the top's setup where it
was. On the rebuilt slice's views the ECO split two of the four loads of
``rdo_ready`` onto a branch of their own for hold repair, and that branch
with its hold cell stands on the path into the readout's ``reserved`` count,
the hazard that the run record of hold-cell and power recovery describes
(section Changes at the top)::

     3    8.59   41.10   33.07  906.26 ^ input8418/Y (BUFx3_ASAP7_75t_L)
     1    0.41   10.71   40.06  946.32 ^ hold_branch_111714/Y (BUFx2_ASAP7_75t_R)
     2    1.83   46.21   41.55  987.87 ^ hold11878/Y (HB1xp67_ASAP7_75t_R)
    u_readout.reserved[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1309.43 1304.54    4.89 (MET)

The path still meets setup, but by far less than the +40.7 ps that the
recovery kept. The top was not signed off in either build, and this is open.

What was not checked
--------------------

* The new trim did not run on routed wires in the rebuilt slice, because the
  branch landed in its band there. It was run only on the release ECO input,
  outside the flow's make rules.
* Only the slack and clock checks of sign-off were run on the rebuilt slice
  (``signoff run signoff/hiz_slice.toml --only slack,clocks``, both passed,
  ``figures: period_ns=1 setup_slack_ns=0.044129 hold_slack_ns=0.005504``).
  No whole sign-off of either level, no sign-off of the top, no flat check
  across both levels and no ECO sign-off was run.
* The top's setup slack of +4.9 ps on the rebuilt slice's views is open. The
  split of ``rdo_ready``'s loads would have to keep its hold cells off the
  ``reserved`` path.
* No project check judges the SRAM lead. The final stage prints it against
  the band, and the flat clock skew check prints the SRAM arrivals over all
  four slices without a limit.
* The 0.57 ratio of clock buffer delay at FF to SS was not measured again.
  The lead at FF was 18.5 of 20.8 ps in release 1.1 and 12.0 of 18.4 ps in
  the rebuilt slice.
* The new band was not put through a design review.
