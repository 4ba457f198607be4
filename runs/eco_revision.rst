Revision 0x02 in metal
======================

Revision 0x02 is made on the final routed top of release 1.2, whose spare
clusters stand in the middle of their bands, by ``eco/revision.tcl`` at
commit 0d0f39f. The script moves 30 pins on the base's final database,
routes the 15 nets whose pins changed again, and leaves every other net, cell
and place as the base built them. The base's finish stage then wrote the
final DEF, netlist and GDS. Every figure below comes from this run, made with
``make handoff`` and three sign-off runs with ``--only`` in a build folder
whose base is the final one.

Change
------

The script finds its cells by query, so a rebuilt base needs no new list.
From the 32 ``latency_max`` registers it takes the gates on their D pins
(an AO32 per bit) and sorts every input of these gates. The load term is the
net that most of them read, from an AND2 (``remap11513`` here). The keep term
comes through a buffer from an AOI21 (``u_core_ctrl._4070_``) whose B input is
the core reset. Six bits (0 to 3, 6 and 7) and the top bit take a not-reset
net straight, an inverter of the core reset. The core reset (``net10412``,
high in reset) and the valid term (``u_core_ctrl._1332_``, measured_valid out
of reset) are the inputs and output of the NOR2 that reads ``measured_valid``.
The copy strobe is the enable of the snapshot clock gate
(``u_core_ctrl.u_snapshot_gate._01_``). The script stops before any pin moves
if an input of a bit gate is none of these terms, if the load or keep term
reaches a cell outside ``latency_max``, or if the cluster has no free gate of
a kind. It was run on the base with one input of ``u_core_ctrl._4077_`` put on
an unrelated net, and stopped with ``u_core_ctrl._4077_/A2 reads _4260_, which
is none of the terms that the revision knows``.

The script takes the spare cluster nearest the cells whose pins move. On this
base that is ``apb``, 16.5 um from the ``latency_max`` logic, against 18.1 um
for ``spine_north``. It also lies 7 um from the snapshot clock gate, so the
copy strobe no longer runs north past the logic and back. An AO22 with its
inputs paired is an OR.

=====================  ========  =======================================  ====================================
Spare gate             Cell      Inputs                                   Output net
=====================  ========  =======================================  ====================================
``spare_apb_nor0``     NOR2x1    core reset, copy                         ``u_core_ctrl.latency_max_keep``
``spare_apb_mux0``     AO22x1    core reset twice, copy twice             ``u_core_ctrl.latency_max_clear``
``spare_apb_mux1``     AO22x1    valid term and copy, ``net11164``        ``u_core_ctrl.latency_max_load_a``
                                 twice
``spare_apb_mux2``     AO22x1    valid term and copy,                     ``u_core_ctrl.latency_max_load_b``
                                 ``u_core_ctrl._1432_`` twice
=====================  ========  =======================================  ====================================

Each input of the load AND2 is ORed with the valid term and the copy, so the
AND2 also loads a latency taken in on the cycle of a copy. The keep AOI21 is
also cleared by the copy, and the bits with a not-reset net of their own
take the NOR2 of the reset and the copy instead, so the register clears on a
copy with no latency. The inputs of the four spares left the cluster's tie net
``spare_apb_tie_lo``. These pins of existing cells moved:

==========================  ====  ======================================  ======================================
Cell                        Pin   From                                    To
==========================  ====  ======================================  ======================================
``remap11513``              A     ``net11164``                            ``u_core_ctrl.latency_max_load_a``
``remap11513``              B     ``u_core_ctrl._1432_``                  ``u_core_ctrl.latency_max_load_b``
``u_core_ctrl._4070_``      B     ``net10412`` (core reset)               ``u_core_ctrl.latency_max_clear``
``u_core_ctrl._4066_``      A2    ``net10631`` (not reset)                ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4067_``      A2    ``net10631``                            ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4068_``      A2    ``net10631``                            ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4069_``      A2    ``net10631``                            ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4073_``      A2    ``net10631``                            ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4074_``      A2    ``net10631``                            ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4098_``      B2    ``net10631``                            ``u_core_ctrl.latency_max_keep``
``_4945_``                  A     ``_4257_`` (TIEHI of ID bit 0)          ``u_apb_regs.u_revision._01_``
                                                                          (its TIELO)
``_4949_``                  A     ``_4263_`` (TIELO of ID bit 1)          ``u_apb_regs.u_revision._07_``
                                                                          (its TIEHI)
==========================  ====  ======================================  ======================================

Rerouted nets
-------------

The router routed the 15 nets again with no violation, and sign-off's goals
count the same 15 nets rerouted, so no neighbour moved. Layers are from
``reports/6_1_eco_nets.txt`` of the revision's build.

