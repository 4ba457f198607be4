Seiad-HIZ specification
=======================

Seiad-HIZ builds the low-resolution depth buffer (HiZ) that the render pass
of a mobile GPU uses to reject occluded fragments before shading. It sits in
the binning path, is built in ASAP7 and runs at 1.0 GHz, or at 1.2 GHz in
its faster speed grade. A render target of up to 2048x1024 pixels is divided
into 256x128 blocks of 8x8 pixels, or 128x64 quads of 2x2 blocks. Every triangle arrives on the primitive port with its
edge equations, depth plane, depth range, bounding box in quads and compare
direction. For each block that the triangle fully covers, the builder takes
the triangle's farthest depth over the block, rounds it away from the viewer
to 16 bits and lowers the stored farthest depth of the block to it. The render
pass later streams the stored depths out on the readout port.

What is seen at the ports and the APB registers is fixed in *Seiad-HIZ
interface*, and this document does not repeat it. Here you find how the design
meets that interface, and how its sizes and budgets are derived.

Levels and units
----------------

The design has two levels. The top (``hiz``) holds the primitive queue, the
coarse rasterizer, the spine that hands each block to its slice, the readout
sequencer and the APB registers. Four copies of one hardened partition
(``hiz_slice``) each own one block position of every quad. A slice evaluates
the depth plane for its block, merges the update into a resident buffer of
whole memory words, and reads and writes its five SRAM macros.

=========  =====================  ============================================
Level      Unit                   Work
=========  =====================  ============================================
hiz        primitive queue        port register and four entries
hiz        coarse rasterizer      setup and walk, one quad a cycle
hiz        spine                  two register stages to the slices, credits
hiz        readout sequencer      flush and reads, readout buffer
hiz        APB registers          control, status, commands, counters
hiz_slice  plane evaluator        block depth in three stages
hiz_slice  resident buffer        ``RESIDENT_WORDS`` words, tag compare, merge
hiz_slice  bank controller        five macros, write-back buffer
hiz_slice  slice port             input register, FIFO, credits, returns
=========  =====================  ============================================

Slice partition ports
~~~~~~~~~~~~~~~~~~~~~

``hiz_slice`` is hardened once and placed four times. Slice s owns block
(bx, by) when s = 2 by[0] + bx[0], at quad (qx, qy) = (bx >> 1, by >> 1). Every
input is captured by a register beside its pin and every output comes from a
register. The parameter ``RESIDENT_WORDS`` (13, range 8 to 14) sets the
resident buffer's size.

=======================  =====  =====  ==========================================================
Port                     Dir    Width  Use
=======================  =====  =====  ==========================================================
``clk``                  in     1      core clock
``rst_n``                in     1      core reset, active low, synchronous to ``clk``
``slice_index``          in     2      the slice's position s, tied at the top
``desc_valid``           in     1      a descriptor is offered, and it is always taken
``desc_op``              in     2      0 update, 1 clear, 2 flush, 3 read
``desc_qx``              in     7      quad column (update), word column in bits 6:3 (read)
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
``desc_return``          in     1      read only, set when this slice returns the word because
                                       its block row is the one being read out, otherwise the
                                       read is skipped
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
~~~~~~~~

SRAMs, clock gates and synchronizers are instantiated only through these
wrappers.

=======================  ==========================================================
Module                   Wraps
=======================  ==========================================================
``hiz_sram_256x128``     ``fakeram_256x128``, one depth bank
``hiz_sram_256x64``      ``fakeram_256x64``, the state memory
``hiz_clock_gate``       ``ICGx1_ASAP7_75t_R``, enable on ``ENA``, ``scan_en`` on ``SE``
``hiz_sync2``            two-flop synchronizer for one level signal
``hiz_reset_sync``       reset synchronizer with asynchronous assertion, bypassed by
                         ``scan_mode``
``hiz_revision``         ``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R`` for each
                         bit of the revision, which ``VALUE`` joins to one of them
=======================  ==========================================================

Block ownership and memory map
------------------------------

Block (bx, by) belongs to slice s = 2 by[0] + bx[0], at quad (qx, qy) =
(bx >> 1, by >> 1), so each slice holds 128x64 = 8192 blocks. A slice stores
them in four depth macros and one state macro.

===========  ===================================  ============================================
Item         Slice address bits                   Contents
===========  ===================================  ============================================
Depth word   w = {qy[5:0], qx[6:3]}, 1024 words   eight 16-bit depths, lane qx[2:0]
Depth bank   qx[4:3]                              one ``fakeram_256x128`` per bank
Depth row    {qy[5:0], qx[6:5]}, 256 rows         the macro address
State word   the depth row, 256 words             32 blocks of 2 bits, pair index qx[4:0]
===========  ===================================  ============================================

One state word holds the state of exactly the four depth words that share its
row, one in each bank. The macros have no write mask, so every partial write is
a read-modify-write. The two state bits of a block are ``cleared`` and ``dir``.

The update rules are those of *Seiad-HIZ interface*, section Block state and
update rules. In storage they work as follows. A clear writes every state word
to ``cleared`` = 1 and ``dir`` = the clear direction, and leaves the depth
macros alone. A cleared block reads as the slice's clear depth. A full cover
whose direction equals the clear direction lowers the depth, starting from the
clear depth if the block is cleared, and sets ``cleared`` = 0. A triangle of
the other direction that touches the block disables it. Disabling writes the
never-reject value of the clear direction (0xFFFF for less, 0x0000 for
greater), sets ``cleared`` = 0 and sets ``dir`` to the triangle's direction.

A disabled block stays disabled until the next clear, and later updates of
either direction leave it alone. The block's ``dir`` differing from the
slice's clear direction marks it as disabled, so no storage is added for the
rule. An earlier form of the plan let a later full cover of the clear
direction lower a disabled block again, and that fails. Take nearer-is-smaller
and full covers C (less, 0.3), B (greater, 0.5) and D (less, 0.4) of one block.
The block would end at 0.4. The render pass replays all three, rejects B on
the stored 0.4, and D then fails its depth test against C, so C stays visible
where D should be.

Pipeline
--------

The top accepts one primitive a cycle into its port register. The rasterizer
walks the primitive's bounding box one quad a cycle, row by row from quad
(qx0, qy0). It runs the setup of the next primitive during the current walk,
so quads of back-to-back primitives follow without a gap. The walk may skip
quads that no block of the triangle touches, except the first quad of each
primitive, which is always presented.

For each walked quad the spine sends every slice a descriptor with the opcode,
the quad coordinates, that slice's full and touched flags, and the broadcast
plane, range and direction. Clear, flush and read commands travel in the same
in-order channel as updates, which orders their arrival. No ready signal
crosses the spine combinationally.

========  =================================  ==================================================
Cycle     Unit                               Work
========  =================================  ==================================================
0         queue                              accepted into the port register
1         queue                              written, or bypassed when empty
2         rasterizer setup                   edge values at the first quad's corners, steps
3         rasterizer walk                    27 edge values (3 edges at 3x3 block corners),
                                             full and touched flags per block
4, 5      spine                              two register stages, the second beside each
                                             slice pair
6         slice port                         input register
7         resident buffer, plane evaluator   tag compare and allocation, multiply
8         bank controller, plane evaluator   fill read at the macro, add
9         bank controller, plane evaluator   fill data registered beside the macro, clamp to
                                             the depth range, round
10        resident buffer                    merge, the update has landed
========  =================================  ==================================================

While updates hit resident words, the design takes one quad, which is four
block updates, every cycle. The sustained workload of the top testbench prints
``FIGURE hit_quads_per_cycle``, which must be at least 0.98.

First-update bound
~~~~~~~~~~~~~~~~~~

A primitive that meets no contention must land its first block update within
12 cycles of acceptance, because the upstream binning pipeline sizes its skid
buffer to that bound. The design gives 10, as the table shows. The bound uses
these definitions.

* A *block update* is the descriptor that the spine hands one slice for one
  block of a walked quad.
* A block update has *landed* when the slice has applied it to its resident
  buffer in cycle 10. An update that is not effective lands when it leaves
  cycle 10 without a change.
* The *first block update* of a primitive is that of the first quad of its
  bounding box. The latency counts to the edge on which the last of the four
  slices lands its update of that quad.
* *Contention* is any of these: a non-empty queue, a rasterizer still walking
  an earlier primitive, missing credits, a clear, flush or read still running
  ahead in the channel, a bank or write-back buffer busy with another access,
  or a slice stalled because its write-back buffer is full and every victim
  that it may take is dirty.

A dirty victim alone is no contention, because the fill goes first. The
latency of each primitive is recorded in ``LAT_LAST`` and ``LAT_MAX`` as the
interface describes.

Resident buffer
---------------

The resident buffer holds ``RESIDENT_WORDS`` entries (13, range 8 to 14) and is
fully associative. Only effective updates look it up. Other updates pass
through cycles 7 to 10 and land without touching it.

=================  =====  ================================================
Entry field        Bits   Contents
=================  =====  ================================================
``tag``            10     depth word address w
``valid``          1      the entry holds a word
``dirty``          1      the entry differs from the macros
``fill_pending``   none   kept as the in-flight mask: the fill always lands with
                          the update that allocated the entry
depth              128    eight 16-bit depths
state              16     ``cleared`` and ``dir`` of each of the 8 blocks
=================  =====  ================================================

Tag compare and allocation form one loop in cycle 7. An effective update
compares its word with every valid tag. On a hit it takes that entry. On a
miss it takes a victim, writes its word into the victim's tag and sets
``fill_pending``, all in the same cycle. The next update therefore sees the
tag that this one allocated, and no two valid entries ever hold one word.

The merge is a second one-cycle loop in cycle 10. Every lane of every entry
compares its stored depth (or the clear depth, for a cleared block) with the
incoming block depth, which is 104 comparators at 13 entries. The result is
qualified by the hit entry and lane, and the entry's write select is set in
the same cycle. Back-to-back updates to one block therefore need no
forwarding. An update that caused a fill merges into the filled word as it is
written into the entry. The entry becomes dirty only when the merge changes a
lane, so a merge that leaves every lane as it was leaves the entry clean. A
merge into a cleared block always changes its lane.

A miss takes its victim among the entries whose fill is not pending and which
no update in cycles 8 to 10 targets. The least recently used clean entry goes
first, then the least recently used dirty entry. Invalid entries need no rule
of their own, because after a reset or a clear they are older than every entry
allocated since. At
most three earlier updates are in cycles 8 to 10, so at least five of eight
entries are always eligible.

The fill goes first. The fill read of the new word and its state word is
issued in cycle 8 ahead of any write-back. A dirty victim's word and its 16
state bits move in cycle 7 to the write-back buffer, which holds two words and
drains oldest first. When the buffer is full and the victim is dirty, the
update waits in cycle 7.

Bank controller
---------------

The bank controller owns the four depth macros and the state macro. Accesses
of cycle 8 (fill reads, readout reads and clear writes) have the macros first.
A write-back takes the cycles that they leave free on its bank and on the
state macro.

A write-back writes its depth word in the first cycle that leaves its bank
free. It reads the state word of its row in the first cycle that leaves the
state macro free, registers it, and writes it back with the entry's 16 state
bits merged in, at the earliest three cycles after the read. Only a fill from
the macros to the same bank holds back the depth write, and every such fill
also holds the state macro, so the depth write never comes after the state
read. The slot retires in the cycle in which its state write issues. The
assertion ``depth_before_state_write`` checks in every bench run that the
depth write is done or issues in that cycle.

The bank controller serializes every access to one state word, and only one
write-back read-modify-write is open at a time. Two write-backs of words that
share a state word therefore never overwrite each other's bits. A fill of a
word whose write-back is still queued is served from the write-back buffer,
from the newest slot that holds the word, because the macros still hold the
older copy. The buffer is checked when the fill is issued in cycle 7. Two
slots can hold one word, as the next subsection shows.

A clear waits until every update ahead of it has landed, the fills and
write-backs ahead of it are done and the reads ahead of it have returned. It
then drops every resident entry without writing it back, because the clear
supersedes the data. It writes the 256 state words with ``cleared`` = 1 and
``dir`` = the clear direction, one a cycle, and leaves the depth macros alone.
The slice keeps the clear depth and direction of this clear, and both the
merge and the readout use that copy, so a later APB write or an APB reset
cannot change what a cleared block reads as. The slice raises ``cmd_done`` when
the last state word is written. Descriptors behind a clear wait until it is
done.

A flush waits for every update ahead of it, moves every dirty entry to the
write-back buffer in turn and raises ``cmd_done`` once no entry is dirty and
the buffer is empty. The entries stay valid and clean.

A read waits until every update ahead of it has landed and the write-backs
ahead of it are done. With ``desc_return`` set, the slice reads the depth word
and its state word in cycle 8, registers them in cycle 9, replaces each lane
whose ``cleared`` bit is set by the clear depth and returns the word on
``ret_data`` in cycle 10. A disabled block returns its stored never-reject
value. With ``desc_return`` low, the read is skipped.

Two copies of one word
~~~~~~~~~~~~~~~~~~~~~~

