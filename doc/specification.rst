Seiad-HIZ specification
=======================

.. This file is being written. The sections below fix the partition boundary
   and the wrappers; the rest of the specification follows.

Slice partition ports
---------------------

``hiz_slice`` is hardened once and placed four times. Slice s owns block
(bx, by) when s = 2 by[0] + bx[0], at quad (qx, qy) = (bx >> 1, by >> 1). Every
input is captured by a register beside its pin and every output comes from a
register. The parameter ``RESIDENT_WORDS`` (default 12, range 8 to 14) sets the
resident buffer's size.

=======================  =====  =====  ==========================================================
Port                     Dir    Width  Use
=======================  =====  =====  ==========================================================
``clk``                  in     1      core clock
``rst_n``                in     1      core reset, active low, synchronous to ``clk``
``desc_valid``           in     1      a descriptor is offered; it is always taken
``desc_op``              in     2      0 update, 1 clear, 2 flush, 3 read
``desc_qx``              in     7      quad column (update); word column in bits 6:3 (read)
``desc_qy``              in     6      quad row
``desc_full``            in     1      the triangle fully covers this slice's block
``desc_touched``         in     1      the triangle touches this slice's block
``desc_first``           in     1      first quad of its primitive
``desc_dir``             in     1      triangle direction (update), clear direction (clear)
``desc_zc``              in     32     plane constant
``desc_zx``              in     32     plane x step
``desc_zy``              in     32     plane y step
``desc_zmin``            in     16     depth range low (update), clear depth (clear)
``desc_zmax``            in     16     depth range high
``desc_return``          in     1      read only: this slice returns the word (its block row is
                                       the one being read out); otherwise the read is skipped
``credit``               out    1      one descriptor left the slice's input FIFO
``ready``                out    1      the slice is out of reset and takes descriptors
``landed_first``         out    1      the update of a first quad has landed
``hit``                  out    1      an effective update hit a resident word
``miss``                 out    1      an effective update missed
``cmd_done``             out    1      a clear or flush has finished in this slice
``ret_valid``            out    1      a readout word is returned
``ret_data``             out    128    eight block depths of the word, lane i in bits 16i+15:16i,
                                       cleared blocks replaced by the clear depth
``scan_en``              in     1      scan shift enable, also the clock gates' test enable
``scan_mode``            in     1      test mode
``scan_in``              in     4      scan chain inputs
``scan_out``             out    4      scan chain outputs
=======================  =====  =====  ==========================================================

Flow control is by credits. The top starts with ``SLICE_FIFO_DEPTH`` (8)
credits for each slice, spends one for each descriptor that it sends, and
regains one for each cycle in which the slice's ``credit`` is high. The top
sends one descriptor to all four slices in the same cycle, so it needs a credit
from each. A descriptor with ``desc_valid`` low carries nothing. Descriptors are
handled strictly in order within a slice. Read returns come back in the order
of the reads that have ``desc_return`` set, with no backpressure, and the top
sends such a read only when it has room for the returned word.

The block of an update is (2 desc_qx + s[0], 2 desc_qy + s[1]). The depth word
is w = {qy[5:0], qx[6:3]}, its lane qx[2:0], its bank qx[4:3], and its memory
row {qy[5:0], qx[6:5]}. An update is *effective* when it is a full cover, or a
touch whose direction differs from the slice's clear direction. Only effective
updates allocate resident words and count as hits or misses. Every update
lands, effective or not, and ``landed_first`` is raised for one whose
``desc_first`` is set, in the cycle in which it lands.

``ready`` is low while ``rst_n`` is low and for at least one cycle after it
rises, and high once the slice takes descriptors. After reset the slice's clear
depth is 0xFFFF and its clear direction is less.

Wrappers
--------

=======================  ==========================================================
Module                   Wraps
=======================  ==========================================================
``hiz_sram_256x128``     ``fakeram_256x128``, one depth bank
``hiz_sram_256x64``      ``fakeram_256x64``, the state memory
``hiz_clock_gate``       ``ICGx1_ASAP7_75t_R``, enable on ``ENA``, ``scan_en`` on ``SE``
``hiz_sync2``            two-flop synchronizer for one level signal
``hiz_reset_sync``       reset synchronizer with asynchronous assertion, bypassed by
                         ``scan_mode``
=======================  ==========================================================
