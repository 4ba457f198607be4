First placement of the 1.2 GHz grade
====================================

Both levels were synthesized with ``clk`` at 833 ps and placed on the
1.0 GHz grade's floorplan, with the slice's 434 rows and the top's 31.428 um
spine. Timing is at SS on placement parasitics, with ideal clocks, after the
placement's repair, with the scan flops swapped in, the clock gates, 5% OCV
and the 30 ps setup uncertainty of the constraints. ``make GRADE=1200
<level>-path-classes`` lists the worst path of each class.

Flavours of the logic cells
---------------------------

The first synthesis at 833 ps kept the 1.0 GHz grade's flavours, with logic
cells from RVT, LVT and SLVT. The slice grew by 1,223 cells and its cell area
at the floorplan by 65 um2, from 3490.8 to 3555.8 um2. The old floorplan
stopped on it (437 rows needed, 434 frozen). Placed with the stop lifted, the
slice started placement at 57.47%, over the bound of 57%::

    floorplan: cells 3555.8 um2, scan flops add 386.0 um2, macros 6320.2 um2
    area: scan_stitch: 27545 cells, 4062.7 um2; 5 macros, 6320.2 um2; core 13389.5 um2; utilization 57.47%
    timing: placed at SS, ideal clocks: WNS 0.0 ps, TNS 0.0 ps, worst slack 44.4 ps

Synthesis grew the cells because it sized RVT gates up to reach 833 ps. With
logic from LVT and SLVT alone, and RVT kept for the registers, clock gates
and tie cells, it met the same estimate with cells of the 1.0 GHz grade's size
(3355.7 um2 by synthesis' own count, 3362.3 at 1.0 GHz), and the slice started
placement at 56.46%. The grade keeps that choice (``SYNTH_REGISTER_ONLY_VT``
in the synthesis rules). The top grew by 34 um2 (3449.0 to 3483.3 um2) and
starts placement at 56.40% of its frozen spine.

Worst path by class
-------------------

The table gives the classes of the grade as built by the flow of this
release, with the slice's spine outputs at 553 ps outside and the top reading
the grade slice's timing view. The first column is the trial with the
1.0 GHz grade's flavours (slice only).

=======================  ==============  ==========  ==========================================================
Class                    RVT, LVT, SLVT  Grade       Worst path of the grade
=======================  ==============  ==========  ==========================================================
Slice, SRAM read         +305.5 ps       +256.4 ps   ``u_bank.g_bank[0].u_depth.u_macro/rd_out[71]`` to
                                                     ``u_bank.read_data[71]``
Slice, SRAM write        +490.0 ps       +493.6 ps   ``u_bank.g_bank[3].bank_wdata[6]`` to the macro
Slice, plane evaluator   +44.4 ps        +46.6 ps    ``u_port.queued`` to ``u_plane.product_x_q[36]``
Slice, merge loop        +54.2 ps        +57.0 ps    ``u_resident.stage9_valid`` to ``u_resident.entry_dirty[0]``
Slice, bank controller   +61.8 ps        +65.7 ps    ``u_port.queued`` to ``u_bank.g_bank[3].bank_addr[2]``
Slice, inputs            +203.1 ps       +218.8 ps   ``desc_valid`` to ``u_port.input_valid``
Slice, outputs           +135.9 ps       +58.5 ps    ``u_resident.miss_q`` to ``miss``, 553 ps outside
                         (450 ps out)
Top, queue               n/a             +101.8 ps   ``prim_data[335]`` to ``u_prim_queue.port_entry[335]``
Top, rasterizer setup    n/a             +61.6 ps    ``u_prim_queue.head[0]`` to ``u_raster_setup.triangle[357]``
Top, walker              n/a             +23.7 ps    ``u_raster_walk.base_carry[0][2]`` to
                                                     ``u_raster_walk.quad_full[1]``
Top, spine               n/a             +71.8 ps    ``u_prim_queue.count[0]`` to ``u_spine.can_issue``
Top, readout             n/a             +51.6 ps    ``rdo_ready`` to ``u_readout.reserved[2]``
Top, into a slice        n/a             +362.0 ps   ``u_spine.g_pair[0].u_pair.slice_rst_n`` to
                                                     ``u_slice1/rst_n``
Top, out of a slice      n/a             +186.3 ps   ``u_slice0/ret_valid`` to
                                                     ``u_readout.g_slot[2].even_stored[68]``
Top, primitive port      n/a             +101.8 ps   ``prim_data[335]`` to ``u_prim_queue.port_entry[335]``
Top, readout port        n/a             +100.8 ps   ``u_readout.rdo_data[24]`` to ``rdo_data[24]``
Top, APB                 n/a             +742.6 ps   ``u_spine.slices_up`` to the APB synchronizer
Top, crossings           n/a             +645.3 ps   ``u_apb_regs.command_code[2]`` to ``u_prim_queue.prim_ready``
                                         +742.6 ps   and the other way
=======================  ==============  ==========  ==========================================================

The slice and the top met 833 ps at placement (worst +46.6 ps and +23.7 ps),
within the 5% of the period that the grade asks before the tree. The binding
classes are the ones that the plan expected: the plane evaluator's products
and the resident buffer's merge in the slice, and the walker's ``quad_full``
at the top. The ideal clocks give the top no slice latency, so the classes
through the slice pins read differently on a routed top (see the record of
the grade's closing).

An earlier trial of the top, placed against the 1.0 GHz slice's timing view
and with the scan ports' 1.0 GHz budgets, read -5.5 ps on the walker
(``u_raster_setup.triangle[357]`` to ``u_raster_walk.base_sum[1][18]``),
+147.9 ps out of the slices and +88.4 ps on the readout port.

Not checked here: hold, which the flow repairs only after the tree, and the
flat paths across the levels, which need both levels routed.