A flush can put a word into the write-back buffer while an older copy of the
same word is still queued there. The word must first leave as a dirty victim
behind another queued write-back, be refilled from its slot into an entry
that an unchanged update left clean, change again, and then be pushed by a
flush that reaches cycle 7 within four cycles of that update. Both slots then
hold the word for at least one cycle. Slots retire oldest first, so the newer
copy is written last and the macros end with the newest data. The flush holds
every descriptor behind it until the buffer is empty, so no fill can see the
two copies.

This sequence at the slice port reaches the case, with every update a full
cover in the clear direction:

#. After a clear, update two words D1 and D2 and flush, so that the macros
   hold both as valid blocks.
#. Update eleven other words, then V, then W, each on a cleared block, and
   hit the eleven words again. Every entry is now dirty, and V and W are the
   least recently used.
#. Update D1 and D2 on consecutive cycles with a depth farther than the
   stored one. Neither update changes a lane. V and then W move to the
   write-back buffer.
#. After two idle cycles, update another lane of W. The fill is served from W's
   slot, takes D1's clean entry, and makes it dirty.
#. Send a flush right behind that update.

The testbench's resident run (``+test=resident``) sends this sequence through
the top's ports and starts the updates of step 3 at 9 to 16 core cycles after
the APB edge that begins the ``FLUSH`` write. Offsets 11 to 14 reach the case,
each for 4 slice cycles summed over the four slices, and the readout that
follows checks that the macros end with the newest data. The same run also
serves a fill from a slot in the cycle in which that slot retires, with the
other slot still full. Of 2 to 4 idle cycles before that fill, 3 reach it, for
4 slice cycles. The bench itself sees only the ports. The counts come from a
watcher (``hiz_slot_watch``) bound into every bank controller, which the
project check ``make check-write-back`` compiles in; that check fails if
either case is never reached (seed 1).

A fill never sees two copies of its word while ``RESIDENT_WORDS`` is 11 or
more, as in this design (13). A second copy that a fill can still see must
come from a miss, and that miss takes W only when every other entry outside
cycles 8 to 10 is dirty and was used after W's refill. When W first left as a
dirty victim, at least ``RESIDENT_WORDS`` - 4 other entries were dirty, and
none of them can be cleaned before the second eviction, because a dirty victim
needs the slot that the second copy needs. Each of them therefore needs a hit
after the refill. A hit issues no fill, so the state macro is free in that
cycle. A queued write-back retires at the first free cycle of the state macro
that comes at least three cycles after the one that read its state word. The
first copy has at most one slot ahead of it, so at most seven free cycles come
between its eviction and its retirement, and the refill from its slot is one
of them. That leaves six hits, fewer than the nine that 13 entries need.

The bank controller therefore makes no choice between two matching slots, and
the assertion ``one_copy_at_fill`` holds that no fill finds its word in both.
Every bench run checks it. With 8 to 10 entries the count above does not
exclude the case, and such a size needs a rule that serves the fill from the
newer copy.

Readout sequencer
-----------------

A readout streams the configured target, ``WIDTH`` beats by ``HEIGHT`` block
rows. The sequencer first sends one ``FLUSH`` to all four slices, so that the
macros hold every block. It then works through the quad rows qy from 0 while
2qy < ``HEIGHT``. For each quad row it sends a ``READ`` for every word column
c with 2c < ``WIDTH``, first for block row 2qy with ``desc_return`` set on
slices 0 and 1, and then, if 2qy+1 < ``HEIGHT``, for block row 2qy+1 with
``desc_return`` set on slices 2 and 3. Every ``READ`` goes to all four slices,
and the two slices without ``desc_return`` skip it.

The two words returned for one ``READ`` are interleaved into two beats. Beat 2c
of block row r holds blocks 16c to 16c+7, and beat 2c+1 holds blocks 16c+8 to
16c+15. Depth i of beat 2c (``rdo_data[16i+15:16i]``) is lane i >> 1 of the
word from slice 2 r[0] + i[0], and depth i of beat 2c+1 is lane 4 + (i >> 1)
of the same word. When ``WIDTH`` is odd, the second beat of the last word
column is dropped. A readout thus sends ``HEIGHT`` x ceil(``WIDTH``/2)
``READ`` descriptors.

The sequencer pairs the n-th return of each of the two slices, and sends a
``READ`` only when the readout buffer at the north end has room for its two
words. The buffer drives ``rdo_valid``, ``rdo_data`` and ``rdo_last``. When
``rdo_ready`` stays low the buffer fills, the reads stop, and primitives wait
behind them.

Commands and primitives
-----------------------

A command acts at one point in the stream of primitives. It sees every
primitive accepted on or before the clock edge on which the core copies it,
and none accepted after. For a ``CLEAR``, a ``FLUSH`` and a ``READ`` that
finds the valid flag set, the core holds ``prim_ready`` low from the copy
until the command is in the in-order channel, and for the ``READ`` until its
last ``READ`` descriptor is in the channel. Primitives still queued or
walking at the copy go into the channel ahead of the command.

The hold is decided from the core's own registers. One edge before the copy
the core copies the command code alone into ``code_ahead``, and in the copy
cycle it decodes the hold from ``code_ahead`` and the valid flag. The hold
register and the register behind ``prim_ready``, whose output also enables
the port register's clock gate, take that decision on the copy edge, so
``prim_ready`` is low from the copy edge on and a primitive accepted on that
edge is ahead of the command.

No update enters the channel between a readout's ``FLUSH`` and its last
``READ``. The readout reads the macros, so an update behind the ``FLUSH``
could evict a dirty word into them before the word is read, and the readout
would show a primitive accepted after the command.

A ``SNAPSHOT`` copies the counters on the edge after the copy (section
Command handshake), does not enter the channel and does not hold
``prim_ready``. A ``READ`` is refused when the core's valid flag is low at
the copy. The core sets that flag when a ``CLEAR`` has finished in every
slice, and clears it on a core reset. The core takes a new request only once
the previous command has finished, so a ``READ`` written behind a ``CLEAR``
always finds the flag set. A refused ``READ`` sends nothing into the channel
and does not hold ``prim_ready``.

Clocks, resets and test
-----------------------

``clk`` (1.000 ns) and ``apb_clk`` (5.000 ns) are asynchronous. Every crossing
between them uses one of the schemes below.

=============================  ===========  ===========  ==========================================
Signal                         From         To           Scheme
=============================  ===========  ===========  ==========================================
command request                ``apb_clk``  ``clk``      ``hiz_sync2``
command code                   ``apb_clk``  ``clk``      held while the request is high, copied
                                                         one edge ahead of the copy
                                                         (``code_ahead``) and at the copy
                                                         (``code``, ``command_refused``)
TARGET, CLEAR                  ``apb_clk``  ``clk``      held while the request is high, copied
                                                         at the copy (``readout_width``,
                                                         ``readout_height``, ``command_depth``,
                                                         ``command_dir``)
command acknowledge            ``clk``      ``apb_clk``  ``hiz_sync2``
counter snapshot, refusal      ``clk``      ``apb_clk``  held while the acknowledge is high, loaded
                                                         under it
valid, busy, core alive        ``clk``      ``apb_clk``  ``hiz_sync2`` each, independent levels
``rst_n``                      async        ``apb_clk``  ``hiz_reset_sync``, then one register
                                                         (``core_reset``) and the clear of the
                                                         request's flop
``rst_n``, ``apb_rst_n``       async        own domain   ``hiz_reset_sync``
=============================  ===========  ===========  ==========================================

The command code may reach only ``code_ahead``, ``code`` and
``command_refused``, and the configuration only ``readout_width``,
``readout_height``, ``command_depth`` and ``command_dir``. An APB reset can
change them while the core's request synchronizer still reads high, so no
other register may decide from them, and the crossing entries of the top's
sign-off configurations name these registers as their only destinations.

Command handshake
~~~~~~~~~~~~~~~~~

A command crosses from the APB domain to the core by a four-phase level
request and acknowledge. The APB side raises the request when it accepts a
command write and sees the acknowledge low, and holds the command code and the
configuration still while the request is high. A configuration write while a
command is pending completes with ``apb_pslverr``.

Once the previous command has finished, the core copies the command and its
configuration into its command register two cycles after it sees the
synchronized request, and one edge before that it copies the code alone into
``code_ahead``, from which the hold of ``prim_ready`` is decided (section
Commands and primitives). It then watches the request for a check window of
four cycles, which is longer than the synchronizer's worst latency of three.
If the request falls within the window, the core discards the copy and
releases ``prim_ready``. Otherwise it acknowledges and runs the command. The
window is needed because an APB reset that lands at either copy can catch
the code or the configuration registers as they reset, and such a reset
always lowers the request early enough for the core to see it. An APB reset
that changes the code between the two copies is therefore seen in the
window, and the command and the hold are discarded before any acknowledge.
An assertion holds that ``code`` and ``code_ahead`` agree at every
acknowledge. After its own reset the core takes no request until it has seen
the request low, and a core reset clears the request on the APB side as
``rst_n`` falls (section Resets), so the core is never shown a request that
the reset dropped.

The APB side drops the request when it sees the acknowledge, the core drops
the acknowledge when it sees the request low, and ``pending`` clears when the
APB side sees the acknowledge low. The core's request synchronizer and the APB side's
acknowledge synchronizer both reset to 1, so neither side takes a reset value
for a completed phase of the handshake. The handshake needs ``clk`` to run
while a command is pending, and an ``apb_clk`` period longer than three
``clk`` periods.

The counters are copied into a snapshot register on the edge after a
``SNAPSHOT`` copy, the first edge of the check window. The core decodes that
strobe from its own copy of the code (``handshake == CHECK && wait_count == 0
&& code == CMD_SNAPSHOT``), and the same strobe restarts the window of
``LAT_MAX``: on that edge ``latency_max`` takes the latency taken in on it,
or 0. Every bit of the window and the snapshot clock gate thus take one
decision on one edge, from logic whose inputs are all registers of the
core's domain. The window that this gives at the ports is described in
*Seiad-HIZ interface*, section Snapshots. The snapshot register holds still
until the edge after the next ``SNAPSHOT`` copy. The APB side loads its
holding copies from it when the acknowledge arrives. The refusal of a
``READ`` is returned the same way. The snapshot register has no reset, so a
core reset cannot change it while the APB side loads it.

An APB reset whose clear of the command code reaches the copy edge within
the setup time can leave ``code`` unresolved. The restart can then be split
only if ``code`` stays unresolved for about the setup slack at SS of its path
to ``latency_max`` in the top's sign-off run. In the recorded sign-off runs
of revision 0x05 (commit 76ea191) that slack is +541.7 ps in the 1.0 GHz
grade, +370.9 ps in the 1.2 GHz grade and +539.2 ps in the wide derivative,
read again from each run's parasitics and constraints with a timing query
that is not one of the project's checks.

Resets
~~~~~~

Each domain has its own reset, taken in through ``hiz_reset_sync``, whose
flops assert asynchronously. Every other flop with a reset resets
synchronously, because no ASAP7 scan flop has an asynchronous reset, so a
reset takes effect only while its clock runs. Three flops of the core are the
exception: the core-alive level of the spine, described below, and the
registers that drive ``prim_ready`` and ``rdo_valid``. The core's synchronized
reset clears them asynchronously, and they stay off the scan chains. So does
one flop of the APB side, the request to the core (described below), which
the APB domain's view of ``rst_n`` clears. What each reset alone does at the
ports is given in *Seiad-HIZ interface*, section Resets.

A core reset empties the queue, the pipeline and the resident buffers. The
resident entries are lost without write-back, so the core clears its valid
flag and the contents stay invalid until the next clear. ``prim_ready`` and
``rdo_valid`` fall with ``rst_n``, even while ``clk`` is stopped, so no
transfer is accepted or offered while the logic behind either port is in
reset. They stay low until the spine sets the core-alive level.

The top's synchronized reset lasts at least two ``clk`` edges. It reaches
each slice through three registers, ``reset_stage_n`` in the spine,
``slice_rst_n`` in the spine stage beside the pair and the slice's own reset
register. For two edges after the top's reset the pair's status registers
therefore still sample each slice's ``ready``, ``credit``, ``landed_first``,
``hit``, ``miss`` and ``cmd_done`` from before the reset, however short the
reset was. A two-bit settle count (``settle_count``), which the top's reset
clears, counts the first three edges after it. Only from then on does the
spine take a slice's ``ready`` seen low as that of the reset (``armed``), and
it sets the core-alive level (``slices_up``) once every slice's ``ready`` has
been seen low in this way and is high again. Until then the credits stay at
``SLICE_FIFO_DEPTH`` and no slice event is passed on. A core reset of any
width therefore empties the block, and so does one that ends while ``clk``
is stopped or before the first ``clk`` edge after power-up, once ``clk``
runs.

The APB side must answer while the core is in reset, even with ``clk``
stopped. It therefore brings ``rst_n`` into its own domain through a second
reset synchronizer and combines it with a synchronized core-alive level, which
the core sets once every slice is ready and clears in its reset.
``STATUS.core_reset`` shows this view at once, and ``STATUS.valid`` and
``STATUS.busy`` read 0 while it is set. ``rst_n`` sets the view
asynchronously, so the refusal, the APB side's record of the request
(``request_open``, which ``STATUS.pending`` reads) and ``STATUS.dropped``
decide from one copy of it that is registered on ``apb_clk``
(``core_reset``, set by an APB reset). A command write that completes as
``rst_n`` falls is then either taken or refused with ``apb_pslverr``, and
``pending`` always agrees with what the master sees. While the copy is set,
command writes complete with ``apb_pslverr``, and an open request is
dropped, with ``STATUS.dropped`` set if its acknowledge had not yet arrived.