============================================  ====================  ==========================
Net                                           Layers before         Layers after
============================================  ====================  ==========================
``spare_apb_tie_lo``                          M1 to M4              M1 to M4
``net10412``                                  M1 to M6              M1 to M5
``u_core_ctrl.u_snapshot_gate._01_``          M1 to M3              M1 to M4
``u_core_ctrl.latency_max_keep``              new                   M1 to M5
``u_core_ctrl.latency_max_clear``             new                   M1 to M5
``u_core_ctrl._1332_``                        M1 to M6              M1 to M4
``net11164``                                  M1, M2                M1 to M5
``u_core_ctrl.latency_max_load_a``            new                   M1 to M5
``u_core_ctrl._1432_``                        M1 to M3              M1 to M6
``u_core_ctrl.latency_max_load_b``            new                   M1 to M5
``net10631``                                  M1 to M7              M1 to M7
``_4257_``                                    M1, M2                none (no load left)
``u_apb_regs.u_revision._01_``                none                  M1, M2
``_4263_``                                    M1 to M3              none (no load left)
``u_apb_regs.u_revision._07_``                none                  M1 to M3
============================================  ====================  ==========================

Checks
------

``signoff run signoff/hiz_eco.toml --only
frozen,goals,placement,routing,rtl,equiv`` gave:

* ``frozen`` passed all 7 items, with no change in ``base_layers``,
  ``placement``, ``pins``, ``pin_order``, ``outline``, ``ports`` and
  ``clock_tree``. ``cells_added``, ``cells_moved``, ``cells_removed`` and
  ``cells_resized`` read 0 and ``nets_rerouted`` 15.
* ``equiv`` and ``rtl`` passed, compared with ``scan_en`` at 0, so the final
  netlist matches the patched RTL.
* ``placement`` and ``routing`` passed.
* ``goals`` failed on one item, ``bench_hit_quads_per_cycle``, because that
  figure comes from the bench, which this run left out. Its other five items
  passed. The goal was not judged here.

``--only slack,clocks,electrical`` on the revision passed all three checks,
and ``signoff run signoff/hiz.toml --only slack`` gave the base's figures on
the same build.

==========================  ===========  ===========  ========
Sign-off slack              Base         Revision     Change
==========================  ===========  ===========  ========
Setup, func, SS             +57.2 ps     +57.2 ps     0.0
Setup, func, TT             +192.9 ps    +192.6 ps    -0.3
Setup, func, FF             +258.9 ps    +259.1 ps    +0.1
Hold, func, SS              +38.8 ps     +38.8 ps     0.0
Hold, func, TT              +21.4 ps     +21.4 ps     0.0
Hold, func, FF              +10.0 ps     +10.0 ps     0.0
Recovery, func, SS          +592.0 ps    +591.9 ps    -0.1
Setup, shift, SS            +651.7 ps    +526.5 ps    -125.2
Setup, shift, TT            +770.8 ps    +684.4 ps    -86.4
Setup, shift, FF            +835.2 ps    +765.7 ps    -69.5
Hold, shift, SS / TT / FF   as func      as func      0.0
==========================  ===========  ===========  ========

The headline slacks (setup at SS, hold at FF) are unchanged, and every
functional figure stays within 0.4 ps of the base's. In shift mode the worst
path is new, as in the earlier port::

    setup/shift/SS  0.52650 ns  u_apb_regs.command_code[2]$_SDFFE_PP0P_/QN to u_core_ctrl.latency_max[1]$_SDFFE_PP0P_/D

The APB command code reaches ``latency_max`` through the copy strobe under
the 1 ns bound of its qualified crossing, as the patched RTL asks. It still
loses 125 ps against the base's worst shift path (``command_code`` to
``prim_ready``), but 58 ps less than the port on the earlier base lost
(182.8 ps), most likely because the copy strobe now passes the ``apb``
cluster on its way north instead of running past the logic and back. The
path ends at bit 1, one of the seven bits whose keep term now comes from the
NOR2x1. Its detail was not read, and no trial to win the loss back was made.

Trials not kept
---------------

None on this base. On the earlier base of commit fbd0853 the script used five
gates of ``spine_north``, and a form with a spare inverter after the NOR2
lost 47 ps more of shift setup than the AO22 that was kept. Here the load
term is ORed on both AND2 inputs with the same AO22 form, which needs no
knowledge of which input carries the compare, and the keep AOI21 takes the
OR of the reset and the copy on one pin, so four spares do the work of five.

Not run
-------

The whole sign-off run of the revision was not made, so ``bench``,
``gatesim``, ``coverage``, ``mutants``, ``crossings``, ``power``, ``ir``,
``drc``, ``lvs`` and the rest were not run on this layout, and the goal
``bench_hit_quads_per_cycle`` was not judged. ``make eco-checks`` (flat
timing, scan flush and the four-state run) was not run, since it reads a
whole sign-off run's parasitics. ``make equivalence-hiz_eco-flow`` was not
run; sign-off's ``equiv`` and ``rtl`` stand in for it here.

``make handoff`` synthesized the slice again, because its design file
changed after the base was built (a bench file was added to its list). The
netlist came out byte for byte the same, so no layout stage of either level
ran again, and the base's DEF and GDS are the same as those of the final
base.
