Revision 0x03 in metal
======================

Revision 0x03 is made on revision 0x02's final routed top by
``eco/revision3/revision.tcl`` at commit 420da12. The script moves 19 pins,
routes the 13 nets whose pins changed again, and leaves every other net,
cell and place as revision 0x02 left them. The base's finish stage then
wrote the final DEF, netlist and GDS. The figures below come from this
build: ``make eco3`` and the revision's recorded whole sign-off run
(``signoff run signoff/hiz_eco3.toml --record``), and from a first sign-off
run of the same layout with ``--only logic,timing,layout,decks``. Both runs
gave the same slacks. The recorded run passed 29 checks and failed
``levels`` alone, because its build folder held no sign-off run of the base
slice, whose GDS the top places. The base slice's run of the release 1.4
release run, of the same GDS, was then copied in for the project's own
checks (``make eco3-checks``), which all passed.

Change
------

The script finds its cells by query. The old copy strobe is the enable of
the snapshot clock gate (``u_core_ctrl.u_snapshot_gate._01_``), and its
other loads must all be spare pins, which is how revision 0x02 left them (five
pins of four spares). The restart decodes ``handshake == CHECK && wait_count
== 0 && code == CMD_SNAPSHOT`` from the registers' inverted outputs and two
existing gates that already decode them: ``_4721_`` (an AND2 of
``!handshake[2]`` and ``handshake[1]``), ``_4902_`` (the inverter of
``handshake[0]``'s output) and ``u_core_ctrl._3246_`` (an OR3 of
``code[0]``, ``code[1]`` and ``!code[2]``, that is ``code !=
CMD_SNAPSHOT``). The script stops before any pin moves if a register, the
inverters, the AND2 or the OR3 is not found, or if the old strobe feeds a
cell other than the gate and spares. Run on the base's final database, which
has no revision 0x02, it stopped with ``no spare reads the copy strobe
u_core_ctrl.u_snapshot_gate._01_, so revision 0x02 is not in this
database``.

The cluster nearest the cells whose pins move is ``apb``, 4.1 um from them,
against 30.6 um for ``readout`` and 37.7 um for ``spine_north``. An AO22 with
B1 and B2 left on the tie net is an AND2.

=====================  ========  ==========================================  ===================================
Spare gate             Cell      Inputs                                      Output net
=====================  ========  ==========================================  ===================================
``spare_apb_mux3``     AO22x1    ``_4721_``, ``_4902_``                      ``u_core_ctrl.snapshot_restart_check``
``spare_apb_mux4``     AO22x1    ``wait_count`` outputs ``_3624_``,          ``u_core_ctrl.snapshot_restart_count``
                                 ``_3625_``
``spare_apb_nand0``    NAND2x1   the two nets above                          ``u_core_ctrl.snapshot_restart_n``
``spare_apb_nor1``     NOR2x1    ``u_core_ctrl.snapshot_restart_n``,         ``u_core_ctrl.snapshot_restart``
                                 ``u_core_ctrl._3246_``
=====================  ========  ==========================================  ===================================

The four gates that revision 0x02 took (``spare_apb_nor0``,
``spare_apb_mux0``, ``spare_apb_mux1``, ``spare_apb_mux2``) keep their
function with the restart in place of the copy, so none is returned to the
tie net. No flop is taken. These pins moved:

=========================================  ====  ======================================  ======================================
Cell                                       Pin   From                                    To
=========================================  ====  ======================================  ======================================
``u_core_ctrl.u_snapshot_gate.u_cell``     ENA   ``u_core_ctrl.u_snapshot_gate._01_``    ``u_core_ctrl.snapshot_restart``
                                                 (its base net)
``spare_apb_nor0``                         B     ``u_core_ctrl.u_snapshot_gate._01_``    ``u_core_ctrl.snapshot_restart``
``spare_apb_mux0``                         B1    ``u_core_ctrl.u_snapshot_gate._01_``    ``u_core_ctrl.snapshot_restart``
``spare_apb_mux0``                         B2    ``u_core_ctrl.u_snapshot_gate._01_``    ``u_core_ctrl.snapshot_restart``
``spare_apb_mux1``                         A2    ``u_core_ctrl.u_snapshot_gate._01_``    ``u_core_ctrl.snapshot_restart``
``spare_apb_mux2``                         A2    ``u_core_ctrl.u_snapshot_gate._01_``    ``u_core_ctrl.snapshot_restart``
``_4945_``                                 A     ``u_apb_regs.u_revision._01_``          ``_4257_``, the TIEHI of ID bit 0
                                                 (TIELO of ID bit 0)                     (its base net)
=========================================  ====  ======================================  ======================================