The copy is one ``apb_clk`` cycle late, and a core that leaves a short reset
can take a request within that cycle. The flop that drives the request to
the core (``command_request``) therefore takes the same next state as
``request_open`` and is also cleared asynchronously by the synchronizer's
output. It reads 0 from the fall of ``rst_n`` until the synchronizer
releases, on the second ``apb_clk`` edge after ``rst_n`` rises. The copy is
set on the first edge after the fall, so by then every request that was
open at the fall, or taken on that first edge, has been dropped, and the
core never sees it. The clear is released synchronously to ``apb_clk``, as
the core's asynchronous clears are to ``clk``, and sign-off's timing checks
its recovery and removal. A timing query on the recorded sign-off runs of
revision 0x05, with those checks on as sign-off has them, gave its removal
+15.7 ps, +15.9 ps and +16.6 ps at FF in the three products. Apart from that
clear, the synchronizer's output reaches no register but the copy, and not
``apb_pslverr``. An assertion holds that the request to the core is high
only while ``request_open`` is. The core-alive
level covers a reset taken while ``clk`` is stopped. Its flop is cleared
asynchronously by the core's reset and set only after ``clk`` edges have
released the core, so ``STATUS.core_reset`` stays set from the fall of
``rst_n`` until the core runs, and a command written in that time is refused.

An APB reset returns the APB registers to their defaults and lowers the
request. An unacknowledged command is then discarded by the core, and an
acknowledged one runs to its end. The slices' copies of the clear depth and
direction are unaffected.

Test
~~~~

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10.0 ns,
``scan_en`` and ``scan_mode`` are held at 1, and the reset synchronizers are
bypassed. Every flop is on a scan chain except those with an asynchronous
clear, which the kit's scan flops lack: the reset synchronizers' own flops,
the spine's core-alive level, ``prim_ready``, ``rdo_valid`` and the request
to the core. The spare
flops, whose clocks are tied, are on no chain either (section Spare cells). A chain stays
within one clock domain and one level, and the chains of one level are
balanced in length. Slice chains leave through the slice's scan
ports, which the top wires to its own.

=====================  =========  ===========  ==================================
Top scan bits          Level      Domain       Chains
=====================  =========  ===========  ==================================
4s+3 to 4s             hiz_slice  ``clk``      chains 3 to 0 of slice s (s = 0..3)
18 to 16               hiz        ``clk``      the top's core chains
19                     hiz        ``apb_clk``  the APB chain
=====================  =========  ===========  ==================================

Clock gating is used throughout, always through ``hiz_clock_gate``. Its test
enable is ``scan_en``, so every gated register shifts.

Clock trees
-----------

The clock trees are built per level and held to insertion-delay targets. The
slice's clock pin sits at the middle of its spine edge. The top's trunk runs
from the ``clk`` port at the south end of the spine to the die's centre, and
splits there into equal branches to the four slice clock pins, which are then
equally far from the split. From the centre a single tap drives the tree of
every top register and clock gate, so that any two top registers share their
clock path down to that tap, and delay cells in front of it bring the middle
of the top registers' arrivals to the slices' mean. A second tap, with delay
cells of its own, clocks the primitive port's registers ahead of that mean
(section Port registers). The ``apb_clk`` tree serves only the APB registers
at the south end of the spine.

============================================================  ============================================
Budget at SS with extracted parasitics                        Target
============================================================  ============================================
Slice clock pin to slice registers and SRAM clock pins, mean  200 ps, the same in every placement and
                                                              orientation
Skew inside a slice, registers and SRAM clock pins together   40 ps
Top ``clk`` port to each slice clock pin                      220 ps, the four within 10 ps
Top registers                                                 within 20 ps of the slices' mean arrival
Primitive port registers and queue entries, ahead of that     15 to 25 ps, aimed at 20 ps
mean
Slice port registers, ahead of the slice's register mean      10 to 20 ps, aimed at 15 ps
SRAM clock pins, ahead of the slice's register mean           10 to 20 ps, aimed at 15 ps
Spread of slice latency between the four placements           under 25 ps required, 10 ps planned
Skew over all core-clock flops and SRAM clock pins, flat      within 100 ps required, at most 90 ps planned
Port to any core sink                                         at most 600 ps
Setup uncertainty, hold uncertainty                           30 ps, 10 ps
On-chip variation                                             5% early and late, 10% on the SRAMs
============================================================  ============================================

The numbers are derived as follows.

* The slices' mean arrival is 220 + 200 = 420 ps from the port. With the
  latest pin at 230 ps and a sink at most 40 ps after its slice's mean, the
  latest slice sink arrives at 230 + 200 + 40 = 470 ps. The slices' mean is
  then at most 430 ps, and the latest top register at 450 ps. Both leave
  130 ps or more under the 600 ps limit for the late derate and for
  extraction.
* The four slices carry one hardened tree, so the spread between placements
  comes from the pin arrivals and from the slew at the pin. The equal
  branches hold the pins within 10 ps, which is the planned spread, and leave
  15 ps of the required 25 ps for the slew.
* The flat skew is at most the in-slice skew, plus the spread of the four
  slice pins' arrivals, plus the spread of the slice latency between
  placements, plus the top registers' offset from the mean. The slice's port
  registers and SRAM clock pins lie inside its 40 ps. That is 40 + 10 + 10 +
  20 = 80 ps at the planned spreads, and 95 ps with the latency spread at its
  required bound of 25 ps. The plan of at most 90 ps leaves 10 ps under the
  limit for the difference between the levels' own extraction and the flat
  one, and holds only while the latency spread stays near its planned 10 ps.
* The top registers' 20 ps is less than the least clock-to-output of a flop
  at FF (37 ps for the bank registers), so slice inputs that meet hold against a
  zero-delay path after the mean still meet it when a spine register is
  clocked early.

The SRAM clock pins are taken off the register tree before it is built and
hung on their own branch, which stands 10 to 20 ps ahead of the register mean
at SS and is aimed at 15 ps. The band follows from the way hold is met at the
SRAM inputs and from the skew budget.

* Hold at the SRAM inputs is met by delay cells (below), so the lead only
  saves some of them and is never made large enough to meet hold alone. The
  fakeram view asks 50 ps of hold at every corner, which sign-off derates by
  10% to 55 ps because the view is typical-only. With 10 ps of hold
  uncertainty and a bank register's clock-to-output of 37 to 54 ps at FF, no
  lead that the skew budget allows would do so.
* The lead earns hold at FF and costs setup into the SRAMs at SS. Clock
  buffers at FF take about 0.57 times their delay at SS, so what FF does not
  keep of a lead is lost. In the release 1.1 slice flow the register mean
  fell from 197.6 ps at SS to 121.5 ps at FF and the SRAM pins from 176.8 to
  103.0 ps, which left 18.5 ps of a 20.8 ps lead at FF.
* The flat skew budget counts each slice as 40 ps with its SRAM clock pins
  inside. The registers spread to both sides of their mean, so 20 ps, half of
  the 40 ps, is the largest lead that keeps the SRAM pins inside the
  registers' own spread. At 20.8 ps in the release 1.1 slice flow the earliest
  SRAM pin (175.9 ps) already stood level with the earliest register.
* Below 10 ps the delay cells grow. A branch that stood 3 to 6 ps ahead when
  hold was repaired took 772 to 781 hold cells at the SRAM inputs, against
  615 in release 1.0 (run record of hold-cell and power recovery).

The tree builds the branch into this band on placement estimates and stops
when it misses it. The hold stage tunes the branch into the band again before
hold repair, and the ECO once more on extracted wires whenever a channel has
left it. Every step judges all three channels against the same band, so hold
repair sizes the delay cells at the SRAM inputs for a lead near the one that
the layout keeps.

Hold at the 626 SRAM inputs of each slice is met instead by delay cells in the
pin channels. Each depth macro has 138 inputs (8 address, 128 data, write and
chip enable) and the state macro 74, so 4 x 138 + 74 = 626. A balanced input
needs about 55 + 10 - 37 = 28 ps more at FF, which two delay cells give. The
budget is two cells an input, 1252 cells, which is about 3% of the slice's
cell area (an estimate). The bank registers that drive the macros are RVT.

Counted by the path that each hold cell protects, the first routed slice,
with its SRAM branch 4.7 ps ahead of the register mean, had 1,951 hold cells
on the paths into the SRAM inputs. Most stand between the bank registers and
the wrappers' input cells, and 57 at the macro pins. With the lead above and
the kit's hold buffers the count fell to 812 (run record of hold closure).

Port registers
~~~~~~~~~~~~~~

The input ports have no least delay after the mean clock arrival, and the
register that stands for that mean is reached by a clock path of its own. At
FF its early derate and the port register's late one differ by 5% of their
latency each, about 24 ps in all at the top and 12 ps in the slice, so a port
register at the mean needs that much more data delay, plus 10 ps of
uncertainty and about 7 ps of hold time, than an input buffer gives.

In the slice the registers that take a spine input over a short path (hold
slack under 50 ps before the tree, with ideal clocks), and the clock gates
above them, are clocked from a branch of their own. It runs from the clock pin
through a root buffer beside the port registers, a tree of its own and delay
stages in front of the root, and stands 10 to 20 ps ahead of the register
mean at SS, aimed at 15 ps, which is about 9 ps at FF. A lead of 25 ps put
the early end of the slice's tree so far ahead that its skew reached 44 ps,
over the 40 ps budget. Sign-off holds the
registers on port paths within 50 ps of the mean at every corner. The lead
costs setup only on the paths into these registers, mostly the input paths,
whose budget leaves 1000 - 450 - 30 = 520 ps for an input buffer and one wire.

A register that takes a port register's output loses the lead from its hold
slack. One whose hold slack before the tree is under 40 ps moves to the
branch with the port registers, together with its clock gate. The slice's
port queue slots stand above that bound at SS but take the lead at FF, so
their inputs carry hold cells instead.

At the top the registers of the primitive port take ``prim_data`` with no
logic between, and the four queue entries take the port registers' outputs
through one inverter. Their five clock gates hang on an early tap of their
own, which is fed from the centre of the die beside the spine's tap and has
its own delay cells. The tap is tuned so that the mean of these registers
leads the slices' mean by 20 ps at SS, within 15 to 25 ps. The band is for
the mean: the registers themselves spread over about 17 ps around it.

The port budgets count from the register nearest the mean of all the top's
registers, which the early tap itself pulls a few ps ahead of the slices'
mean, so the lead that the input paths see is smaller. The tap's delay cells
and the reference register's path of long wires also do not scale alike
between corners, so the lead at FF is not a fixed share of the one at SS. In
the release 1.1 build the early registers led the slices' mean by 16.6 ps at
SS, and the port budgets' reference register by 12.3 ps at SS and 3.6 ps at
FF. The ``prim_data`` inputs then took about one hold cell each (328 cells on
240 runs) where they had taken two. The triangle registers behind the queue's
multiplexers stay on the spine's tap, because their own short paths into the
walker cannot give up the lead. Their inputs from the early tap pay the lead
and the derate between the two taps instead, and took 150 hold cells in that
build.

The lead is set for the last time on extracted wires in the top's ECO stage,
right before the only hold repair of the top, so every hold cell is sized
against the arrivals that the layout keeps. On global routes the top's
arrivals spread some 10 ps wider than on the extracted wires, and hold cells
sized there were found on paths that met hold without them.

The budget above counts the port registers apart from the other top
registers, whose arrivals stay within 20 ps of the slices' mean. In the flat
skew the port registers take the place of the top registers' 20 ps with their
25 ps and the half of their own spread that lies ahead of their mean, about
8 ps, which gives 40 + 10 + 10 + 33 = 93 ps at the planned spreads. That is
within the 100 ps required but 3 ps over the plan of 90 ps, so the flat skew
check, which reads 38.5 ps at SS in the release 1.1 run, is what holds it.
Sign-off holds the registers on port paths within 50 ps of the mean arrival
at every corner.

Scan chains and lock-up latches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan chains follow the clock tree. Within each domain the chains take the
flops gate by gate. From the north-west corner of the core a chain goes to
the nearest flop, takes every flop behind that flop's clock gate (or the
ungated flops of the root) by going on to the nearest one left, and then goes
to the nearest flop of a gate not yet taken. The order is cut into the
level's chains of nearly equal length, and no chain ends on a synchronizer's
first stage. Neighbours on a chain then share a gate and mostly a leaf of the
tree.

Where a link passes from one gate's flops to another's, a lock-up latch
(``DLLx1``, transparent while its clock is low) is put into it. The latch is
clocked on the leaf of the flop before it, so it holds that flop's bit while
the clock is high and the next flop takes the bit half a cycle later,
whatever the skew between the two gates. A latch adds no shift cycle and no
inversion. Chains never pass from one clock to another, so no latch joins two
clocks. The chain file lists each latch on a line of its own, and sign-off
must list the latches as allowed.


