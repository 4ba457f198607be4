Seiad-HIZ integration
=====================

Seiad-HIZ is delivered as one hard block (``hiz``) that contains four placed
copies of the slice partition and 20 SRAM macros. It builds the HiZ buffer for
render targets of up to 2048x1024 pixels from the primitives of the binning
pass, and streams it to the render pass on its readout port. Its ports and
registers are specified in *Seiad-HIZ interface*. This page tells you how to
connect the block, time it, power it and drive it from software.

Clocks
------

The block has two clocks with no phase relation between them.

===========  ==========  ====================================================
Clock        Period      Use
===========  ==========  ====================================================
``clk``      1.000 ns    core, primitive port, readout port
``apb_clk``  5.000 ns    APB registers
===========  ==========  ====================================================

In scan shift both clocks run at 10.0 ns. Drive each clock port directly from
your clock tree. The block's own trees start at its clock ports and are built
to a planned mean insertion delay of about 420 ps at SS from ``clk`` to the
core registers (an estimate until the first routed run). The timing views
carry the built delays, so you time the ports against them rather than against
ideal clocks.

Resets
------

``rst_n`` resets the core and ``apb_rst_n`` the APB registers. Both are active
low. You can assert either at any time, alone or together, and release them in
any order. Assertion takes effect asynchronously and release is synchronized
inside the block, so your release need not be timed to the clocks.

Keep ``clk`` running while ``rst_n`` is low. The core's flops reset
synchronously, so a core reset taken while ``clk`` is stopped acts only once
``clk`` starts, and a command written to the registers in between is then
dropped. After you release a reset, allow 4 cycles of that domain's clock
before the first access. The ports hold themselves off until then.
``prim_ready`` and ``rdo_valid`` stay low until the core is out of reset in
every slice, and ``apb_pready`` stays low while the APB side is in reset.

A core reset empties the block and marks the HiZ contents invalid, so you must
run a ``CLEAR`` before the next readout. An APB reset alone returns the
registers to their defaults and leaves the HiZ contents as they were.

Test mode and scan
------------------

In functional use, tie ``scan_en`` and ``scan_mode`` low. For scan shift, hold
both at 1 and run both clocks at 10.0 ns. With ``scan_mode`` high the reset
synchronizers are bypassed, so ``rst_n`` and ``apb_rst_n`` act on the flops
directly. Every flop except those of the reset synchronizers is on one of 20
chains, and every clock gate is open while ``scan_en`` is high.

=====================  ===========  ============================================
``scan_in`` bits       Clock        Chains
=====================  ===========  ============================================
4s+3 to 4s             ``clk``      the four chains of slice s (s = 0 to 3)
18 to 16               ``clk``      the top's three core chains
19                     ``apb_clk``  the APB chain
=====================  ===========  ============================================

``scan_out`` uses the same bit for the end of each chain. The chain lengths
are given in the scan report of the delivered netlist.

Port timing
-----------

Each budget below is the share of the cycle that is yours, outside the block,
for both the input and the output delay of the ports named. The block's share
is the rest of the cycle. Budgets count from the mean clock arrival at the
block's registers, and the least delay is zero in every case. The block was
timed with each input driven by a ``BUFx4_ASAP7_75t_R`` and each output loading
5 fF, so keep your drivers at least that strong and your loads no larger.

===============  ===========  ================================
Ports            Clock        Your share of the cycle
===============  ===========  ================================
``prim_*``       ``clk``      500 ps
``rdo_*``        ``clk``      450 ps
``apb_p*``       ``apb_clk``  2.0 ns, which is 40% of 5 ns
every port       shift        4.0 ns, which is 40% of 10 ns
===============  ===========  ================================

Every output comes from a register, so no path passes combinationally
through the block from an input port to an output port.

Pins and routing
----------------

