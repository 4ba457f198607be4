Seiad-HIZ interface
===================

Seiad-HIZ builds a low-resolution depth buffer (HiZ) for render targets of up
to 2048x1024 pixels. The target is divided into 256x128 blocks of 8x8 pixels.
For every block that a triangle fully covers, the builder lowers the block's
stored farthest depth to the triangle's farthest depth over that block. The
render pass later streams the stored depths out and rejects fragments that lie
behind them. This page gives everything that is seen at the ports and the APB
registers. You can verify the design from it.

Ports
-----

All core-side ports are sampled and driven on the rising edge of ``clk``. All
APB ports are sampled and driven on the rising edge of ``apb_clk``.

================================  =====  =====  ===========  ==============================================
Port                              Dir    Width  Clock        Use
================================  =====  =====  ===========  ==============================================
``clk``                           in     1                   core clock, 1.000 ns
``rst_n``                         in     1      async        core reset, active low
``prim_valid``                    in     1      ``clk``      primitive offered
``prim_ready``                    out    1      ``clk``      primitive accepted when both are high
``prim_data``                     in     384    ``clk``      one primitive, encoded as below
``rdo_valid``                     out    1      ``clk``      readout beat offered
``rdo_ready``                     in     1      ``clk``      readout beat taken when both are high
``rdo_data``                      out    128    ``clk``      eight 16-bit block depths
``rdo_last``                      out    1      ``clk``      last beat of a readout
``apb_clk``                       in     1                   APB clock, 5.000 ns, asynchronous to ``clk``
``apb_rst_n``                     in     1      async        APB reset, active low
``apb_psel``                      in     1      ``apb_clk``  APB select
``apb_penable``                   in     1      ``apb_clk``  APB access phase
``apb_pwrite``                    in     1      ``apb_clk``  APB write
``apb_paddr``                     in     12     ``apb_clk``  byte address, bits 1:0 ignored
``apb_pwdata``                    in     32     ``apb_clk``  write data
``apb_prdata``                    out    32     ``apb_clk``  read data
``apb_pready``                    out    1      ``apb_clk``  access complete
``apb_pslverr``                   out    1      ``apb_clk``  access refused
``scan_en``                       in     1                   scan shift enable
``scan_mode``                     in     1                   test mode, bypasses the reset synchronizers
``scan_in``                       in     20                  scan chain inputs
``scan_out``                      out    20                  scan chain outputs
================================  =====  =====  ===========  ==============================================

In functional use, tie ``scan_en`` and ``scan_mode`` low. A transfer on the
primitive or readout port follows the usual valid and ready rules: the sender
holds its valid and data stable until the transfer, and ready may rise and fall
at any time.

Primitive encoding
------------------

``prim_data`` holds one triangle. Bit 383 is reserved and must be zero.

===========  ==========  ==================================================
Bits         Field       Format
===========  ==========  ==================================================
17:0         ``a0``      edge 0, x coefficient, signed integer
35:18        ``b0``      edge 0, y coefficient, signed integer
75:36        ``c0``      edge 0, constant, signed integer
93:76        ``a1``      edge 1, x coefficient
111:94       ``b1``      edge 1, y coefficient
151:112      ``c1``      edge 1, constant
169:152      ``a2``      edge 2, x coefficient
187:170      ``b2``      edge 2, y coefficient
227:188      ``c2``      edge 2, constant
259:228      ``zc``      depth at pixel (0, 0), signed, 16 fraction bits
291:260      ``zx``      depth step per pixel in x, signed, 16 fraction bits
323:292      ``zy``      depth step per pixel in y, signed, 16 fraction bits
339:324      ``zmin``    least depth of the triangle, unsigned integer, must
                         not exceed ``zmax``
355:340      ``zmax``    greatest depth of the triangle, unsigned integer
362:356      ``qx0``     first quad column of the bounding box
369:363      ``qx1``     last quad column of the bounding box
375:370      ``qy0``     first quad row of the bounding box
381:376      ``qy1``     last quad row of the bounding box
382          ``dir``     compare direction, 0 = less (nearer is smaller), 1 = greater
===========  ==========  ==================================================

A quad is 2x2 blocks, so quad (qx, qy) holds blocks (2qx, 2qy) to (2qx+1,
2qy+1). The bounding box includes both ends. A primitive with ``qx1 < qx0`` or
``qy1 < qy0`` is accepted and counted in ``PRIMS``, walks no quad, changes no
block and records no first-update latency.

Coverage
--------