Port budgets
------------

Port budgets count from the mean clock arrival at the registers. Every input
reaches a register through little or no logic and every output comes from a
register, so each budget is spent mostly on one wire and its buffers.

=============  ===========  ============================  =========================
Top ports      Clock        Outside, input and output     Inside
=============  ===========  ============================  =========================
``prim_*``     ``clk``      500 ps                        500 ps
``rdo_*``      ``clk``      450 ps                        550 ps
``apb_p*``     ``apb_clk``  2.0 ns, 40% of 5 ns           3.0 ns
every port     (shift)      4.0 ns, 40% of 10 ns          6.0 ns
=============  ===========  ============================  =========================

The least input and output delays are zero. The APB side answers with zero
wait states. ``apb_pready`` is high in every access phase once the APB reset
has been released, and ``apb_prdata`` and ``apb_pslverr`` are decoded from
the address and the stored registers within the access phase. A path from an
APB input to one of these outputs therefore has the 1.0 ns that the two
outside budgets leave of the 5 ns cycle.

Slice budgets
-------------

The slice is hardened once and placed four times, so the slice and the top
hold one set of budgets at the slice boundary. The slice's constraints and its
sign-off configuration, and the top's flat checks, take their limits from the
table below.

Port budgets count from the mean clock arrival at the slice's registers. The
top keeps 450 ps of each cycle on the spine side, from its launching register
to a slice input and from a slice output to its capturing register, so a slice
port path keeps 1000 - 450 - 30 = 520 ps inside the slice. The top's fastest
path is taken as zero delay after the mean arrival, so every least delay is
zero and the slice meets hold at its inputs by itself. The top meets hold at
its own registers against the slice's timing view. In ``shift`` each side has
40% of the 10 ns period, as at the top's ports. Spine inputs are ``desc_*``,
``rst_n``, ``slice_index`` and ``scan_mode``, and spine outputs are ``credit``,
``ready``, ``landed_first``, ``hit``, ``miss``, ``cmd_done`` and ``ret_*``.
``clk`` is the clock, and ``scan_en`` is held by case analysis in both modes.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 5 fF,
except that the slice's timing views leave ``clk`` undriven. That driver is
weaker than the top's pin buffer, so the slice's latency reads longer in its
own run than in the top.

======================  =====  ==================================  ============================  =======================
Budget                  Mode   Limit                               Measured                      Run
======================  =====  ==================================  ============================  =======================
Spine inputs            func   input delay 0 to 450 ps             setup +320.1 ps at SS,        release 1.0 sign-off;
                                                                   hold +4.4 ps at FF            release 1.1 sign-off
``scan_in``             func   input delay 0 to 450 ps             +277.0 ps, +19.6 ps           release 1.0 sign-off
Spine outputs           func   output delay 0 to 450 ps            +274.1 ps, +49.8 ps           release 1.0 sign-off
``scan_out``            func   output delay 0 to 450 ps            +230.6 ps, +63.2 ps           release 1.0 sign-off
Every input             shift  input delay 0 to 4.0 ns             setup +5,727.0 ps,            release 1.0 sign-off;
                                                                   hold +4.4 ps                  release 1.1 sign-off
Every output            shift  output delay 0 to 4.0 ns            +5,680.6 ps, +49.8 ps         release 1.0 sign-off
Port registers          both   clock within 5% of the period of    20.1 ps at SS                 release 1.1 sign-off
                               the mean arrival (50 ps in func)
Clock latency           func   200 ps at most from the clock pin   178.3 ps in each placement    release 1.1 flat checks,
                               to the mean of the registers and    in the top, 196.9 ps in the   release 1.1 sign-off
                               SRAM clock pins, SS, in every       slice's own run
                               placement
Latency spread          func   under 25 ps between the four        0.1 ps                        release 1.1 flat checks
                               placements, R0 and MY both present
Skew inside             func   40 ps at SS over the registers      35.4 ps, 37.1 ps in the top   release 1.1 slice flow,
                               and SRAM clock pins                                               release 1.1 flat checks
SRAM clock lead         func   SRAM clock pins 10 to 20 ps ahead   20.8 ps at SS (channels 19.6  release 1.1 slice flow
                               of the register mean at SS, aimed   to 21.7 ps, two outside the
                               at 15 ps                            band), 18.5 ps at FF
IR drop share           both   1.5% per rail from the M6 supply    0.31% VDD, 0.39% VSS          release 1.1 sign-off
                               pins, half of the 3% limit          (2.8 mV)
Signal layers           both   M1 to M6                            no net above M6               release 1.0 sign-off
Supply pins             both   ``VDD`` and ``VSS`` on M6 only,     22 straps of each net on M6   release 1.0 sign-off
                               0.288 um straps at 5.4 um pitch
Signal pins             both   M4, all on the spine edge, ``clk``  298 pins on M4, ``clk``       release 1.0 abstract
                               within 1 um of its middle           0.02 um from the middle
Slice orientation       both   R0 west of the spine, MY east,      two R0, two MY, as required   release 1.0 flat checks
                               never rotated by 90 degrees
Macro orientation       both   MY R0 MY R0 MY west to east with    as required                   release 1.0 slice flow
                               the slice drawn R0, mirrored only
======================  =====  ==================================  ============================  =======================

Slack is the worst of a group, at SS for setup and at FF for hold, read from
the timing tables of the sign-off run. The skew inside a slice and the SRAM
clock lead are measured by the slice's own flow on its extracted parasitics.
The clock tree stage stops when the SRAM branch misses its band at
placement, and the ECO trims the branch again on the extracted parasitics.
The final stage prints each channel's lead and whether it lies in the band.
``make check-sram-lead`` holds the lead to the same band in every placement
of the slice in the top, on the sign-off parasitics of both levels. The IR drop limit is
shared out because the drops of the two levels add, and the top's share is
the other 1.5%, from its M9 pins.

The runs are these. The *release 1.0 run* is ``make signoff`` with the
release bars on commit 1eb146d (*Seiad-HIZ*, section Release 1.0), and the
*release 1.1 run* the same on commit 6fd590a (section Release 1.1). Each
rebuilds both levels, signs each off and then runs the project's own checks.
A release's *sign-off* is its sign-off run of the slice, and its *slice flow*
is the slice's layout flow in it, at the final stage on extracted
parasitics. Its *flat checks* are its flat checks (``make check-flat``) on
the netlists and parasitics of both levels' sign-off runs and on the top's
DEF, and its *abstract* is the slice's hand-off LEF from it. Figures of
release 1.0 stand where release 1.1 did not read them again. When a later
run replaces a figure, change its Measured and Run entries only.

Floorplan
---------

The die is a rectangle with a vertical spine of top logic up the middle and
two slices on each side. The left slices are placed R0 and the right slices
MY, so every slice has its ports and clock pin on its spine edge. Primitive
input, ``clk``, the resets and APB enter at the south end of the spine, and
readout and the scan ports leave at the north end, because the south end has
no room left for them beside the primitive port. The queue and rasterizer sit
at the south end, the spine registers beside each slice pair, and the readout
sequencer and its buffer at the north end.

In a slice, drawn R0 with its spine edge east, the four depth macros stand in
a row along the north edge as two facing pairs. Each pair shares a pin channel
of about 10 um that holds its bank registers and hold delay cells. Global
placement leaves the 10 um below each channel's mouth free, because the nets
of both macros turn out of the channel there and cells in that band left its
rows a routing track short. The clock tree and the repairs may still place
cells there. The state
macro stands at the east end of the row with its pins facing east. The logic
lies between the macro row and the south and east edges, with the port
registers along the east edge. Macro pins are on M4 at one side edge, so the
macros are only mirrored, never rotated by 90 degrees.

=========================  ===============================  =============================================
Figure                     Estimate                         Derivation
=========================  ===============================  =============================================
Macros per slice           6320 um2                         4 x 16.72 x 84 + 16.72 x 42, from the
                                                            macro LEFs
Slice standard-cell area   3300 um2 for 24,000 cells        replaced after the first synthesis
Slice core                 12,210 um2, about 108 x 113 um   3300 / 0.56 + 6320
Macro row                  103.6 um wide                    5 x 16.72 + 2 x 10 um of pin channel
Spine width                about 30 um                      set by the pins at the south end
Die                        about 246 x 232 um               2 x 108 + 30 wide, 2 x 113 high plus a
                                                            plain channel of about 6 um
=========================  ===============================  =============================================

The slice outline is derived again after the first synthesis as the
standard-cell area over 0.56 plus the macro area. It was frozen with the RTL
at 434 rows, a core of 114.264 x 117.180 um, and a later netlist keeps that
outline as long as its cells fit at 56%. The slices abut or keep a plain
channel of at most 10 um.

The south end carries 471 pins: 386 of the primitive port, 81 of APB, and the
two clocks and two resets. The north end carries the 131 readout pins, the two
scan enables and the 20 scan chains in and out. At every second track
of M5 (48 nm pitch) and M7 (64 nm pitch), 30 um gives 312 + 234 = 546
positions, which sets the spine's width. The top's logic then fills about a
third of the spine (an estimate).

Utilization is the standard-cell area at the start of placement, taps
included, over the core area less the macro area. The pin channels are part of
that free area. The project's own script measures it, and the target at the
slice is 56%. The sign-off figure ``utilisation_pct`` counts the macros as
well, so it reads (3300 + 6320) / 12,210, about 79%, for the same outline.

Slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

Revision cells
~~~~~~~~~~~~~~

The low byte of ``ID`` is the revision (0x05 in this revision). It comes
from tie cells in the APB registers rather than from a constant in the read
multiplexer, so that a later revision needs a change in metal alone. Each of
the eight bits has a high and a low tie cell in ``hiz_revision``, and the
bit's net is joined to the cell of its value. The other cell drives nothing.
In revision 0x05, bits 0 and 2 are joined to their high cells and the other
six bits to their low cells.

Synthesis and the layout flow hold the 16 cells and their nets
(``dont_touch``). Otherwise synthesis would drop each cell that drives
nothing, and tie-fanout repair, buffer removal or logic rebuilding in the
repairs could replace the joined cell or fold its value into the multiplexer.
After global placement, each pair is placed side by side at the gate of the
read multiplexer that reads its bit, and detailed placement only legalizes
them.

To change a bit, you cut the wire from the joined cell to its reader and
draw one from the other cell of the pair. No cell is added, moved or removed,
so the base layers stay as they are.

Pins
~~~~

The pins of both levels are held at those of release 1.1. Each level has a
pin table, ``flow/pins/hiz_slice.pins`` and ``flow/pins/hiz.pins``, with the
outline and one row for each pin shape: the pin, its direction and use, the
layer and the rectangle in microns. ``scripts/pin_table.py write`` wrote both
tables once from the hand-off LEF of each level of release 1.1 (commit
6fd590a), and each table's header names its script and source. The LEF is the
source rather than a DEF, because a table taken from a DEF came back 1 nm off
in height on the M7 pins.

=============  ==========================  ====================  ==============
Level          Signal pins                 Supply pins           Outline
=============  ==========================  ====================  ==============
``hiz_slice``  298 on M4, east edge        22 straps of each     115.344 x
                                           net on M6             118.260 um
``hiz``        373 on M5 and 271 on M7,    13 straps of each     262.116 x
               north and south ends of     net on M9             237.060 um
               the spine
=============  ==========================  ====================  ==============

The floorplan of each level draws every signal pin from its table by the two
corners of its rectangle, in whole database units. The database and the
abstract both use 1,000 units per micron, which is also the kit's
manufacturing grid, so the written LEF repeats the table exactly. A pin drawn
from a centre and a size would be rounded wherever half its height is not a
whole unit, as on the M7 pins, which are 0.069 um high. The floorplan stops
when a port has no row, a row names no port, a direction differs or the die
differs from the table's outline. The power grid still draws the supply pins,
and their rows are compared, not drawn.

The top's pins therefore no longer follow the slices' pins from one build to
the next, and the clock tree stage no longer moves pins off the supply
straps, since the table's pins already keep clear of them. If a later change
costs a path at a pin its margin, you must recover it in placement or in the
clock tree, not by moving the pin. ``make check-pins`` holds each built LEF
to its table (*Seiad-HIZ project checks*, section Held pins).

In the pin-table run (commit 09ee173, ``make hiz_slice-handoff hiz-handoff``
with four layout threads from the release 1.1 build, then ``signoff run
--only slack,clocks,electrical`` on each level and ``make check-flat`` on what
those runs extracted) both LEFs matched their tables, and the slice's layout
came out as in release 1.1, except that its pins are now fixed.

===============================  ==================  ==================
Figure                           Release 1.1 run     Pin-table run
===============================  ==================  ==================
Slice setup at SS, hold at FF    +36.4 ps, +4.4 ps   +36.4 ps, +4.4 ps
Top setup at SS, hold at FF      +49.3 ps, +9.2 ps   +53.6 ps, +10.5 ps
Flat setup at SS, hold at FF     +36.4 ps, +7.0 ps   +36.4 ps, +7.0 ps
Flat skew at SS and FF           38.5 ps, 35.6 ps    42.8 ps, 35.8 ps
Insertion at SS                  449.2 ps            449.1 ps
Slice latency, spread            178.3 ps, 0.1 ps    178.2 to 178.3 ps,
                                                     0.1 ps