The clocks, resets, primitive input, APB and scan ports are placed on the
south edge of the die, within the width of the central spine. The readout
ports are placed on the north edge. The LEF gives the exact positions and
layers.

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh.
No layer above it is free, so route your nets around the block, not over it.

Power
-----

The supply nets are ``VDD`` and ``VSS``, with pins on M9 across the whole die.
Connect every M9 pin to your grid. The block's static IR drop stays within 3%
of the supply per rail, measured from its M9 pins, of which 1.5% is spent in
the top level and 1.5% inside each slice. The drop of your grid up to those
pins comes on top, and you must budget it on your side.

The drop analysis counts each ``fakeram_256x128`` at 3 mW and each
``fakeram_256x64`` at 2 mW, which is 56 mW of SRAM power for the block.

Hand-off views
--------------

The Makefile builds these views from the final routed database. The README
names the target and the run that made them.

==============  =============================================================
View            Contents
==============  =============================================================
GDS             the merged layout, with the slices and SRAMs in place
LEF             the abstract, with pins, sizes and routing obstructions
Liberty         one timing view for each corner
netlist         the final Verilog netlist with the scan chains stitched
SPEF            the extracted parasitics for each corner
SDC             the constraints of the ``func`` and ``shift`` modes
==============  =============================================================

The SRAMs have a typical-only timing view, which the timing of the block
derates by 10%, so the Liberty arcs through them are estimates.

Software sequence
-----------------

Every command goes through ``COMMAND`` and is taken only while
``STATUS.pending`` is low, so read ``STATUS`` before each command write and
wait for ``pending`` to fall after it. The configuration in ``TARGET`` and
``CLEAR`` at the time of the write goes with the command.

To bring the block into use:

1. After both resets, wait until ``STATUS.core_reset`` is 0.
2. Write ``TARGET`` with the target size and ``CLEAR`` with the clear depth
   and direction.
3. Write code 1 (``CLEAR``) to ``COMMAND`` and wait for ``pending`` to fall.
4. Send the frame's primitives on the primitive port. They queue behind the
   clear, and ``STATUS.valid`` reads 1 once the clear has finished in every
   slice and ``STATUS.busy`` has fallen.

To read the HiZ buffer out, write code 3 (``READ``) to ``COMMAND``. The render pass receives
``WIDTH`` x ``HEIGHT`` beats, with ``rdo_last`` on the final one, and
``STATUS.busy`` falls after it. The readout reflects every primitive accepted
before the core took the command. If you need the command at an exact point
of the stream, hold ``prim_valid`` low from that point until ``pending`` has
fallen. While the readout is issued the primitive port is held off, so the
render pass must keep ``rdo_ready`` up or binning stalls with it. Run a
``CLEAR`` before the next frame.

To read the event counters, write code 4 (``SNAPSHOT``) to ``COMMAND``, wait for ``pending``
to fall and read ``PRIMS`` to ``LAT_MAX``. All six values come from one core
cycle.

Refusals and dropped commands are handled as follows.

=====================================  ===================================  ==============================================
Seen                                   Cause                                What to do
=====================================  ===================================  ==============================================
``apb_pslverr`` on ``COMMAND``         a command is pending, the core is    wait for ``pending`` or ``core_reset`` to
                                       in reset, or the code is unknown     fall and write again, or correct the code
``apb_pslverr`` on ``TARGET`` or       a command is pending, or the size    wait for ``pending`` to fall and write
``CLEAR``                              is out of range                      again, or correct the size
``STATUS.dropped``                     a core reset dropped a command       write 1 to clear it, run a ``CLEAR`` and
                                       before it was acknowledged           send the frame again
``STATUS.refused``                     a ``READ`` while ``valid`` was 0,    write 1 to clear it, run a ``CLEAR`` and
                                       after a core reset                   send the frame again before reading
=====================================  ===================================  ==============================================

After an APB reset alone, a command that was pending may or may not have run,
and nothing records which. Write it again if you need it.