Pixel coordinates are integers, with x from 0 to 2048 and y from 0 to 1024.
Block (bx, by) spans the square with corners (8bx, 8by) and (8bx+8, 8by+8).
Edge i is

.. math:: E_i(x, y) = a_i x + b_i y + c_i

computed exactly. A point is inside the triangle when all three edge values are
zero or more.

* A block is *fully covered* when all three edges are zero or more at all four
  corners of the block.
* A block is *touched* when, for every edge, at least one of the four corners
  gives a value of zero or more. Every fully covered block is touched.

The test is conservative: a block that the triangle really overlaps is always
touched, and some blocks that it misses are touched as well. Only blocks inside
the bounding box are considered.

Block depth
-----------

The depth plane is :math:`z(x, y) = zc + zx \cdot x + zy \cdot y`, exact, with
16 fraction bits. For a fully covered block the builder takes the plane at the
corner of the block that is farthest from the viewer:

* ``dir`` = less: the corner with the greatest z. Its x is 8bx+8 when zx is zero
  or more, else 8bx. Its y follows from zy the same way.
* ``dir`` = greater: the corner with the least z. Its x is 8bx when zx is zero
  or more, else 8bx+8, and likewise for y.

That value is clamped to the triangle's range, from ``zmin`` to ``zmax`` (both
taken as integers with zero fraction), and rounded away from the viewer to an
integer: up for less, down for greater. The result is the triangle's *block
depth*, a 16-bit value.

Block state and update rules
----------------------------

Each block holds a 16-bit depth and two state bits, ``cleared`` and ``dir``.
The builder also keeps the clear depth and clear direction of the last clear
command. A block is in one of three states.

=============  ==================================  ==============================
State          Bits                                Reads out as
=============  ==================================  ==============================
cleared        ``cleared`` = 1                     the clear depth
valid          ``cleared`` = 0, ``dir`` = clear    its stored depth
disabled       ``cleared`` = 0, ``dir`` /= clear   the never-reject value
=============  ==================================  ==============================

The never-reject value is 0xFFFF when the clear direction is less and 0x0000
when it is greater. A clear puts every block into the cleared state. Each
triangle then acts on every block of its bounding box as follows.

===============================  =========================  ===============================================
Triangle                         Block is cleared or valid  Block is disabled
===============================  =========================  ===============================================
same direction as the clear,     depth becomes the nearer   no change
fully covers                     of (old depth, block
                                 depth), state valid. The
                                 old depth of a cleared
                                 block is the clear depth.
same direction, touches only     no change                  no change
other direction, touches         disabled, depth set to     no change
                                 the never-reject value
does not touch                   no change                  no change
===============================  =========================  ===============================================

"Nearer" means the smaller value for a clear direction of less and the greater
value for greater. A disabled block stays disabled until the next clear. A
block that once saw triangles of both directions can no longer be used for
rejection, because the render pass may draw those triangles in an order that
makes a later, farther triangle visible.

The effect of a sequence of triangles on a block is fixed by their order of
acceptance on the primitive port.

Readout
-------

A readout command streams the blocks of the configured target in raster order,
eight blocks a beat. Beat k of block row r holds blocks (8k, r) to (8k+7, r):
block 8k+i is in ``rdo_data[16i+15:16i]``. Rows run from 0 to ``HEIGHT``-1 and
beats from 0 to ``WIDTH``-1 within each row, so a readout has ``WIDTH`` x
``HEIGHT`` beats. ``rdo_last`` is high on the final beat only. ``rdo_valid``
may fall between beats. Each block reads as given in the table of states. A
readout reflects every primitive accepted before the command was copied by the
core, and no later one.

Registers
---------

The registers are 32 bits wide at word addresses. APB accesses take no wait
states: ``apb_pready`` is high in every access phase once the APB reset has
been released through its synchronizer, and low from the assertion of
``apb_rst_n`` until then. A read of an unmapped address returns zero, and a write
to it or to a read-only register is ignored. Neither gives an error.

=======  ===============  ======  =============  ==================================================
Offset   Name             Access  Reset          Contents
=======  ===============  ======  =============  ==================================================
0x000    ``ID``           RO      0x48495A05     identification (section Revisions)
0x004    ``COMMAND``      WO      0              bits 2:0, command code. Reads as 0, and bits 31:3
                                                 are ignored
0x008    ``STATUS``       RO/W1C  see below      status bits
0x00C    ``TARGET``       RW      0x0080_0020    bits 5:0 ``WIDTH`` in beats (1 to 32), bits 23:16
                                                 ``HEIGHT`` in block rows (1 to 128)