Top hold cells                   671                 762
Slice hold cells                 790                 790
===============================  ==================  ==================

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only ECOs. The flow creates them
right after global placement (``flow/spare_cells.tcl``, settings in
``flow/settings/spares.tcl``), in seven clusters per level that follow the
data flow. In the slice each cluster is centred on the placed registers of
its modules within a region of the level. At the top each cluster stands in
the middle of its band across the spine, because the registers' means
bunched up toward the south end of their bands and left a queue register
25.8 um from the nearest centre. A cluster is laid out on four rows at its
centre and is then legalized with the rest of the design. A cluster is moved off the macros'
halos and out of the placement blockages, so the slice's pin channels and
the free band under their mouths stay as they were.

=================  ==============================  ===============================================
Level              Cluster                         Modules whose registers fill its region
=================  ==============================  ===============================================
``hiz_slice``      ``resident_west``               ``u_resident``, ``u_bank``, below the first
                                                   channel mouth
``hiz_slice``      ``resident_middle``             ``u_resident``
``hiz_slice``      ``bank_south``                  ``u_bank``, ``u_resident``, below the second
                                                   channel mouth
``hiz_slice``      ``port_south``                  ``u_port``, ``u_plane``, south-east corner
``hiz_slice``      ``plane``                       ``u_plane``, east strip
``hiz_slice``      ``port``                        ``u_port``, east strip below the state macro
``hiz_slice``      ``bank_state``                  ``u_bank``, east strip beside the state macro
``hiz``            ``queue``                       ``u_prim_queue``, south end of the spine
``hiz``            ``walker``                      ``u_raster_walk``, ``u_prim_queue``
``hiz``            ``setup``                       ``u_raster_setup``, ``u_prim_queue``
``hiz``            ``spine_south``                 ``u_spine``, by the south slice pair
``hiz``            ``readout``                     ``u_readout``
``hiz``            ``apb``                         ``u_apb_regs``
``hiz``            ``spine_north``                 ``u_spine``, ``u_core_ctrl``, by the north
                                                   slice pair
=================  ==============================  ===============================================

Every cluster of a level holds the same 48 cells. The kinds and drives are
those that synthesis used most in the level's placed netlist of release 1.1,
counted before any spare was added.

==========  =====================  =====================  =================================================
Kind        Slice cluster          Top cluster            Reason
==========  =====================  =====================  =================================================
flop        6 ``SDFHx1``           6 ``SDFHx1``           the scan chains' flop, a fifth to a quarter of
                                                          each level's cells
inv         6 ``INVx1``,           6 ``INVx1``,           ``INVx1`` is the most used cell at both levels
            2 ``INVx2``            2 ``INVx2``            (4,267 in the slice, 3,922 at the top)
buf         3 ``BUFx2``,           3 ``BUFx3``,           the two most used buffers of the level
            2 ``BUFx3``            2 ``BUFx2``
nand, nor   6 ``NAND2x1``,         6 ``NAND2x1``,         the smallest two-input gates that synthesis may
            6 ``NOR2x1``           6 ``NOR2x1``           use, since the fractional drives are not used
oai         8 ``OAI21x1``          8 ``OAI22x1``          the level's most used inverting complex gate
                                                          (857 ``OAI21x1`` in the slice, 152 ``OAI22x1``
                                                          at the top)
mux         8 ``AO22x1``           8 ``AO22x1``           the kit's libraries have no two-input
                                                          multiplexer, and an ``AO22`` with an inverter
                                                          on the select is one, non-inverting like the
                                                          multiplexers that synthesis would otherwise map
tie         1 ``TIELOx1``          1 ``TIELOx1``          holds every input of the cluster low
==========  =====================  =====================  =================================================

A spare is named ``spare_<cluster>_<kind><n>``. All its inputs, the flops'
clock pins included, are on the cluster's tie net, and no output drives a
net. The gates, the tie cell and the tie net are ``dont_touch``, so no
repair, buffer removal or SLVT swap changes them. The flops are left free
of ``dont_touch``, because the clock tree builder stops on a ``dont_touch``
register. Their clocks are tied, so the tree builder and timing ignore them,
and the flow's check of unclocked registers accepts only their clock pins.
The scan stitch leaves them off the chains by name: a flop with a tied clock
cannot shift, and an ECO must be able to take one without cutting a chain.

The clusters are spaced so that every register lies within 25 um of a
cluster centre. In the slice the logic below the macro row is 34 um high
and is split into four regions about 29 um wide, so a register in the corner
of a region is about (14.5^2 + 17^2)^0.5 = 22 um from a centre in its middle,
and the east strip is split into three regions 28 um high. At the top the
spine is 31.4 um wide and split into seven bands of about 34 um, so a
register is at most (15.7^2 + 17.5^2)^0.5 = 23.5 um from the middle of the
nearest band. The
registers in the slice's pin channels are the exception. They are served by
the cluster below the channel's mouth, since no cell may be placed at the
mouth and the channel is near the router's capacity.

======================================  =================  =================
Figure                                  ``hiz_slice``      ``hiz``
======================================  =================  =================
Clusters, cells                         7, 336             7, 336
Spare area, share of the cell area      42.3 um2, 0.99%    44.0 um2, 0.99%
Farthest register from a centre         23.2 um            22.2 um
Channel registers, farthest             102.3 um           none
Slice utilization at scan stitching     56.55%             not a target
======================================  =================  =================

The figures come from the release run of release 1.2 (commit ecd05a2), read
by ``make check-spares`` on each final database, and the utilization from
``make check-floorplan`` on the slice's stitched database of the same build.
The share is taken of
every cell but macros, taps and fillers, spares included (0.8 to 1.5%
allowed). In the slice 631 channel registers are served by ``resident_west``
(farthest 101.6 um) and 656 by ``bank_south`` (farthest 102.3 um), each
cluster about 19 um from its mouth.

Power grid and IR drop
----------------------

The slice grid has M1 and M2 rails, M5 straps that also cross the SRAMs' M4
supply stripes, and M6 straps that are its supply pins. The top adds M7 straps
over the slices to reach those pins, an M8 and M9 mesh over the die, and
supply pins on M9. The spine's rows are fed from the same mesh.

The drops of the two levels add, so the static IR drop limit of 3% per rail is
divided between them.

=================  =========================  =======================================
Level              Share of the static drop   Measured from
=================  =========================  =======================================
``hiz_slice``      1.5%                       its M6 supply pins
``hiz``            1.5%                       its M9 supply pins
=================  =========================  =======================================

The SRAMs are counted at 3 mW per 256x128 and 2 mW per 256x64, which is 14 mW
in each slice.

The 1.2 GHz speed grade splits the limit differently and counts the SRAMs at
more power (section The 1.2 GHz speed grade).

Sizing
------

The cells are counted at the first synthesis of each level. ``RESIDENT_WORDS``
is then set within 8 to 14 to bring the slice nearest 24,000 cells. If the
slice is still off, the planned size in this section is corrected, and no
logic is added or removed to reach a count. The estimates by unit follow.

===========  ====================================================================  ============
Level        Unit                                                                  Cells
===========  ====================================================================  ============
hiz_slice    plane evaluator, two 32x12 multipliers in three stages                4,000
hiz_slice    resident buffer, 12 words, 96 lane comparators                        9,000
hiz_slice    bank controller, macro registers, write-back buffer, state RMW        6,000
hiz_slice    slice port, input FIFO, credits, readout return                       3,000
hiz_slice    total                                                                 22,000
hiz          primitive queue, 4 entries and the port register                      3,100
hiz          rasterizer setup and walk                                             6,000
hiz          spine, readout sequencer, APB, control and counters                   7,000
hiz          total                                                                 16,100
===========  ====================================================================  ============

The unit estimates give 22,000 cells for a slice, 2,000 below the planned
24,000. The first synthesis of the slice (with every register kept, as the
flow synthesizes it) gave 22,604 cells at 12 resident words, 23,662 at 13 and
25,642 at 14, so ``RESIDENT_WORDS`` is 13. At 13 words the resident buffer
holds 13,512 cells, the bank controller 4,373, the slice port 2,441, the plane
evaluator 2,031, the command sequencer 37 and the partition's own registers
and glue 1,268. The resident buffer alone is half again its estimate, because
every entry's merge compares all eight lanes, and the slice port keeps a copy
of its oldest FIFO entry for timing.

The first synthesis of the top gave about 21,500 cells, against 16,100
estimated. Most of the difference is in the rasterizer walk, whose 27 corner
tests of three 42-bit edge values each are held as carry-save rows to meet the
clock. The planned size is corrected accordingly: 23,700 cells a slice and
21,500 in the top, 45,200 unique cells and 116,300 as placed, before scan,
clock trees and repair. The runs record gives the counts by module.

The sign-off ``cells`` limit of each level (48,000 for the slice and 32,000
for the top) is a ceiling against runaway synthesis, set at twice the size of
the requirements, not the planned size. The planned size stands in this
section, and the measured counts pass the ceiling.

Hold buffers must stay under 10% of the standard-cell area and SLVT cells at
32% of the cells or fewer. The delay cells at the SRAM inputs take about 3% of
the first.

RTL freeze
----------

The RTL is frozen at this revision. A later change to it needs a reason from
a report, a review or a failing test. The outlines that 56% utilization gives
at the freeze are these.

==============  ========================  ===============================================
Level           Outline                   Derivation
==============  ========================  ===============================================
``hiz_slice``   115.344 x 118.260 um die  3,496 um2 of cells, 386 um2 of scan flops and
                (114.264 x 117.180 core)  72 um2 of taps over 0.56, plus 6,320 um2 of
                                          macros, on a width set by the macro row
``hiz``         262.1 x 237.1 um die      two slices on each side of a 31 um spine, the
                                          north slices one row and M4 pitch above the
                                          south ones
==============  ========================  ===============================================

Metal-only ECOs
---------------

Revision 0x05 is a new layout of each product's top, built from ``rtl/`` with
no ECO, and the slices keep their release 1.6 layouts. ``rtl/`` carries
revision 0x03's restart of the ``LAT_MAX`` window (section Command
handshake) together with the changes of revision 0x04 in the spine, the core
controller and the APB registers, and revision 0x05's clear of the request
to the core (sections Command handshake and Resets). The testbench and model
changes of revisions 0x02 to 0x05 build the bench of revision 0x05 and are
kept in ``bench/``.

Revisions 0x02 and 0x03 were made in earlier releases as changes in metal on
the 1.0 GHz grade's release 1.x routed tops: revision 0x02 on the base top
and revision 0x03 on revision 0x02's top. Their ECO scripts
(``eco/revision.tcl``, ``eco/revision3/revision.tcl``) and RTL patches stay
in ``eco/``, outside the build, and run at commit 310a0f8 (release 1.6),
whose run records list every pin that they moved.

A later change to a released top is made as an ECO on its routed database,
in metal alone. The release's RTL and scripts stay as they are, so that make
still rebuilds its database. The RTL, testbench and model changes are
patches in ``eco/`` that make applies to a copy, the ECO itself is a
scripted stage on the final database, and the revision has its own sign-off
configuration with the top's limits, a ``[frozen]`` table against the
routed DEF and its own goals. An ECO must keep to these rules:

* Every cell keeps its master and its place. None is added, moved, removed or
  resized, and the fill stays as it is.
* A pin of an existing cell may move only to a net that a spare or revision
  cell drives, or back to the net that it had in the released top. A gate
  that is put into a path therefore splits the net that it cuts, and every
  other reader stays on the old net. ``frozen`` and the goals judge every
  revision against the released top, so a pin that returns to its old net is
  no change to them.
* A spare gate that an earlier revision took and a later one no longer needs
  is returned to its cluster's tie net, and every existing pin that it drove
  goes back to the net that it had in the released top.
* Every existing pin that moves is listed in the revision's run record and in
  the design review.
* The slices, their views and their GDS stay as released.
* A spare flop that an ECO takes is joined to a scan chain in the same
  change, its scan input and enable moved in metal, or the record lists it as
  a flop off the chains. Its clock pin goes on the nearest leaf net of the
  core clock tree that no clock gate drives, and the record names that net.
  The revision's ``[frozen]`` table then names that flop alone in the
  ``except`` of ``clock_tree``, with the reason.
* A change that does not fit the spares near its logic stays open with its
  figure and cause, and the spare plan is not redrawn for it.

Every sign-off slack of the revision must be 0 ps or more and within 5 ps of
the released top's. Its own goals allow no cell to be added, moved, removed
or resized.

All-layer ECOs
--------------

The 1.2 GHz grade and the wide derivative never had revision 0x02. In
release 1.6 each took revision 0x03 straight from its own routed base top by
a change in all layers, the stage ``eco/revision3/all_layer.tcl`` on the
patches of ``eco/`` and ``eco/revision3/``. The stage stays in
``eco/revision3/``, outside the build, and runs at commit 310a0f8, whose run
record of revision 0x03 in all layers lists every cell that it added,
removed or resized and every pin that it moved.

A change that must add or remove cells is made in all layers on the
product's final routed top, and keeps to these rules:

