Revision 0x03 in all layers
===========================

Revision 0x03 is made on the 1.2 GHz grade's final routed top and on the
wide derivative's by one stage, ``eco/revision3/all_layer.tcl``, at commit
0992531 (``make GRADE=1200 eco3``, ``make VARIANT=wide eco3``). The stage
adds 76 cells, removes the copy strobe gate, moves 34 pins and routes the
154 nets that it touches again. The base's finish stage then fills what is
left, extracts and writes the final DEF, netlist and GDS. The figures below
come from these builds and from the recorded whole sign-off run of each
configuration (``signoff run signoff/hiz_eco3_1200.toml --record`` and the
same for ``hiz_eco3_wide``), compared with the bases' runs of the release
run of release 1.5, whose layouts these bases are byte for byte.

Change
------

The stage finds its cells by query and stops before any change if one is
missing or if the database is not a base top (``ID`` not reading 0x01, the
snapshot gate's enable not on the copy strobe AND2 alone, fewer than 16
revision tie cells, or cells of an earlier all-layer change). The logic is
the specification's (section All-layer ECOs). It reads the inverted outputs
of ``handshake``, ``wait_count``, ``code``, ``measured_valid`` and
``measured``, and the core reset from the buffer tree of the AND2 behind the
reset synchronizer's second stage, following non-inverting buffers only
(``_4771_`` and 7 nets in the grade, ``_4787_`` and 5 nets in the
derivative). The 32 bits fall into four groups of eight by place, each group
with its own two select gates and reset net.

====================  ====================================  ====================================
Item                  1.2 GHz grade                         Wide derivative
====================  ====================================  ====================================
Start                 ``build/hiz_1200/6_final.odb``        ``build/hiz_wide/6_final.odb``
Cells added           76, LVT                               76, RVT
Cell removed          ``u_core_ctrl.u_snapshot_gate._02_``  ``u_core_ctrl.u_snapshot_gate._02_``
                      (AND2x2 at 125.064, 177.930)          (AND2x2 at 229.392, 83.970)
Fillers taken         245                                   256
Fillers added         26 (``eco3_fill_*``)                  42 (``eco3_fill_*``)
Pins moved            34                                    34
ID bit 1              ``_4960_/A`` from ``_4265_`` (low)    ``_4949_/A`` from ``_4263_`` (low)
                      to ``u_apb_regs.u_revision._07_``     to ``u_apb_regs.u_revision._07_``
Nets routed again     154 (77 new)                          154 (77 new)
Router violations     0                                     0
====================  ====================================  ====================================

The 34 pins are the 32 ``D`` pins of ``latency_max``, the snapshot gate's
``ENA`` and the one load of ``ID`` bit 1. All 16 revision tie cells stay,
with their hold restored. Every cell, filler and pin, with its place, is
listed in ``runs/eco_all_layer/hiz_eco3_1200_cells.txt`` and
``runs/eco_all_layer/hiz_eco3_wide_cells.txt``, copies of the stage's record
that ``make eco3-frozen`` writes. The decode cells sit within 5 um of the
control registers, and each bit's two cells beside its register.

Rerouted nets
-------------

Layers are from the stage's list, copied to ``runs/eco_all_layer/*_nets.txt``.
Of the 77 existing nets, 58 in each product came back on the same layers.
The 19 others are the nets that gained a load far from their old route: the
``code``, ``handshake`` and ``wait_count`` outputs, ``measured_valid``'s, a
few ``measured`` bits and the reset nets taken, whose new routes reach other
top layers (for example ``u_core_ctrl._0774_``, ``measured_valid``'s output,
from M1 to M3 before to M1 to M6 after in the grade). The old strobe net left with the
gate, and the low tie net of bit 1 has no load and no wire.

Sign-off
--------

Both configurations read ``SIGNOFF PASS`` with 30 checks passed
(``antenna``, ``rebuilt``, ``faults`` not applicable, and ``record`` on the
run that wrote the rows). ``frozen`` passed against each base's routed DEF,
``equiv`` and ``rtl`` proved the final netlists equal to the patched RTL,
the bench passed all 12 runs at each product's clock, and the goals read
76 cells added, 1 removed, none moved or resized, and 159 nets rerouted in
the grade and 158 in the derivative. Every sign-off slack lies within 0.9 ps
of the base's, in both modes and at every corner (the bases' figures are
those of the release run of release 1.5):

