Revision 0x02 in metal
======================

Revision 0x02 was made on the routed top of commit e5e6141, the base with
spare clusters and revision cells, by ``eco/revision.tcl``. The script moves
36 pins on that base's final database, routes the 18 nets whose pins changed
again, and leaves every other net, cell and place as the base built them.
The base's finish stage then wrote the final DEF, netlist and GDS.

Change
------

``latency_max`` loads where ``remap11576`` (an AND2 of a high and a low
term) is high, and keeps its value where ``remap11578`` (an OAI21) is high.
Six bits (0 to 3, 6 and 7) and the top bit also AND the core reset into their
own keep term. The copy strobe ``u_core_ctrl.u_snapshot_gate._01_``, the
enable of the snapshot clock gate, was brought into these terms by five
spare gates of the ``spine_north`` cluster, which stands some 16 um north of
the ``latency_max`` logic. An AO22 with its inputs paired is an OR.

========================  ======================  ===================================  ====================================
Spare gate                Cell                    Inputs                               Output net
========================  ======================  ===================================  ====================================
``spare_spine_north_``    NOR2x1                  ``net10426`` (core reset, high in    ``u_core_ctrl.latency_max_keep``
``nor0``                                          reset), copy
``spare_spine_north_``    AO22x1                  ``net10426`` twice, copy twice       ``u_core_ctrl.latency_max_keep_n``
``mux2``
``spare_spine_north_``    AO22x1                  ``net11190`` twice, copy twice       ``u_core_ctrl.latency_max_hold_term``
``mux0``
``spare_spine_north_``    AO22x1                  ``u_core_ctrl._1332_`` (reset and    ``u_core_ctrl.latency_max_load_high``
``mux1``                                          ``measured_valid``) and copy,
                                                  ``net11189`` twice
``spare_spine_north_``    AO22x1                  ``u_core_ctrl._1432_`` twice, copy   ``u_core_ctrl.latency_max_load_low``
``mux3``                                          twice
========================  ======================  ===================================  ====================================

The inputs of these gates left the cluster's tie net
``spare_spine_north_tie_lo``. These pins of existing cells moved:

==========================  ====  ==================================  ===================================
Cell                        Pin   From                                To
==========================  ====  ==================================  ===================================
``u_core_ctrl._4066_``      A2    ``net9717`` (shared reset)          ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4067_``      A2    ``net9717``                         ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4068_``      A2    ``net9717``                         ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4069_``      A2    ``net9717``                         ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4073_``      A2    ``net9717``                         ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4074_``      A2    ``net9717``                         ``u_core_ctrl.latency_max_keep``
``u_core_ctrl._4098_``      B2    ``net9713`` (shared reset)          ``u_core_ctrl.latency_max_keep``
``remap11578``              A1    ``net10426``                        ``u_core_ctrl.latency_max_keep_n``
``remap11578``              B     ``net11190``                        ``u_core_ctrl.latency_max_hold_term``
``remap11576``              A     ``net11189``                        ``u_core_ctrl.latency_max_load_high``
``remap11576``              B     ``u_core_ctrl._1432_``              ``u_core_ctrl.latency_max_load_low``
``_4945_``                  A     ``_4257_`` (TIEHI of ID bit 0)      ``u_apb_regs.u_revision._01_``
                                                                      (its TIELO)
``_4949_``                  A     ``_4263_`` (TIELO of ID bit 1)      ``u_apb_regs.u_revision._07_``
                                                                      (its TIEHI)
==========================  ====  ==================================  ===================================

Rerouted nets
-------------

The script takes the wires off the 18 nets whose pins changed, and the
router routes them again with no violation. Sign-off's ``frozen`` check
counts the same 18 nets rerouted, so the router moved no neighbour.

============================================  ====================  ==========================
Net                                           Layers before         Layers after
============================================  ====================  ==========================
``spare_spine_north_tie_lo``                  M1 to M4              M1 to M4
``net10426``                                  M1 to M5              M1 to M5
``u_core_ctrl.u_snapshot_gate._01_``          M1 to M4              M1 to M5
``u_core_ctrl.latency_max_keep``              new                   M1 to M6
``u_core_ctrl.latency_max_keep_n``            new                   M1 to M5
``net11190``                                  M1, M2                M1 to M6
``u_core_ctrl.latency_max_hold_term``         new                   M1 to M6
``u_core_ctrl._1332_``                        M1 to M6              M1 to M5
``net11189``                                  M1, M2                M1 to M5
``u_core_ctrl.latency_max_load_high``         new                   M1 to M6
``u_core_ctrl._1432_``                        M1 to M3              M1 to M7
``u_core_ctrl.latency_max_load_low``          new                   M1 to M7
``net9717``                                   M1 to M4              M1 to M4
``net9713``                                   M1 to M5              M1 to M5
``_4257_``                                    M1, M2                none (no load left)
``u_apb_regs.u_revision._01_``                none                  M1 to M3
``_4263_``                                    M1, M2                none (no load left)
``u_apb_regs.u_revision._07_``                none                  M1, M2
============================================  ====================  ==========================