* The stage finds every cell, pin and net that it changes by query, by
  register name and by connection. It refuses a database that it has
  already changed, and stops before the first change.
* The slices with their views and GDS, the LEF, the pins, the pin order, the
  outline, the ports, the supply grid and the clock tree stay as they were
  built. Every existing cell keeps its master, place and orientation, and
  every spare cluster stays whole.
* New cells are library cells, each placed on the nearest free or
  filler-only sites to the cells that it joins, within 40 rows. No decap or
  tap cell gives up its site, and the gaps are filled again under the
  stage's own prefix, so that no new filler takes the name of an old one.
* New hold cells are named ``hold*``, so that ``check-hold-area`` counts them
  against the top's cap of 900.
* A cell that the change leaves with no load is removed, and so is each
  driver that the removal leaves with none, unless it is a spare, one of the
  16 revision tie cells or a register.
* Timing is repaired only by new cells on the changed nets or by sizing the
  new cells, and only the nets whose pins changed are routed again.
* Every removed and added cell, every taken filler and every moved pin is
  listed in the run record.

The revision's sign-off configuration has the locked limits of the product's
top, compares the routed netlist with the patched RTL synthesized with the
product's settings, runs the bench at the product's period, and keeps the
placement, pins, pin order, outline, ports and clock tree of the routed top
in its ``[frozen]`` table. Its goals allow no moved and no resized cell and
bound the cells added and removed. Note that sign-off's ``frozen`` check does
not count a filler as a start cell, so the taken fillers stand in the run
record and not in ``except``.

Protocol models
---------------

The slice pipeline and the command handshake are modelled in Murphi. The
slice pipeline model has two entries and
three words that share one state word, and runs cycles 6 to 10 with only the
stalls and bypasses stated here. The handshake model covers the request and
acknowledge between the APB side and the core with both resets. ``make
model`` runs them outside CI. What each model checks, what it found, what its
writer had to decide and what it leaves out is recorded in *Seiad-HIZ protocol
models*.

The 1.2 GHz speed grade
-----------------------

The 1.2 GHz speed grade is the same block with ``clk`` at 0.833 ns, in the
same outline. Its RTL, function, interface and pins are those of the 1.0 GHz
grade, and so are the modules, the clocks (``clk`` and ``apb_clk``), the
modes (``func`` and ``shift``) and the port names. Every target of the
1.0 GHz grade stays as it is, and the grade builds into folders of its own
beside the 1.0 GHz builds. Its top of revision 0x05 is built from ``rtl/``
as the 1.0 GHz grade's is (section Metal-only ECOs).

You choose the grade with one make variable, ``GRADE=1200`` (the default is
1000), for example ``make GRADE=1200 handoff``. The stage scripts and the
constraints are shared. The environment variable ``HIZ_GRADE`` carries the
grade into synthesis, layout, the project's checks and sign-off, and the
constraints take the period and the slice's output delay from it.

=====================  ========================================  ========================================
Item                   1.0 GHz grade                             1.2 GHz grade
=====================  ========================================  ========================================
Sign-off               ``signoff/hiz_slice.toml``,               ``signoff/hiz_slice_1200.toml``,
configurations         ``signoff/hiz.toml``                      ``signoff/hiz_1200.toml``
Locked limits          ``signoff/hiz_slice.limits.toml``,        ``signoff/hiz_slice_1200.limits.toml``,
                       ``signoff/hiz.limits.toml``               ``signoff/hiz_1200.limits.toml``
Build folders          ``build/hiz_slice/``, ``build/hiz/``      ``build/hiz_slice_1200/``,
                                                                 ``build/hiz_1200/``
=====================  ========================================  ========================================

Clocks and port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked limits of the grade fix the figures below. Each is derived in its
row.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Figure
     - 1.2 GHz grade
     - Derivation
   * - ``clk`` period
     - 0.833 ns
     - 1/1.2 GHz, rounded down to a whole picosecond.
   * - Setup and hold uncertainty
     - 30 ps and 10 ps
     - They stand for the clock source's jitter and a fixed margin, which do
       not shrink with the period. They are now 3.6% and 1.2% of the
       period.
   * - ``apb_clk`` period
     - 5.000 ns, unchanged
     - The APB clock belongs to the system bus. The command handshake needs
       an ``apb_clk`` period longer than three ``clk`` periods, which are
       2.5 ns.
   * - Scan shift
     - 10.0 ns on both clocks, unchanged
     - The shift rate is set by the tester, not by the functional clock.
   * - ``prim_*`` budget
     - 500 ps outside, 303 ps inside after the uncertainty
     - The wires between the block's pins and the sender are as long in the
       same slot, so the outside keeps its 500 ps, which is now 60% of the
       period. That leaves 833 - 500 - 30 = 303 ps inside.
   * - ``rdo_*`` budget
     - 450 ps outside, 353 ps inside
     - The same reason, 54% of the period, leaving 833 - 450 - 30 = 353 ps.
   * - ``apb_p*`` budget
     - 2.0 ns, 40% of 5 ns
     - ``apb_clk`` is unchanged. A path from an APB input to ``apb_prdata``
       or ``apb_pslverr`` keeps 1.0 ns inside.
   * - Scan ports in ``func``
     - bits 0 to 18: 334 ps outside, 469 ps inside; bit 19: 2.0 ns
     - The chains shift only at 10 ns, so in functional mode the core
       chains keep 40% of the ``clk`` period outside, the least that the
       limits allow: 400 ps at 1.0 GHz and 334 ps (333.2 ps rounded up) at
       833 ps.
   * - Every port in ``shift``
     - 4.0 ns, 40% of 10 ns
     - Unchanged.
   * - Crossings and asynchronous resets
     - bounded to 1 ns, as before
     - 1 ns is 1.2 periods at 833 ps. Qualified data stays safe because the
       core copies it at least three core periods, 2.5 ns, after the
       request can first be captured.
   * - Port registers against the mean arrival
     - within 41.7 ps at every corner
     - Sign-off holds them within 5% of the period. The release run of
       release 1.2 read 19.7 ps at the top and 13.4 ps in the slice at SS.

A budget given as a share of the period would take 83 ps from the sender of
the primitive port (50% of 833 ps against 500 ps) and 75 ps from the receiver
of the readout port (45% against 450 ps), on wires that are as long as
before (*Seiad-HIZ design review*, R1.3-1).

The primitive port's registers keep their early tap, 15 to 25 ps ahead of
the slices' mean, and each ``prim_data`` input keeps about one hold cell, which
stands on the input's setup path. At the first placement of the grade the
primitive port had +87.5 ps. The lead over the reference register (12.3 ps at
SS in the release 1.1 build) and one ``HB1xp67`` hold cell (41.6 ps at SS in
the run record of the SRAM branch trim and SLVT swap) leave about +33.6 ps.
Two hold cells for each input, as in release 1.0 before the early tap, would
not fit.

At the top, hold repair keeps 25 ps of setup slack on every path that it
pads, so that no hold cell lands on a readout input path that it would bring
below that. The figure is the 11 ps by which flat timing read ``rdo_ready``'s
path into the readout's row count worse than the top's own timing, and a
margin. A grade build without it put a 50 ps hold cell on that path and read
-0.66 ps flat (R1.3-6).

The grade's top aims its hold repair at 8 ps, as the wide derivative's does,
where the 1.0 GHz grade's aims at 12 ps. Its queue entries stand on the early
tap ahead of the triangle registers that they feed, and revision 0x05's top
at 12 ps held 914 hold cells against the cap of 900, 393 of them on those
paths, 385 of which met hold without their cell (run record of revision
0x05).

Slice budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's budgets of the grade are derived from the boundary measured on
the release 1.2 layouts, not scaled from the 1.0 GHz figures. In each
direction, the slice's side and the top's side together must fit in the
period less the setup uncertainty, 833 - 30 = 803 ps.

Out of a slice, the release run of release 1.2 read +149.39 ps of flat setup
at SS, so the same path would have about -17.6 ps at 833 ps. Every spine
output comes from a register beside its pin. On those layouts the slice's side
of the worst path (``u_slice0/u_bank.ret_valid_q`` to
``u_readout.g_slot[0].even_stored``) is 159.3 ps from its register's clock: a
clock-to-output of 91.4 ps, an inverter of 17.6 ps and the output buffer of
50.3 ps. The top's side is about 617 ps to the capturing register's D pin and
39 ps of setup. It is the readout's return-valid enable of the 128-bit stored
words, a fanout of about 100 loads driven through four buffers in series. The
pair of runs of release 1.0 had already shown the top's side at about 544 ps
(the slice's own sign-off read +274.1 ps at 450 ps outside, so its side took
245.9 ps, and the flat reading was +180.2 ps), against the 450 ps that the
slice's budget gave the top. The outputs therefore keep 553 ps outside, and
the slice keeps 803 - 553 = 250 ps, which leaves 90 ps above its 159.3 ps for
register skew and placement. The top must bring its side under 553 ps. Its own
timing asks for this, because it reads the slice's output arrival from the
slice's timing view.

The slice's ``scan_out`` ports are the exception. Each comes from the last
flop of a chain, which stands wherever the chain ends. In the release run of
release 1.2 the slice's worst output path ran from
``u_resident.g_merge[11].depth_q[58]`` to ``scan_out[2]`` with +182.1 ps at
450 ps outside, so the slice's side took 337.9 ps, which 250 ps would not
hold. ``scan_out`` therefore keeps 450 ps outside in both grades, and the
slice keeps 353 ps for it. At the top the path continues to a core scan
port, which keeps 334 ps outside in functional mode, so the top has
803 - 353 - 334 = 116 ps for its wires (R1.3-5).

Into a slice, the flat setup at SS was +486.8 ps in the same run, about
+319.8 ps at 833 ps. The top's side is about 372 ps from the spine register's
clock to the slice pin, and the slice's side, a hold buffer and the capture
register's setup, about 170 ps. The inputs keep 450 ps outside, which leaves
78 ps on the top's side, and the slice keeps 833 - 30 - 450 = 353 ps, 183 ps
more than its side takes. The least delays stay zero, so the slice meets hold
at its inputs by itself, as in the 1.0 GHz grade.

======================  =====  =========================================  ================================
Budget                  Mode   Limit of the grade                         Slice keeps
======================  =====  =========================================  ================================
Spine inputs,           func   input delay 0 to 450 ps                    353 ps
``scan_in``
Spine outputs           func   output delay 0 to 553 ps                   250 ps
``scan_out``            func   output delay 0 to 450 ps                   353 ps
Every input and output  shift  input and output delay 0 to 4.0 ns         6.0 ns
Port registers          both   clock within 5% of the period of the       n/a
                               mean arrival (41.7 ps in func)
Clock latency           func   200 ps at most from the clock pin to the   n/a
                               mean of the registers and SRAM clock
                               pins, SS, in every placement
Latency spread          func   under 25 ps between the four placements    n/a
Skew inside             func   40 ps at SS, registers and SRAM clock      n/a
                               pins together
SRAM clock lead         func   10 to 20 ps ahead of the register mean     n/a
                               at SS, aimed at 15 ps
IR drop share           both   1.0% per rail from the M6 supply pins      n/a
======================  =====  =========================================  ================================

The signal layers, supply and signal pins, slice orientation and macro
orientation are those of the 1.0 GHz grade.

Clock trees of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The tree and its cells are those of the 1.0 GHz grade, and the slice keeps its
latency budget of 200 ps. Release 1.2 measured 182.6 ps in every placement,
with a spread of 0.1 ps. No term of the insertion derivation depends on the
period: the latest slice sink still arrives at 230 + 200 + 40 = 470 ps, under
the 600 ps limit, and the flat skew derivation (80 to 95 ps) is unchanged.
The first slice flow of the grade, on placement estimates, put the register
mean 218.8 ps after its own clock port with the constraints' driving cell. The
slice flow of the release run of release 1.2 read 219.4 ps at the same stage,
and that slice measured 182.6 ps in the top after extraction.

At the top the spine's leaves aim at the slice pins' arrival plus the
slice's latency in the top. That is 178 ps at 1.0 GHz and 182 ps at the
grade, whose slice read 181.9 ps in the flat analysis of its first routed
build. With 178 ps the top registers' mean stood 8 ps ahead of the slices',
which the readout port's input paths lost.

The SRAM clock branch keeps its band of 10 to 20 ps ahead of the register
mean at SS, aimed at 15 ps. Its derivation (section Clock trees) rests on hold
at FF, on the skew budget and on the 0.57 ratio of clock buffer delay between
FF and SS, and none of these depends on the period. The lead costs setup only
on the paths into the SRAMs, and at the first placement of the grade (ideal
clocks) the worst SRAM write path had +490.7 ps and the worst SRAM read path
+287.7 ps. The first slice flow of the grade put the three channels 13.2 to
15.2 ps ahead at the tree and 18.6 ps ahead on routed wires.

Power and IR drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drops of the two levels still add to 3% per rail, but the limit is
split afresh, because the top's grid carries the four slices' current.

=================  =========================  ===========================================
Level              Share of the static drop   Measured from
=================  =========================  ===========================================
``hiz_slice``      1.0%                       its M6 supply pins
``hiz``            2.0%                       its M9 supply pins to the slices' pins
=================  =========================  ===========================================

