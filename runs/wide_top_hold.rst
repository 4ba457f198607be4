Hold cells of the derivative's top
==================================

The wide derivative's routed top carried 1,011 hold cells after its hold
repair in the release 1.4 run, against the project's cap of 900. Each attempt
below rebuilt the top from the released placement, from the clock tree to
the final stage at 8 threads with the released slice, and counts its cells
with ``make VARIANT=wide hiz-hold-causes`` on the final stage. The clock
figures come from the project's flat checks on the flow's own extraction of
the top and the released slice's sign-off parasitics, which read within
1.5 ps of the release run's checks on the released top, and for the kept
attempt from its sign-off run.

Causes
------

``make VARIANT=wide hiz-hold-paths`` on the released top traced two groups
that hold 978 of the 1,011 cells::

    hold: module   port_inputs prim_data        556 cells  383 runs (0 at SS)  skew +259.1  derate  17.0  library hold   3.3  slack without  -21.8  unneeded     4
    hold: module   functional u_raster_setup    422 cells  408 runs (0 at SS)  skew  +15.8  derate  29.4  library hold   0.7  slack without   +4.5  unneeded   419

The ``prim_data`` inputs are timed from the reference register of the port
budgets (``u_raster_walk.quad_zmin[2]``, the one nearest the top registers'
mean). On the released top the port registers stood 13.4 ps ahead of it at
SS but only 5.7 ps at FF. A port path has no common clock path to give back,
so the early and late derates cost about 26 ps at FF, and the inputs need
about 34 ps of padding. The 173 inputs that took two cells need about 40 ps.

The ``u_raster_setup`` cells sit on the paths from the queue entries, which
hang on the early tap, into the triangle registers on the spine's tap. The
two taps shared only the trunk down to the die's centre, and each stood
behind a chain of its own delay cells (11 and 9), so every hold check
between them kept the 5% derate of both chains, about 29 ps at FF. These
paths met hold by +4.5 ps on average without their cells, and each took one
cell to reach the repair's margin of 12 ps.

Attempts
--------

1. The spine's leaves aimed at a slice latency of 197 ps (release 1.4, on
   the outline before the east strip grew and with the 20 um mesh). The top
   held 876 cells, but its registers stood 23 to 28 ps ahead of the slices'
   mean, outside the clock plan's 20 ps.
2. The early tap aimed 24 ps ahead of the slices' mean instead of 20 ps, the
   top of its band of 15 to 25 ps. The port registers' lead over the
   reference grew by about 2 ps at FF, and ``prim_data`` fell only from 556
   to 534 cells.
3. The top's hold repair took the HB4xp67 alone, so that one cell would
   carry each input. 202 inputs took one HB4xp67 and 167 an HB4xp67 and a
   BUFx2, which left 1,014 cells.
4. The derivative's two taps share 8 delay cells after the die's centre
   (``shared_delay_cells`` in ``flow/settings/hiz_clock.tcl``), and each
   keeps its own delay cells behind them (3 in front of the spine's tap, 1
   in front of the early tap) to reach its aim. The common path gives back
   about 9 ps of derate at FF on the paths between the taps::

       hold: module   functional u_raster_setup    270 cells  270 runs (0 at SS)  skew  +18.6  derate  20.3  library hold   0.9  slack without   +9.6  unneeded   270

   The top then held 844 cells. This attempt is kept. The base's taps share
   none, so the base's and the 1.2 GHz grade's layouts do not change.

=============================  ============  ===========  ============  ============  ============
Figure                         Released      Attempt 1    Attempt 2     Attempt 3     Attempt 4,
                               (aim 220)     (aim 197)    (lead 24)     (HB4xp67)     kept
=============================  ============  ===========  ============  ============  ============
Port inputs                    568           450          543           571           548
Functional                     422           426, scan    426           422           270
                                             included
Scan within a gate             21                         22            21            26
Total                          1,011         876          991           1,014         844
Top registers ahead of the     4.9 ps        23 to 28 ps  7.0 ps        4.8 ps        5.7 ps
slices' mean, SS (flow)
Early tap ahead of that mean   19.4 ps       not read     24.0 ps       19.4 ps       20.6 ps
Flat skew, SS and FF           42.5, 34.5    67.4 at SS   47.4, 38.6    42.5, 34.5    42.5, 35.3
Insertion at SS                489.1 ps      488.7 ps     489.5 ps      489.1 ps      487.9 ps
Slice latency, spread          220.2, 0.2    219.9, 0.2   220.5, 0.6    220.2, 0.2    220.2, 0.3
SRAM lead, ps                  14.3-14.4     14.3         14.3-14.5     14.3-14.4     14.3-14.4
Top setup, hold (flow)         +44.3, +12.2  not read     +46.0, +12.0  +46.2, +12.3  +46.1, +12.2
Flat hold at FF                +5.95         not read     +5.83         +5.95         +5.92
=============================  ============  ===========  ============  ============  ============

Attempt 4 is the only one under the cap with every clock target met. Its
layout was signed off and checked with the derivative's own checks (section
Sign-off below). Attempt 1's figures are those of its own run, which was not
rebuilt, and why its aim saved 118 cells at the port inputs was not traced.

A further build took the derivative's slice from a second synthesis draw
(run record of the wide derivative, section The slice's extra area). With
attempt 4's clock tree the top held 773 cells on it (port inputs 562,
functional 178, scan 33), but the slice held 1,135 against its cap of 1,000,
so that slice was not kept.

Sign-off
--------

The top of attempt 4 on the released slice was signed off with ``--record``
(``SIGNOFF PASS``, setup +55.1 ps at SS, hold +10.7 ps at FF, 197.1 mW for the block), and
the derivative's own checks passed on that run. Flat figures on sign-off
parasitics: skew 44.0 ps at SS and 36.0 ps at FF, insertion 487.5 ps at SS,
slice latency 220.0 to 220.2 ps (spread 0.2 ps), SRAM lead 14.3 to 14.4 ps,
flat hold +5.90 ps at FF, and the top registers' mean 8.3 ps ahead of the
slices' mean. The 844 hold cells take 1.45% of the cell area.