0x010    ``CLEAR``        RW      0x0000_FFFF    bits 15:0 clear depth, bit 16 clear direction
0x020    ``PRIMS``        RO      0              primitives accepted
0x024    ``QUADS``        RO      0              quads walked
0x028    ``HITS``         RO      0              block updates that hit a resident word
0x02C    ``MISSES``       RO      0              block updates that missed
0x030    ``LAT_LAST``     RO      0              first-update latency of the last primitive, cycles
0x034    ``LAT_MAX``      RO      0              greatest first-update latency of the window that
                                                 the ``SNAPSHOT`` closed
=======  ===============  ======  =============  ==================================================

Bits outside a register's fields are ignored on a write and read as 0, and
the size check of ``TARGET`` reads bits 5:0 and 23:16 alone.

``STATUS`` bits:

===  ==================  ======  ==========================================================
Bit  Name                Access  Meaning
===  ==================  ======  ==========================================================
0    ``pending``         RO      a command was written and the core has not yet finished
                                 the handshake for it
1    ``core_reset``      RO      the core is in reset or has not yet come out of it
2    ``valid``           RO      the HiZ contents are valid (a clear has run since the
                                 last core reset)
3    ``busy``            RO      the core is running an acknowledged command
4    ``dropped``         W1C     a command was dropped by a core reset before the core
                                 acknowledged it
5    ``refused``         W1C     a readout was refused because the contents were invalid
===  ==================  ======  ==========================================================

``valid`` and ``busy`` read 0 while ``core_reset`` is 1.

The registers at 0x020 to 0x034 read holding copies that the ``SNAPSHOT``
command loads, all on one core edge (section Snapshots). ``PRIMS``,
``QUADS``, ``HITS`` and ``MISSES`` count from the last core reset and wrap at
2^32. ``HITS`` and ``MISSES`` count only block updates that change or may
change a block (a full cover or a disabling touch). The first-update latency
of a primitive is the number of core cycles from the edge that accepts it on
the primitive port to the edge on which the last of the four slices lands the
block updates of its first quad. A primitive that meets no contention has a
latency of at most 12, and the design gives 10.

Commands
--------

Write the command code to ``COMMAND``.

====  ============  ===============================================================
Code  Command       Action
====  ============  ===============================================================
1     ``CLEAR``     every block becomes cleared, with the depth and direction in
                    ``CLEAR`` at the time of the write
2     ``FLUSH``     every resident word is written back to the memories
3     ``READ``      a readout of the ``TARGET`` size in force at the time of the
                    write
4     ``SNAPSHOT``  copy every counter into its holding register
====  ============  ===============================================================

The write completes with ``apb_pslverr`` and has no effect when a command is
pending, when the core is in reset (``core_reset``, one ``apb_clk`` cycle
late as section Resets describes), or when the code is not one of the four.
A write to ``TARGET`` or ``CLEAR`` while a command is pending completes with
``apb_pslverr`` and changes nothing, and so does a write to ``TARGET`` with a
size out of range. Once ``pending`` is low, the command's configuration has
been copied and the command will run, or it was dropped by a core reset and
``dropped`` is set, or it was dropped by an APB reset, which leaves
``dropped`` clear. After an APB reset, ``pending`` reads 1 until the APB side
has seen the core's acknowledge low, which is two ``apb_clk`` cycles after
the release at the earliest. Until ``clk`` has run since power-up,
``pending`` may read 1, and ``TARGET`` and ``CLEAR`` writes are then refused.

The command handshake needs ``clk`` to run while a command is pending, and an
``apb_clk`` period longer than three ``clk`` periods. ``apb_clk`` may be
slower than 5 ns. The APB port budgets are given for 5 ns.

A ``READ`` while ``valid`` is low does not stream anything. It sets
``refused`` and ends.

Each command acts at one point in the stream of primitives. It sees the effect
of every primitive accepted before the core copied it and of none accepted
after. For a ``CLEAR``, a ``FLUSH`` and a ``READ`` that is not refused, the
builder holds ``prim_ready`` low from the copy until the command is in the
builder's in-order channel, and for the ``READ`` until the last word of the
readout has been requested from the memories. A ``SNAPSHOT`` and a refused
``READ`` do not hold ``prim_ready``. A ``SNAPSHOT`` copies the counters on
the core edge after the copy, without waiting for earlier primitives.

Snapshots
---------