Static drop scales with the current that the grid carries, and the dynamic
power scales with the clock. Release 1.2 read 0.42% in the slice and 1.35% at
the top at 1.0 GHz, so the grade is expected near 0.42 x 1.2 = 0.51% in the
slice and 1.35 x 1.2 = 1.62% at the top. The top would miss the 1.5% share of
the 1.0 GHz grade. The top's 2.0% holds while the block draws less than about
2.0 / 1.35 x 134.8 = 200 mW on the sustained workload, which is about 48 mW a
slice beside the top's own 7.7 mW. A slice scaled with the clock draws about
38.5 mW, so about 9.5 mW a slice are left for the leakage of the grade's LVT
and SLVT logic.

The SRAMs are counted at 3.6 mW per 256x128 and 2.4 mW per 256x64, the
1.0 GHz figures of 3 and 2 mW scaled with the clock, which is 16.8 mW in each
slice. The top's power and IR drop take each slice's power from the grade's
own slice sign-off run on the same workload, 38.64 mW in its release run, and not the
1.0 GHz slice's 32.09 mW. With 32.09 mW the top's drop would read about
1.36% where about 1.62% is expected (R1.3-3). Power is reported at 1.2 GHz
with the leakage of the SLVT cells that the layout keeps.

Synthesis and utilization of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels are synthesized at 833 ps. The outline is frozen: the slice keeps
its 434 rows and the top its 31.428 um spine (die 262.116 x 237.060 um,
slices 115.344 x 118.260 um). A netlist stops at the floorplan only if the
start of placement would pass 57%, the floorplan check's bound. That leaves
about 32 um2 (0.8% of the cell area) above the base's 56.55%.

With the 1.0 GHz grade's flavours (logic from RVT, LVT and SLVT) the slice's
cell area at the floorplan grew by 65 um2, from 3490.8 to 3555.8 um2, and the
start of placement reached 57.47%. The grade therefore takes its logic cells
from LVT and SLVT only, and keeps RVT for registers, clock gates and tie
cells. The slice's cell area at the floorplan is then 3484.1 um2, below the
1.0 GHz grade's, and the start of placement 56.46%, which leaves about 38 um2
under the bound. The top grows by 34 um2 by synthesis' own count (3449.0 to
3483.3 um2), and its spine starts placement at 56.40%. The layout's
SLVT swap still returns to LVT every SLVT logic cell that keeps 60 ps of setup
slack.

Timing is closed with the threshold voltage, placement and the clock tree
before any cell is upsized, because upsizing is what grows the area in the
fixed outline. ``RESIDENT_WORDS`` stays 13. At the first synthesis the step
from 13 to 14 words cost about 2,000 cells (run record of the first
synthesis), about 4 points of slice utilization.

The first placement of the grade, at SS on placement parasitics with ideal
clocks, gave these worst setup slacks (``make GRADE=1200
<level>-path-classes``, run record of the first placement of the 1.2 GHz
grade). Both levels were within 5% of the period (41.7 ps) before the tree.

=========================  ========================  ============================================================
Path class                 Worst setup slack         Path or note
=========================  ========================  ============================================================
slice, SRAM read           +256.4 ps
slice, SRAM write          +493.6 ps
slice, plane evaluator     +46.6 ps                  ``u_port.queued`` to ``u_plane.product_x_q[36]``
slice, merge loop          +57.0 ps                  ``u_resident.stage9_valid`` to ``u_resident.entry_dirty[0]``
slice, bank controller     +65.7 ps
slice, inputs              +218.8 ps
slice, outputs             +58.5 ps                  ``u_resident.miss_q`` to ``miss``, 553 ps outside
top, queue                 +101.8 ps
top, rasterizer setup      +61.6 ps
top, walker                +23.7 ps                  ``u_raster_walk.base_carry`` to ``u_raster_walk.quad_full``
top, spine                 +71.8 ps
top, readout               +51.6 ps                  ``rdo_ready`` to ``u_readout.reserved[2]``
top, into slices           +362.0 ps
top, out of slices         +186.3 ps                 ``u_slice0/ret_valid`` to ``u_readout.g_slot[2]``
top, primitive port        +101.8 ps
top, readout port          +100.8 ps
top, APB                   +742.6 ps
top, crossings             +645.3 and +742.6 ps      one for each direction
=========================  ========================  ============================================================

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The grade is signed off when both of its levels read ``SIGNOFF PASS`` and
every project check passes with ``GRADE=1200``, in the same ``make signoff``
run as the 1.0 GHz grade. The measured figures of that run are in the
README's table of targets and in the run record of the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Target
     - Limit
     - Check
   * - Setup slack at SS, extracted, 5% OCV
     - 0 ps or more
     - sign-off of each level
   * - Hold slack, every corner
     - 0 ps or more
     - sign-off of each level
   * - Flat setup and hold, both levels
     - 0 ps or more
     - ``check-flat-timing``
   * - Slice boundary, flat setup and hold
     - 0 ps or more
     - ``boundary-timing``
   * - Flat skew, all flops and SRAM clock pins
     - 100 ps at most
     - ``check-clock-skew``
   * - Insertion, ``clk`` port to any sink
     - 600 ps at most
     - ``check-clock-insertion``
   * - Slice latency in the four placements
     - 200 ps, spread under 25 ps
     - ``check-slice-latency``
   * - SRAM clock lead over the register mean
     - 10 to 20 ps at SS
     - ``check-sram-lead``
   * - Hold buffers, share of cell area
     - under 10%
     - ``check-hold-area``
   * - SLVT cells
     - 32% at most, only where a path needs them
     - ``check-slvt``
   * - Static IR drop
     - slice 1.0%, top 2.0%
     - sign-off of each level
   * - Outline, die area
     - 13,641 um2 slice, 62,144 um2 top
     - sign-off goals
   * - Pins against the pin tables of both levels
     - every pin exact
     - ``check-pins``
   * - Spare and revision cells as in the base
     - 0.8 to 1.5% of the cell area, every register but the channel
       registers within 25 um of a cluster
     - ``check-spares``
   * - Slice utilization at the start of placement
     - 57% at most
     - ``check-floorplan``
   * - Rate while updates hit resident words
     - 0.98 quads a cycle
     - bench, run workload
   * - First-update latency, no contention
     - 12 cycles at most
     - bench, run latency
   * - Power on the sustained workload at 1.2 GHz, with SLVT leakage
     - reported, an estimate
     - sign-off of each level

The wide derivative
-------------------

The wide derivative is the same block for a second product whose slot is at
most 140 um tall. Each 256x128 depth bank is built from two
``fakeram_256x64`` macros (16.72 x 42 um, half the height of the
``fakeram_256x128``), which share the address, chip enable and write enable.
``u_macro_low`` holds bits 63 to 0 of the word and ``u_macro_high`` bits 127
to 64. Only the memories and the outline change. The function, the ports, the
1.0 GHz clock and the targets stay as they are, only the slice's latency
budget is derived again, and the nine macros of a slice cover the same
6,320 um2 as the base's five.

You choose the derivative with ``VARIANT=wide`` (the default is ``base``),
for example ``make VARIANT=wide handoff``. Make refuses it together with
``GRADE=1200``. The variable reaches synthesis, layout, the project's checks
and sign-off as ``HIZ_VARIANT``, and the settings of the shared stage scripts
switch on it (``flow/settings/floorplan.tcl``, ``spares.tcl``, ``cts.tcl``
and ``route.tcl``). The bank wrapper of the derivative is
``rtl/wide/hiz_sram_256x128.sv``, and ``scripts/grade_design.py`` writes its
design descriptions from the base's. Its top of revision 0x05 is built from
``rtl/`` as the base's is (section Metal-only ECOs).

=====================  ========================================  ========================================
Item                   Base                                      Wide derivative
=====================  ========================================  ========================================
Design descriptions    ``designs/hiz_slice.json``,               ``designs/hiz_slice_wide.json``,
                       ``design.json``                           ``designs/hiz_wide.json``
Sign-off               ``signoff/hiz_slice.toml``,               ``signoff/hiz_slice_wide.toml``,
configurations         ``signoff/hiz.toml``                      ``signoff/hiz_wide.toml``
Locked limits          ``signoff/hiz_slice.limits.toml``,        ``signoff/hiz_slice_wide.limits.toml``,
                       ``signoff/hiz.limits.toml``               ``signoff/hiz_wide.limits.toml``
Build folders          ``build/hiz_slice/``, ``build/hiz/``      ``build/hiz_slice_wide/``,
                                                                 ``build/hiz_wide/``
Die area               13,641 um2 slice, 62,144 um2 top          the same
Die height             not limited                               70 um slice, 140 um top
Static IR drop share   1.5% slice, 1.5% top                      1.0% slice, 2.0% top
SRAM power for IR      3 mW per 256x128, 2 mW per 256x64,        2 mW per 256x64, 18 mW a slice
drop                   14 mW a slice
Slice latency budget   200 ps                                    230 ps (section Clock trees of the
                                                                 derivative)
=====================  ========================================  ========================================

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a slice, drawn R0 with its spine edge east, the nine macros stand in one
row along the north edge. From west to east come the four banks, each a
facing pair with its low half mirrored (MY) and its high half R0, so that both
halves' pins face the pair's pin channel. The pairs stand back to back, and
the state macro stands MY at the east end with its pins facing the east strip.
The logic lies in the band under the row and in the east strip.

The floorplan script lays the row out by the base's rules: a pin channel of
10.152 um inside a pair, a back gap of 0.05 um between pairs and before the
state macro, and each macro's origin snapped up to the 0.054 um site grid.
Since 16.72 um is not a whole number of sites, the channels come out
10.172 um wide and the back gaps 0.074 um. The east strip is 11.556 um, 26
sites more than the base's 10.152 um (see below).

=========================  ====================  ====================================================
Figure                     Derivative            Derivation
=========================  ====================  ====================================================
Macro row                  191.464 um            9 x 16.72 + 4 x 10.172 + 4 x 0.074
Core width                 203.040 um            191.464 + 11.556, snapped up to the site grid
Core height                66.420 um             246 rows of 0.27 um
Die                        203.580 x 66.960 um,  a margin of one row (0.27 um) on every side,
                           13,631.7 um2          9.3 um2 under the limit
Macro row's south edge     24.672 um             core top 66.69 less 42, snapped down to the
                                                 0.048 um M4 grid
Rows under the macros      23.3 um               24.402 um of core less the 1.08 um halo
=========================  ====================  ====================================================

The row count and the margin are set by the top. Two slices stack on each
side of the spine, and the top's floorplan stands the north slices on the
least common multiple of the 0.27 um rows and the slice's 0.048 um M4 pin
pitch, 2.16 um, so that every row meets its site and every pin its track. A
slice height off that grid moves the north slices up to the next step.

===============  ===========  =============  ===============  =================================
Rows, margin     Die height   2.16 um steps  Slice die area   Outcome
===============  ===========  =============  ===============  =================================
244, 0.54 um     66.96 um     31             13,667.9 um2     over the die area limit
245, 0.54 um     67.23 um     31.125         13,723.0 um2     over the limit, off the grid
246, 0.27 um     66.96 um     31             13,631.7 um2     55.81% at the start
247, 0.27 um     67.23 um     31.125         13,686.7 um2     over the limit, off the grid
===============  ===========  =============  ===============  =================================

Only 246 rows with a margin of one row meet the grid and the die area limit.
Off the grid, the north slices would stand at 69.12 um and the top's die
would be 136.35 um tall. Even with the first build's narrower core
(201.636 um), 245 rows and the base's margin would have made the top
62,555 um2, over its limit.

The first build of the derivative had the base's east strip. Its cells took
3551.4 um2, the scan flops added 386.0 um2 and the taps 61.9 um2, which
started placement at 56.55% of 201.636 x 66.420 - 6320.2 = 7072.5 um2, but
with the spare cells and the lock-up latches the floorplan check read 57.25%
on the stitched design, over its bound of 57%. With 26 more sites the free
area is 203.040 x 66.420 - 6320.2 = 7165.7 um2, and the second build started
at 55.81% and stood at 56.50% (4048.7 um2) after stitching. The bound leaves
35.8 um2 above that, 0.9% of the cell area, and the die area limit leaves
9.3 um2, room for no more than two further sites across.