Checks
------

Each line below is a sign-off run with ``--only`` on ``signoff/hiz_eco.toml``
or one of the project's targets, on this layout:

* ``frozen`` passed with 0 changes in ``base_layers``, ``placement``,
  ``pins``, ``pin_order``, ``outline``, ``ports`` and ``clock_tree``, and the
  goals read ``cells_added``, ``cells_moved``, ``cells_removed`` and
  ``cells_resized`` all 0, with ``nets_rerouted`` 18. ``placement``, ``bench``
  and the limits' goals passed in the same run.
* ``rtl`` and ``equiv`` passed with ``scan_en`` at 0. ``make
  equivalence-hiz_eco-flow`` proved the final netlist equal to the patched
  RTL, and ``make equivalence-hiz_eco-synth`` the patched synthesis. The
  same job on the base's unchanged final netlist read NOT-EQUIVALENT at
  ``apb_prdata[0]`` and 4,407 other points.
* ``gatesim`` passed (24 of 24 runs of the patched bench on the synthesized
  and the final netlist). ``structure``, ``crossings``, ``sdc``,
  ``constrained``, ``exceptions``, ``coverage`` and ``mutants`` passed, with
  the one surviving mutant of the base (slice 2's ``u_plane.start`` stuck at
  1).
* ``slack``, ``clocks``, ``electrical`` and ``routing`` passed. ``antenna``
  has nothing to judge in this kit.
* ``lvs`` passed, with the GDS's metal and vias traced to the cells' pins (the
  kit has no LVS deck), and ``drc`` passed on 130 of the die's 648 windows,
  with 119,507 markers in the 16 rules that stock blocks break too.
* ``make eco-checks`` passed: flat timing in both modes at SS and FF, the
  flush of all 20 chains, and the four-state run after reset on the final
  netlist, in which ``ID`` reads 0x48495A02.

The base's figures come from ``signoff run signoff/hiz.toml --only
slack,clocks`` and the flat timing targets on the same build of e5e6141.

=============================  ===========  ===========  ========
Sign-off figure                Base         Revision     Change
=============================  ===========  ===========  ========
Setup, func, SS                +50.5 ps     +50.5 ps     0.0
Setup, func, TT                +201.6 ps    +201.3 ps    -0.3
Setup, func, FF                +270.0 ps    +269.5 ps    -0.5
Hold, func, SS                 +41.0 ps     +41.0 ps     -0.1
Hold, func, TT                 +21.9 ps     +21.6 ps     -0.3
Hold, func, FF                 +7.2 ps      +6.7 ps      -0.5
Setup, shift, SS               +651.2 ps    +468.4 ps    -182.8
Setup, shift, TT               +769.2 ps    +647.1 ps    -122.1
Setup, shift, FF               +834.4 ps    +741.2 ps    -93.2
Hold, shift, SS / TT / FF      as func      as func      as func
Clock skew                     55.5 ps      55.4 ps      0.0
Clock latency                  394.8 ps     394.9 ps     0.0
Flat setup, func, SS           +44.4 ps     +44.4 ps     0.0
Flat hold, func, FF            +7.5 ps      +7.7 ps      +0.1
Flat setup, shift, SS          +651.2 ps    +458.7 ps    -192.5
=============================  ===========  ===========  ========

Every slack stays positive, and every one but shift-mode setup stays within
0.5 ps of the base's. In shift mode the worst path is new: the APB command
code (``u_apb_regs.command_code[2]``) now reaches ``latency_max`` through
the copy strobe, as the patched RTL asks, under the 1 ns maximum delay of
its qualified crossing. It arrives at 512 ps, 250 ps of it up to the copy
strobe and the rest through one spare gate, the keep term, its buffer and
the bit's AO32. A path that short cannot come within 5 ps of the base's
worst shift path (``command_code[1]`` to ``prim_ready``, 651 ps of slack),
so that figure stays 183 ps below the base's.

Trial not kept
--------------

The first form made ``latency_max_keep_n`` with a spare inverter after the
NOR2 (``spare_spine_north_inv0``), so the copy strobe passed two spare gates
to the keep term. It passed the same logic checks and gave the same figures
within 0.3 ps but for shift-mode setup, which read +421.3 ps at SS. The
AO22 that takes the reset and the copy straight gained 47 ps there.

Not run
-------

The whole sign-off run of the revision was not made, so ``power``, ``ir``,
``grid``, ``macros``, ``size``, ``corners``, ``levels`` and ``record`` were
not run on it, and neither was ``make signoff``. The slice was not judged
again, since its layout is the base's.

The pin list names cells and nets of the base of e5e6141, several of them
made by its repair (``remap11576``, ``net10426``). A base that is built
again, for example after the top's spare clusters move, gives other names.
The script then stops before it moves a pin, and the list must be derived
again from that base. A named cell that no longer feeds ``latency_max`` was
seen to stop it.