============================  ===========  ===========  ========  ===========  ===========  ========
Sign-off slack                Grade base   Grade 0x03   Change    Wide base    Wide 0x03    Change
============================  ===========  ===========  ========  ===========  ===========  ========
Setup, func, SS               +31.9 ps     +31.9 ps     +0.0      +55.1 ps     +55.1 ps     +0.0
Setup, func, TT               +124.8 ps    +124.7 ps    -0.0      +205.7 ps    +205.7 ps    -0.0
Setup, func, FF               +163.3 ps    +162.9 ps    -0.4      +277.8 ps    +277.0 ps    -0.8
Setup, shift, SS              +620.4 ps    +621.3 ps    +0.9      +679.0 ps    +678.6 ps    -0.4
Setup, shift, TT              +746.9 ps    +746.6 ps    -0.2      +786.7 ps    +786.4 ps    -0.3
Setup, shift, FF              +816.0 ps    +816.5 ps    +0.6      +845.3 ps    +845.1 ps    -0.2
Hold, func, SS                +30.5 ps     +30.5 ps     +0.1      +35.8 ps     +35.8 ps     -0.0
Hold, func, TT                +19.7 ps     +19.7 ps     +0.0      +21.7 ps     +21.7 ps     -0.0
Hold, func, FF                +9.2 ps      +9.2 ps      +0.0      +10.7 ps     +10.7 ps     -0.0
Hold, shift, SS               +30.5 ps     +30.5 ps     +0.1      +35.8 ps     +35.8 ps     -0.0
Hold, shift, TT               +19.7 ps     +19.7 ps     +0.0      +21.7 ps     +21.7 ps     -0.0
Hold, shift, FF               +9.2 ps      +9.2 ps      +0.0      +10.7 ps     +10.7 ps     -0.0
Recovery, func, SS            +322.6 ps    +322.5 ps    -0.0      +638.5 ps    +638.5 ps    +0.0
Recovery, func, TT            +472.5 ps    +472.5 ps    -0.0      +759.0 ps    +759.0 ps    +0.0
Recovery, func, FF            +554.2 ps    +554.2 ps    -0.0      +822.4 ps    +822.4 ps    +0.0
Removal, func, SS             +139.5 ps    +139.4 ps    -0.1      +182.9 ps    +182.9 ps    +0.1
Removal, func, TT             +86.6 ps     +86.6 ps     -0.0      +109.6 ps    +109.7 ps    +0.0
Removal, func, FF             +58.9 ps     +58.9 ps     -0.0      +72.1 ps     +72.1 ps     +0.0
Output setup, func, SS        +82.2 ps     +82.2 ps     +0.0      +111.8 ps    +111.8 ps    +0.0
Output setup, func, TT        +150.9 ps    +150.9 ps    +0.0      +245.4 ps    +245.4 ps    +0.0
Output setup, func, FF        +189.4 ps    +189.8 ps    +0.4      +323.0 ps    +323.8 ps    +0.8
Output setup, shift, SS       +1104.3 ps   +1104.3 ps   +0.0      +1329.1 ps   +1329.0 ps   -0.1
Output setup, shift, TT       +1366.0 ps   +1366.0 ps   +0.0      +1535.0 ps   +1535.0 ps   +0.0
Output setup, shift, FF       +1513.5 ps   +1513.5 ps   +0.0      +1647.2 ps   +1647.2 ps   +0.0
Output hold, func, SS         +78.3 ps     +78.3 ps     +0.0      +73.4 ps     +73.4 ps     +0.0
Output hold, func, TT         +47.8 ps     +47.8 ps     +0.0      +44.7 ps     +44.7 ps     +0.0
Output hold, func, FF         +31.3 ps     +31.3 ps     +0.0      +29.2 ps     +29.2 ps     +0.0
Output hold, shift, SS        +78.3 ps     +78.3 ps     +0.0      +73.4 ps     +73.4 ps     +0.0
Output hold, shift, TT        +47.8 ps     +47.8 ps     +0.0      +44.7 ps     +44.7 ps     +0.0
Output hold, shift, FF        +31.3 ps     +31.3 ps     +0.0      +29.2 ps     +29.2 ps     +0.0
============================  ===========  ===========  ========  ===========  ===========  ========

Pulse width and minimum period read as in the bases. The worst paths are the
bases' own, and none of the 42 slack items of either run names a new cell or
``latency_max``::

    hiz_eco3_1200  setup/func/SS  0.031889 ns  prim_data[70] to u_prim_queue.port_entry[70]$_DFF_P_/D
    hiz_eco3_1200  hold/func/FF   0.009169 ns  u_raster_setup.triangle[269]$_DFF_P_/QN to u_raster_walk.walk_plane[269]$_DFF_P_/D
    hiz_eco3_wide  setup/func/SS  0.05515 ns   u_raster_walk.base_carry[2][0]$_DFFE_PP_/QN to u_raster_walk.quad_full[0]$_DFF_P_/D
    hiz_eco3_wide  hold/func/FF   0.010684 ns  u_prim_queue.g_entry[0].stored[82]$_DFF_P_/QN to u_raster_setup.triangle[82]$_DFF_P_/D

Trials not kept
---------------

The first layout of each product was kept. Two sign-off runs of the grade's
configuration failed before it:

* The first named each new cell's output net after the cell. Verilog cannot
  give a net and a cell one name, so sign-off's netlist simulation refused
  the final netlist (``Cannot add cell `\eco3_bit0' because a signal with the
  same name was already created``). The nets now take the prefix
  ``eco3_net_``. The layout was otherwise the same.
* The second listed the 245 taken fillers under ``frozen`` ``except``, and
  ``frozen`` failed with ``245 frozen.except names that match no change``,
  since it counts no filler as a start cell. Its figures read 76 cells added,
  1 removed, 0 moved or resized and 159 nets rerouted, so the goals now bound
  76 and 1, and the fillers stand in the record alone. Every other check of
  that run passed, slacks as below.

The plan's NOR4 for the reset term was replaced before the first run (design
review R1.6-6), and the reset net is taken through non-inverting buffers
only (R1.6-5).

Not run
-------

``make equivalence-hiz_eco3-flow`` was not run for either product;
sign-off's ``equiv`` and ``rtl`` prove the final netlists against the
patched RTL. No simulation places an APB reset within the setup time of a
``clk`` edge, so the residual of a metastable ``code`` (R1.5-7) stands here
as in the 1.0 GHz grade.