The 60.6 um2 do not come from the constraints or the wrapper's text. Each
depth bank's address and enables drive two macro pins, and that load makes
synthesis draw the resident buffer anew, within its usual 2% either way
(run record of the wide derivative, section The slice's extra area). A
second draw would have recovered 61.9 um2 but held 1,135 hold cells in the
slice, over its cap of 1,000, so the first draw and its headroom stay.

The top stacks two slices of 66.96 um, so its die is 133.92 um tall. The
spine's width was set by the first netlist of the derivative's top: the width
that the cells need at 56%, (cells + scan flops) / 0.56 / die height, or the
width that the 471 south pins need at every second track of M5 and M7,
471 / (1 / 0.096 + 1 / 0.128) = 25.8 um, whichever is more, with two halos of
0.864 um, snapped up to the site grid. That netlist held 3452.2 um2 at
synthesis and 487.5 um2 more with scan flops, so the cells needed
(3452.2 + 487.5) / 0.56 / 133.92 = 52.53 um and the spine is 54.270 um wide.
The die is 2 x 203.580 + 54.270 = 461.430 um wide, 61,794.7 um2, 349 um2
under the limit. The width is now frozen, as the base's is, so that a later
netlist keeps the outline and the pins. Revision 0x05's netlist (3458.1 um2,
and 487.9 um2 with scan flops, in the build of commit 76ea191) fills 56.08%
of the spine's rows at the start of placement, against the bound of 57%.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The slice has the base's 298 signal pins on M4 along its east edge, which is
66.96 um long instead of 118.26 um. At the kit's M4 pitch of 0.048 um the
edge has 1,395 tracks against 2,464, so the pins take one track in 4.7
instead of one in 8.3 and leave 1,097 tracks (79%) free. Behind the pins every
port's wire runs west on M4 or M6, the only horizontal layers over the macro
row. The first global route of the derivative used 47 to 54% of the
horizontal layers' tracks and 21 to 42% of the vertical ones, so the slice
keeps only 5% of M4 and M6 back for the router's detours.

The top's pins stand at the two ends of the spine on M5 and M7, at every
second track, inside the halos and 0.2 um clear of the M5 and M7 supply
straps. The 52.542 um between the halos then give about 313 positions on M5
and 234 on M7 at each end. The south end takes 471 of them and the north end
173, the ports of the base (section Pins).

The clearance around the straps takes about 43% of the 547 positions on M5
and 410 on M7 that the tracks alone would give, so the south end's pins need
about 45 um between the halos. The floorplan's rule of 25.8 um counts no
strap. The spine holds the pins only because its cells set its width, and a
netlist about 14% smaller would leave them short of positions
(*Seiad-HIZ design review*, W10).

The derivative has its own pin tables, ``flow/pins/hiz_slice_wide.pins`` and
``flow/pins/hiz_wide.pins``, which ``scripts/pin_table.py`` writes once from
the first abstract of each level at this outline. Until then the floorplan
places the pins by rule: the slice's ``clk`` at the middle of its east edge
and the other ports along that edge, the top's ``clk`` at the middle of the
spine's south end and the other ports at the spine's two ends. Once a table
exists, ``make check-pins`` holds the level to it as in the base.

Wires to the far pair
~~~~~~~~~~~~~~~~~~~~~

The ports and the clock pin stand on the east edge, so the long wires run east
and west. The farthest pair (bank 0, x 0.27 to 43.88 um, channel at 17.0 to
27.2 um) is about 180 um from the spine edge, against about 100 um in the
base. The delays below are a static timing estimate at SS of a chain of SLVT
buffers on a wire with the platform's mean M4 and M5 values (19.8 ohm/um,
0.181 fF/um, distributed), from the first buffer's input with a 30 ps slew
to the far pin.

=============  ==========================  ===============  ==============
Wire           Repeaters                   Delay            Slew at the
                                                            far pin
=============  ==========================  ===============  ==============
100 um, base   ``BUFx6f``, 2 of 50 um      57.9 ps          28.7 ps
180 um         ``BUFx6f``, 1 of 180 um     76.9 ps          167.7 ps
180 um         ``BUFx6f``, 2 of 90 um      83.2 ps          57.6 ps
180 um         ``BUFx6f``, 3 of 60 um      95.4 ps          34.6 ps
180 um         ``BUFx4f``, 4 of 45 um      124.2 ps         32.2 ps
=============  ==========================  ===============  ==============

A crossing of the slice with clean slews costs about 95 ps, 40 ps more than
in the base and a tenth of the cycle, and every crossing starts and ends at a
register. Each bank has its own enable, write, address and write-data
registers (``u_bank.g_bank[n]``), which drive only its two macros. The read
data of every bank meets in one read register (``read_data``), and the return
register (``ret_data_q``) takes it for the port. Each pair's address, write
data and read data thus cross the slice once, and no port's budget reaches
the far pair.

In the first placement of the derivative each bank's ``bank_wdata`` stood in
its pair's channel (medians at x 24.4, 65.5, 109.1 and 149.0 um). The placer
put the nine control registers of banks 0 to 2 together by bank 2's channel
(x 107.9 to 112.1 um), beside the row logic that loads them, so their wires to
the far pair are about 90 um long. ``read_data`` spread over x 18.6 to
130.9 um and ``ret_data_q`` over 144.1 to 162.6 um. At SS with ideal clocks
and placement parasitics, that placement read +455.5 ps on the far pair's
read paths (bank 0's ``u_macro_high/rd_out[42]`` to ``read_data[106]``) and
+645.5 ps on its write paths (bank 0's ``bank_ce`` to ``u_macro_low/ce_in``).
It found no path from an input to the far pair or from the far pair to an
output.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grids are the base's (section Power grid and IR drop), drawn over the new
outlines. The slice's counts come from the power grid of the derivative's
second build, and the top's are derived for a die of 461.430 x 133.920 um.

=====================  ===============  ================  ==================  ==================
Straps                 Pitch, offset    Direction         Derivative, each    Base, each net
                                                          net
=====================  ===============  ================  ==================  ==================
Slice M5               5.4, 3.18 um     vertical          37 VDD, 38 VSS      21
Slice M6, the pins     5.4, 0.513 um    horizontal        13, 203.040 um      22, 114.264 um
                                                          long                long
Top M7                 5.4, 1.0 um      vertical          86, of which 38     49, of which 21
                                                          over each slice     or 22 per slice
Top M8                 6, 4.0 um        horizontal        22                  12
Top M9, the pins       6, 4.0 um        vertical          76 VDD, 77 VSS      13
=====================  ===============  ================  ==================  ==================

The top's M7 straps run over the whole die. Over each slice instance the top's
grid puts a row of M6 to M7 vias (0.078 um cut pitch) wherever an M7 strap
crosses a slice's M6 pin of the same net. Each of the 13 pins of a net is
crossed by 38 straps, which makes 494 via rows a net for each slice, against
about 470 in the base.

The limit of 3% a rail is split 1.0% in the slice and 2.0% at the top, as in
the 1.2 GHz grade, because nine 256x64 macros count 18 mW a slice against
14 mW and the top's grid carries all four slices' current. Scaled from the
base's release 1.2 readings by power alone, the slice would read about
0.42 x 36.1 / 32.1 = 0.47% and the top about 1.35 x 150.8 / 134.8 = 1.51%,
over the base's 1.5% share. These are estimates, since the grids' shapes
differ from the base's.

The slice's own sign-off then read 47.69 mW, not 36.1 mW, because the
macros' Liberty views charge a 256x64 macro the access power of a 256x128
one and a depth access reads both halves of its bank. With the base's M8 and
M9 pitch of 20 um the top read a static drop of 3.22%, worst at the slices'
middles. The derivative's top therefore repeats its M8 and M9 straps every
6 um. Those layers carry no signal. The sign-off figures of both levels are in
the README.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters, their cells and their rules are the base's (section Spare
cells). Only the sites change, and each cluster is centred on the middle of
its region and takes the registers of every module of its level.

In the slice six clusters stand along the band under the macro row, on
regions 33.93 um wide and 24 um tall, and a seventh in the east strip beside
the state macro, on a region 11.88 x 43 um. A register in a corner is
(16.97^2 + 12^2)^0.5 = 20.8 um from a band cluster's centre and
(5.94^2 + 21.5^2)^0.5 = 22.3 um from the strip's. The registers in the pin
channels remain the exception, served from the band below each mouth.

At the top a row of the spine ends 54.270 / 2 - 0.864 = 26.3 um from the
centre line, so the base's single column of clusters down the middle would
leave a ``desc_*`` register at a row's end past the 25 um reach. The spine
therefore takes two columns of four clusters, on regions 27.135 um wide and
33.48 um tall, which bring every register within
(13.57^2 + 16.74^2)^0.5 = 21.5 um of a centre. The eight clusters take about
50 um2, about 1.1% of the top's cell area (an estimate).

Clock trees of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees and the SRAM branch are the base's (section Clock trees). The
slice's clock pin still stands at the middle of its spine edge, but its
farthest sink is now about 204 + 33 = 237 um of wire away, against about
174 um in the base. The first clock tree of the derivative's slice, in its own
run with the constraints' driving cell at the port, read as follows at the
hold stage.

==================================  ==============================  ==============================
Figure                              Base, release 1.2 slice flow    Derivative, first build
==================================  ==============================  ==============================
Registers at SS                     203.6 to 228.2 ps, mean 219.4   211.1 to 245.6 ps, mean 234.1
SRAM clock pins at SS               204.8 to 208.6 ps, 12.8 ps      214.4 to 220.1 ps, 17.1 ps
                                    ahead of the mean               ahead of the mean
Skew inside the slice, SS and FF    24.6 ps, 23.8 ps                34.5 ps, 26.6 ps
Register mean and SRAM lead at FF   132.5 ps, 7.4 ps                149.3 ps, 13.6 ps
Register mean at SS, final          207.9 ps                        226.7 ps
SRAM channels                       three                           five, 14.9 to 19.5 ps ahead
                                                                    when the tree was built
==================================  ==============================  ==============================

* The slice's latency in the top cannot be read off its own run. The base
  slice's lies 29.9 ps under its own run's final mean (178.0 against
  207.9 ps), but the derivative's lay 17.0 ps under it (219.9 against
  236.9 ps) in the flat analysis of its first routed top, whose spine leaves
  had aimed at 197 ps on the base's difference. The spine's leaves now aim at
  220 ps.
* The slice's tree reaches 63 um more wire than the base's and takes one more
  buffer level, about 20 ps at SS, and the longer wire adds about 10 ps. The
  derivative's slice latency budget is therefore the base's 200 ps plus
  30 ps, 230 ps. The first budget of 210 ps rested on the base's difference
  above and was missed by the first routed top (219.9 ps).
* The latest slice sink then arrives at 230 + 230 + 40 = 500 ps at most,
  which leaves 100 ps under the 600 ps limit. The flat skew does not depend
  on the latency and stays 40 + 10 + 10 + 20 = 80 ps at the planned spreads.
* The skew inside the slice, 34.5 ps at SS, is within its 40 ps.
* The top's trunk from ``clk`` to the die's centre is 67 um instead of
  118.5 um, and each branch runs about 27 um across and 33.5 um up or down to
  its slice pin, against about 75 um in the base.

=========================================  ===========================  ==================================
Figure                                     Budget                       Derivative
=========================================  ===========================  ==================================
Top ``clk`` port to each slice clock pin   220 ps, the four within      figure from the first clock tree
                                           10 ps
Slice latency in the four placements       230 ps, spread under 25 ps   figure from the first clock tree
Flat skew at SS and FF                     within 100 ps, 90 ps         figure from the first clock tree
                                           planned
Insertion at SS                            at most 600 ps               figure from the first clock tree
=========================================  ===========================  ==================================

The early tap of the primitive port and the spine's tap of the top stand
behind chains of delay cells that set their aims, 11 and 9 cells long in
the derivative. A hold check between the two taps, such as a path from a
queue entry on the early tap into a triangle register on the spine's tap,
keeps the 5% derate of both chains at FF, about 29 ps, and with chains of
their own the top's hold repair put 422 cells on such paths. The
derivative's taps therefore share their first 8 delay cells after the die's
centre, and each keeps the rest (3 in front of the spine's tap, 1 in front
of the early tap) to reach its aim. The shared cells give back about 9 ps
of derate at FF, and the top of release 1.5 held 844 hold cells in all,
270 of them on functional paths (run record of the derivative top's hold
cells). The
base's taps share none.

The SRAM branch keeps its band of 10 to 20 ps ahead of the register mean at
SS, aimed at 15 ps.

* The upper bound is still half of the slice's 40 ps. In the first tree the
  registers spread 23.0 ps ahead of their mean, and the earliest SRAM pin
  (214.4 ps) stood 3.3 ps after the earliest register.
* FF kept 13.6 ps of the 17.1 ps lead in the first tree, but the final
  stage of the slice flow on the final outline keeps only 5.8 ps of 14.4 ps
  at FF (the base 11.3 of 17.2 ps). No check holds the lead at FF, and hold
  at FF is met by the delay cells. The lead costs setup only into the
  SRAMs, whose paths kept +419.9 ps or more in the first placement.
* Hold at the SRAM inputs is met by delay cells as before. The enable, write
  and address of a bank now reach two macros of 74 inputs each, so a slice
  has 9 x 74 = 666 SRAM inputs against 626, and the budget at two cells an
  input is 1,332 delay cells (an estimate). The caps of the 1.0 GHz grade,
  1,000 hold cells in the slice and 900 at the top, hold for the derivative
  as well, so hold repair must keep about one cell an SRAM input. The final
  stage of the slice flow holds 658 at the SRAM inputs and 932 in all. The
  top's count, with its two taps sharing delay cells (below), is in the
  table of targets (*Seiad-HIZ*, section Targets and results).
* The nine macros form five channels (the four pairs and the state macro)
  along about 170 um of the branch's trunk. Before their leaves were sized
  they arrived 22 ps apart, and a leaf's size moves a channel in steps of
  several ps. The derivative's leaves may therefore also take the LVT twins
  of the leaf sizes (``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``).