A ``SNAPSHOT`` loads all six holding copies on one core edge, the one after
the core's copy of the command. ``LAT_MAX`` gives the greatest first-update
latency of a window that each such edge closes and a new one opens, so it
covers the time from the previous ``SNAPSHOT``'s edge, or from the last core
reset if that came later, to the edge that loaded it. Edges are rising edges
of ``clk``, and the copy edge is the one at the end of the core's copy cycle.

* A latency is taken in three edges after the edge on which its primitive's
  first quad landed in the last slice. One taken in on the copy edge or
  earlier counts in the window that the ``SNAPSHOT`` reads. One taken in on
  the edge after the copy, or later, is in the next window. Every latency
  counts in exactly one window.
* ``PRIMS``, ``QUADS``, ``HITS``, ``MISSES``, ``LAT_LAST`` and ``LAT_MAX`` are
  all copied on the edge after the copy. ``PRIMS`` counts the primitives
  accepted up to the edge before the copy edge.
* A ``SNAPSHOT`` that follows another with no latency taken in between reads
  0 in ``LAT_MAX``. ``LAT_LAST`` and the counts are not restarted.
* A core reset restarts the window and leaves the holding copies as the last
  ``SNAPSHOT`` left them.

The copy is not seen at the ports. For a ``COMMAND`` write to an idle core,
count the ``clk`` edges after the ``apb_clk`` edge that completes the write,
the first of them being edge 1. The copy edge is edge 5, or edge 6 when the
request reaches the core's synchronizer within its setup time. A primitive
whose first quad lands in the last slice on edge 2 or earlier counts in the
window that this ``SNAPSHOT`` reads. One that lands on edge 4 or later counts
in the next window, and one that lands on edge 3 can count in either. The
counts are in ``clk`` edges, so they hold at 0.833 ns as well.

A ``SNAPSHOT`` that an APB reset drops before the core's copy has no effect.
Once the core has copied it, the window restarts on the next edge whatever
the request does. If the APB reset comes before the APB side has seen the
acknowledge, the old window's greatest latency is lost, together with a
latency taken in on the copy edge, because the APB reset returns the holding
copies to 0 and they are not loaded. The next ``SNAPSHOT`` gives the greatest
latency since the restart. Whether the core copied a ``SNAPSHOT`` that an APB
reset dropped cannot be read from ``STATUS``.

The core decides the restart once, from its own copy of the command code, so
every bit of the window and every holding copy take the same decision on the
same edge. An APB reset whose clear of the command code reaches the core
within the setup time of the copy edge can leave that copy unresolved. The
decision can then be split only if the copy stays unresolved for about the
setup slack of its path to the ``LAT_MAX`` register, which the specification
gives (section Command handshake). No simulation here places a clear, or a
request, within the setup time of a ``clk`` edge, because every simulator
here is zero-delay.

Requests that meet
------------------

===================================================  ===========================================================
Case                                                 Outcome
===================================================  ===========================================================
Two triangles update one block                       applied in order of acceptance, per the update rules
Back-to-back updates to one memory word or one       applied in order; throughput stays one quad a cycle while
block                                                the words are resident
Updates to words that share one state word or one    applied in order; the order of memory accesses is free and
bank                                                 not visible
A command and primitives                             the command acts between the primitives accepted before and
                                                     after its copy
A command write while one is pending                 ``apb_pslverr``, first command unaffected
A configuration write while a command is pending     ``apb_pslverr``, the pending command keeps the configuration
                                                     of its write
Readout backpressure (``rdo_ready`` low)             the beat is held, and primitives wait once the readout's
                                                     requests have stopped
===================================================  ===========================================================

Resets
------

``rst_n`` and ``apb_rst_n`` may be asserted at any time, each alone or both,
and each is taken in asynchronously and released synchronously in its own
domain. A pulse of any width resets its domain. Allow 4 cycles of the
domain's clock after release before the first access.

Core reset alone (``rst_n`` low):

* empties the primitive queue, the rasterizer, the slices' pipelines and
  resident words, and ends any readout;
* marks the HiZ contents invalid until the next ``CLEAR`` (``valid`` = 0);
* drops a command that the core has not yet acknowledged and sets ``dropped``,
  and ends an acknowledged one. ``dropped`` is also set for a command that the
  core acknowledged after the last ``apb_clk`` edge before ``rst_n`` fell,
  which the reset then ended. No command runs twice;
* holds ``prim_ready`` and ``rdo_valid`` low from the fall of ``rst_n`` until
  every slice has come out of reset, with or without a running ``clk``. Both
  are cleared as ``rst_n`` falls, so no transfer takes place on any ``clk``
  edge in that time. A primitive that you keep offering is taken once
  ``prim_ready`` rises again, and a beat that was waiting on ``rdo_valid`` is
  lost with its readout;