The other twelve moves are the inputs and outputs of the four new spares.
Against the base, the pins of existing cells that differ are revision 0x02's
list less ``_4945_/A``, which is back on its base net, plus the clock gate's
``ENA``. The old strobe keeps its driver, an AND2 of the copy and the APB
code decode, with no load. ``make check-eco3-apb-cone`` reports it as an
output that drives nothing.

Rerouted nets
-------------

The router routed the 13 nets again with no violation. Against the base,
sign-off's goals count 22 nets rerouted and no cell added, moved, removed or
resized (release run of release 1.5). Layers are from
``reports/6_1_eco_nets.txt`` of the revision's build.

=============================================  ====================  ==========================
Net                                            Layers before         Layers after
=============================================  ====================  ==========================
``spare_apb_tie_lo``                           M1 to M4              M1 to M4
``_4721_``                                     M1 to M3              M1 to M4
``_4902_``                                     M1 to M3              M1 to M4
``u_core_ctrl.snapshot_restart_check``         new                   M1 to M3
``_3624_``                                     M1 to M4              M1 to M4
``_3625_``                                     M1 to M3              M1 to M5
``u_core_ctrl.snapshot_restart_count``         new                   M1 to M3
``u_core_ctrl.snapshot_restart_n``             new                   M1, M2
``u_core_ctrl._3246_``                         M1 to M3              M1 to M5
``u_core_ctrl.snapshot_restart``               new                   M1 to M4
``u_core_ctrl.u_snapshot_gate._01_``           M1 to M4              none (no load left)
``u_apb_regs.u_revision._01_``                 M1, M2                none (no load left)
``_4257_``                                     none                  M1, M2
=============================================  ====================  ==========================

Checks
------

The first sign-off run (``--only logic,timing,layout,decks``) passed all 22
checks that it ran. ``frozen`` passed its 7 items against the base's routed
DEF (``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``,
``ports``, ``clock_tree``), and ``equiv`` and ``rtl`` proved the final
netlist equal to the patched RTL with ``scan_en`` at 0.

==========================  ===========  ===========  ===========  ========
Sign-off slack              Base         Revision     Revision     Change
                                         0x02         0x03         from base
==========================  ===========  ===========  ===========  ========
Setup, func, SS             +57.2 ps     +57.2 ps     +57.2 ps     0.0
Setup, func, TT             +192.9 ps    +192.6 ps    +193.0 ps    +0.1
Setup, func, FF             +258.9 ps    +259.1 ps    +259.1 ps    +0.1
Hold, func, SS              +38.8 ps     +38.8 ps     +38.8 ps     0.0
Hold, func, TT              +21.4 ps     +21.4 ps     +21.4 ps     0.0
Hold, func, FF              +10.0 ps     +10.0 ps     +10.0 ps     0.0
Recovery, func, SS          +592.0 ps    +591.9 ps    +591.9 ps    -0.2
Setup, shift, SS            +651.7 ps    +526.5 ps    +651.7 ps    0.0
Setup, shift, TT            +770.8 ps    +684.4 ps    +770.8 ps    0.0
Setup, shift, FF            +835.2 ps    +765.7 ps    +835.2 ps    0.0
Hold, shift, SS / TT / FF   as func      as func      as func      0.0
==========================  ===========  ===========  ===========  ========

Every sign-off slack of the revision lies within 0.2 ps of the base's, in
both modes and at every corner. The worst shift path is the base's own
again::

    setup/shift/SS  0.65174 ns  u_apb_regs.command_code[2]$_SDFFE_PP0P_/QN to u_prim_queue.prim_ready$_DFF_PP0_/D

The path from the APB command code into ``latency_max`` is gone, because the
old strobe feeds nothing. The new restart is a path inside ``clk``. Flat
timing at SS on the first run's netlist and parasitics, with the base
slice's sign-off parasitics, reads these paths into ``latency_max``:

==========================================  ============  ============
Path                                        Setup at SS   Hold at SS
==========================================  ============  ============
``code`` to ``latency_max[14]``, worst      +444.2 ps
Any start through the restart net, worst    +393.1 ps
``code`` to ``latency_max[29]``, worst                    +255.6 ps
==========================================  ============  ============

``make check-eco3-apb-cone`` on the revision's netlist listed 37 registers
outside the APB domain whose cones reach an APB register, none of them a bit
of ``latency_max``. The 192 snapshot registers and a lock-up latch behind
the snapshot gate, which the same check lists on the base and on revision
0x02, are gone from the list. On revision 0x02's netlist (the bad case) it
lists all 32 bits of ``latency_max``.

Trials not kept
---------------

None. The first layout of the script is the one kept.

Not run
-------

No simulation here places an APB reset within the setup time of a ``clk``
edge, so the residual of a metastable ``code`` (design review R1.5-7) is
argued from the slack above and not tested. ``make equivalence-hiz_eco3-flow``
was not run; sign-off's ``equiv`` and ``rtl`` stand in for it.