* zeroes ``PRIMS``, ``QUADS``, ``HITS``, ``MISSES`` and the latencies that
  ``LAT_LAST`` and ``LAT_MAX`` copy, and leaves their holding copies as the
  last ``SNAPSHOT`` left them;
* leaves the APB side working: every APB access completes, with or without a
  running ``clk``, and a command write is refused with ``apb_pslverr`` while
  ``core_reset`` is high, one ``apb_clk`` cycle late as described below.

``core_reset`` rises as soon as ``rst_n`` falls, without a ``clk`` edge. It
falls only once every slice has come out of reset, and that takes ``clk``
edges after ``rst_n`` has risen. With ``clk`` stopped it therefore stays high
after ``rst_n`` rises, also when ``rst_n`` rose before the first ``clk`` edge
after power-up, and falls a few cycles after ``clk`` starts, once the core
has been emptied. A command written in that time is refused, so it never
runs and leaves ``dropped`` clear. Read ``STATUS`` until ``core_reset`` is
low before you write a command.

The refusal of command writes, ``pending`` and ``dropped`` read a copy of
``core_reset`` that is registered on ``apb_clk``, so they follow
``core_reset`` one ``apb_clk`` cycle late. A ``COMMAND`` write that completes
on the first ``apb_clk`` edge after ``rst_n`` falls can therefore be taken
without ``apb_pslverr``. Such a command never runs, at any ``apb_clk``
period and for a core reset of any width: the request to the core is cleared
as ``rst_n`` falls and is held clear until the second ``apb_clk`` edge after
``rst_n`` rises, and on the next ``apb_clk`` edge after the write the core
reset drops the command, so ``pending`` falls with ``dropped`` set. A
``COMMAND`` write that completes on the first ``apb_clk`` edge after
``core_reset`` has fallen is still refused, so a write that follows a read of
``core_reset`` as 0 is never refused for the reset.

APB reset alone (``apb_rst_n`` low):

* returns ``TARGET``, ``CLEAR``, the counters' holding copies and ``STATUS``'s
  W1C bits to their reset values;
* drops a command that the core has not yet acknowledged, which then never runs,
  and leaves an acknowledged command running. The core decides which: a
  command that the core acknowledges less than three core cycles after the
  APB reset's first ``apb_clk`` edge still runs, with the configuration of its
  write;
* holds ``apb_pready`` low;
* leaves the HiZ contents, the core's copy of the last clear depth and
  direction, and the core's counts and latencies unchanged.

A cleared block always reads as the depth of the clear that cleared it, even
after a later write to ``CLEAR`` or an APB reset.

In test mode (``scan_mode`` high) both reset synchronizers are bypassed.

Revisions
---------

The low byte of ``ID`` (bits 7:0) is the revision. This page describes
revision 0x05, which all three products read: the 1.0 GHz grade, the
1.2 GHz grade and the wide derivative, so no register tells the products
apart. The other revisions were made in earlier releases. Revisions 0x02 and
0x03 behave as the *Seiad-HIZ interface* of release 1.6 (commit 310a0f8)
describes in its sections Revision 0x02 and Revision 0x03, and revision 0x04
as that of release 1.7 (commit 5551341) describes, in which a ``COMMAND``
write taken on the first ``apb_clk`` edge after ``rst_n`` falls can still
run when ``apb_clk`` is slower than about six ``clk`` periods.

================  ========  ======================================  ==========================================
``ID``            Revision  Products                                Made as
================  ========  ======================================  ==========================================
0x48495A01        base      the 1.0 GHz grade, the 1.2 GHz grade,   each product's own layout, in releases up
                            the wide derivative                     to 1.6
0x48495A02        0x02      the 1.0 GHz grade                       a change in metal on the base top, in
                                                                    releases 1.2 to 1.6
0x48495A03        0x03      the 1.0 GHz grade                       a change in metal on revision 0x02's top,
                                                                    in releases 1.5 and 1.6
0x48495A03        0x03      the 1.2 GHz grade, the wide derivative  a change in all layers on each product's
                                                                    base top, in release 1.6
0x48495A04        0x04      the 1.0 GHz grade, the 1.2 GHz grade,   a new layout of each product's top, in
                            the wide derivative                     release 1.7
0x48495A05        0x05      the 1.0 GHz grade, the 1.2 GHz grade,   a new layout of each product's top
                            the wide derivative
================  ========  ======================================  ==========================================
