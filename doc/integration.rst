Seiad-HIZ integration
=====================

Seiad-HIZ builds the HiZ buffer of a mobile GPU's binning pass for render
targets of up to 2048x1024 pixels, and streams it to the render pass on its
readout port. You receive it as one hard block, ``hiz``, which contains four
placed copies of the slice partition ``hiz_slice`` and 20 SRAM macros. Its
ports and registers are specified in *Seiad-HIZ interface*, and its budgets
and floorplan in *Seiad-HIZ specification*. This page tells you how to place,
connect, time, power and program the block. The block also comes in a
1.2 GHz speed grade with the same outline and pins (section The 1.2 GHz speed
grade).

The block is signed off, and its known limits stand at the end of this page.
Each measured figure names the run that gave it. The *release run* is
``make signoff`` with the release bars on commit 4054734 (*Seiad-HIZ*,
section Release 1.8), which rebuilds the slice and the top of each product,
signs off all six configurations and runs the project's own checks of each
build. The *release flat checks* are its flat checks (``make check-flat``)
on the netlists and parasitics of both levels' sign-off runs. Figures that
the table of targets gives (*Seiad-HIZ*, section Targets and results) come
from the same run and are not repeated here.

Outline and pins
----------------

The block is a rectangle of 262.116 x 237.060 um. A spine of top-level logic,
31.428 um wide, runs north to south through the middle. Two slices of
115.344 x 118.260 um stand on each side of it, the west ones drawn R0 and the
east ones mirrored (MY), and the north slices stand 0.54 um above the south
ones. Every signal pin lies on the north or south edge within the width of the
spine, on M5 and M7 at least two tracks apart. The east and west edges carry
no pins. The positions in the table are those of the release run's LEF,
which gives each pin's exact position and layer. Against release 1.0, 593 of
the 644 signal pins moved within their groups, by 4.9 um at the median and up
to 28 um, and 300 changed between M5 and M7, so take them from the new LEF.

From release 1.1 on, the pins are held. Every later revision draws them from
a table written from release 1.1's LEF, and its own LEF is checked against
that table shape for shape, so the LEF that you took for release 1.1 stays
valid and you do not need to take it again. In the pin-table run (commit
09ee173, both levels rebuilt to their views) the LEF of the block and that of
the slice matched their tables in every pin, 646 of 646 and 300 of 300
(*Seiad-HIZ specification*, section Pins).

=======================================  =====  ======  ====================================
Ports                                    Edge   Pins    Layers and position
=======================================  =====  ======  ====================================
``clk``                                  south  1       M5, at the middle of the edge
                                                        (x = 131.052 um)
``apb_clk``, ``rst_n``, ``apb_rst_n``    south  3       M5 and M7, x = 124.6 to 131.4 um
``prim_*``                               south  386     M5 and M7, x = 115.9 to 145.9 um
``apb_p*``                               south  81      M5 and M7, x = 127.2 to 145.9 um
``rdo_*``                                north  131     M5 and M7, x = 117.9 to 144.6 um
``scan_*``                               north  42      M5 and M7, x = 116.1 to 145.9 um
``VDD``, ``VSS``                         top    13, 13  M9 straps over the whole die
=======================================  =====  ======  ====================================

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid, so
no layer above it is free. Route your nets around the block, not over it, and
bring each port group to its end of the spine.

Clocks
------

The block has two clocks with no phase relation between them.

===========  ==========  ============================================  ===========================
Clock        Period      Use                                           Mean insertion at SS
===========  ==========  ============================================  ===========================
``clk``      1.000 ns    core, primitive port, readout port            393 ps
``apb_clk``  5.000 ns    APB registers                                 205 ps
===========  ==========  ============================================  ===========================

The mean insertions in the table are those of the top's sign-off in the
release run, over all of the core's registers. The port budgets count from
the register nearest that mean. ``clk`` enters at the middle of the south
edge. A trunk climbs the spine to the middle of the die and splits into
equal branches to the four slice clock pins. Each slice adds 182.6 ps to the
mean of its registers and SRAM clock pins in all four placements. The spine's registers stand near the slices' mean, and the
primitive queue's registers, which hold the port register and the queue
entries, lead it on a tap of their own and pull the top's mean down. In the
release flat checks at SS the top's registers take ``clk`` 392.7 ps after
the port on average, and each slice's registers and SRAM clock pins 406.6 to
406.9 ps. A flat timing query on the same netlists and parasitics, which is
not one of the project's checks, puts the primitive queue's 2,084 registers
at 385.1 ps on average and the top's other registers at 396.3 ps, against
406.8 ps for the slices' registers.
The arrivals at the slice clock pins, the latest core sink and the skew over
every core flop and SRAM clock pin are those of the table of targets.
``apb_clk`` serves only the APB registers at the south end of the spine.

Drive each clock port directly from your tree. The block's registers see the
clock about 393 ps after the ``clk`` port, so allow for that insertion when you
balance your tree against the block. The timing views carry the built delays,
so time the ports against them and not against ideal clocks. The command
handshake needs ``clk`` to run while a command is pending, and an ``apb_clk``
period longer than three ``clk`` periods.

Port timing
-----------

Each budget below is your share of the cycle, outside the block, for both the
input and the output delay of the ports named. The block's share is the rest
of the cycle. Budgets count from the mean clock arrival at the block's
registers, and the least delay is zero in every case. The block was timed with
each input driven by a ``BUFx4_ASAP7_75t_R`` and each output loading 5 fF, so
keep your drivers at least that strong and your loads no larger.

=============================  ===========  ================================
Ports                          Clock        Your share of the cycle
=============================  ===========  ================================
``prim_*``                     ``clk``      500 ps
``rdo_*``                      ``clk``      450 ps
``apb_p*``                     ``apb_clk``  2.0 ns, which is 40% of 5 ns
scan bits 0 to 18 in func      ``clk``      400 ps
scan bit 19 in func            ``apb_clk``  2.0 ns
every port in shift            both         4.0 ns, which is 40% of 10 ns
=============================  ===========  ================================

``apb_prdata`` and ``apb_pslverr`` are decoded within the access phase from
``apb_paddr`` and the stored registers, and ``apb_pslverr`` also from
``apb_psel``, ``apb_penable``, ``apb_pwrite`` and ``apb_pwdata``, so these
inputs reach those outputs through the block. With 2.0 ns outside at each
end, such a path keeps 1.0 ns of the 5 ns period inside the block. The top's
sign-off in the release run has such paths at +161.4 ps of setup at SS, the
least of them from ``apb_paddr[9]`` to ``apb_prdata[14]``, and at +42.0 ps
of hold at FF, the least of them from ``apb_penable`` to ``apb_pslverr``.
Every other output comes from a register. ``rst_n`` and
``apb_rst_n`` are asynchronous and are bounded to 1.0 ns from the port to the
reset synchronizers.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Their pins are 13 straps of each net
on M9, 1.6 um wide and 20 um apart, which run over the full height of the die.
Connect every M9 pin to your grid.

Inside, an M8 mesh of the same width and pitch lies under the M9 straps. M7
straps, 0.544 um wide at a 5.4 um pitch, cover the whole die and reach down
through vias to each slice's own supply pins, which are M6 straps 0.288 um
wide at a 5.4 um pitch. The spine's rows take their supply from M1 and M2
rails under M5 and M6 straps. You never connect to the slices directly.

The block's static IR drop stays within 3% of the supply per rail, measured
from its M9 pins. The limit is split evenly, 1.5% for the top level and 1.5%
inside each slice, because the drops of the two levels add.

==========================  =======  ======================  ===============================
Drop                        Limit    Measured                Run
==========================  =======  ======================  ===============================
slice, from its M6 pins     1.5%     0.42%, the worse rail   release sign-off of the slice
top, from the M9 pins       1.5%     1.35%, the worse rail   release sign-off of the top
==========================  =======  ======================  ===============================

The drop of your grid up to the M9 pins comes on top, and you must budget it
on your side. The slice's drop analysis counts each ``fakeram_256x128`` at
3 mW and each ``fakeram_256x64`` at 2 mW, as the specification assumes. On
the sustained workload each slice draws 32.10 mW at TT, 28.1 mW of it in its
SRAMs, and the top's own logic 6.6 mW, so the block draws about 135 mW
(release sign-off of the slice and of the top). The top's power and IR drop
count each slice at 32.09 mW. The SRAM figures rest on the macros' typical-only
views and are estimates.

Resets
------

``rst_n`` resets the core and ``apb_rst_n`` the APB registers. Both are active
low. You can assert either at any time, alone or together, and release them in
any order. Assertion takes effect asynchronously and release is synchronized
inside the block, so your release need not be timed to the clocks.

For the core domain:

1. ``rst_n`` may also rise with ``clk`` stopped. The core then leaves reset a
   few cycles after ``clk`` starts. Most of the core's flops reset
   synchronously, so a reset taken while ``clk`` is stopped empties the block
   only once ``clk`` starts. ``prim_ready``, ``rdo_valid`` and
   ``STATUS.core_reset`` follow the fall of ``rst_n`` at once, with or
   without ``clk``.
2. Release ``rst_n`` and allow 4 ``clk`` cycles before the first transfer.
   ``prim_ready`` and ``rdo_valid`` stay low until the core is out of reset in
   every slice.
3. A core reset empties the block and marks the HiZ contents invalid, so
   bring the block into use again as described under Software sequence.

For the APB domain:

1. Release ``apb_rst_n`` with ``apb_clk`` running, and allow 4 ``apb_clk``
   cycles before the first access. ``apb_pready`` stays low until then.
2. ``TARGET``, ``CLEAR`` and the W1C bits of ``STATUS`` are back at their
   reset values, and the HiZ contents are as they were. A command that was
   pending may or may not have run, and nothing records which, so write it
   again if you need it.

Test mode and scan
------------------

In functional use, tie ``scan_en`` and ``scan_mode`` low. For scan shift, hold
both at 1, hold ``rst_n`` and ``apb_rst_n`` high, and run both clocks at
10.0 ns. With ``scan_mode`` high the reset synchronizers are bypassed, so the
resets act on the flops directly. Every flop is on one of 20 chains except
the ten with an asynchronous clear (the reset synchronizers, the spine's
core-alive level, ``prim_ready``, ``rdo_valid`` and the request to the
core) and the spare flops, 42
at the top and 42 in each slice, whose clocks are tied. Every clock gate is
open while ``scan_en`` is high. ``scan_out`` uses the same bit as ``scan_in`` for the two
ends of each chain.

=====================  ===========  ====================================  ===================================
``scan_in`` bits       Clock        Chains                                Flops
=====================  ===========  ====================================  ===================================
4s+3 to 4s             ``clk``      the four chains of slice s (0 to 3)   1,323 on bit 4s, 1,324 on each of
                                                                          the other three
18 to 16               ``clk``      the top's three core chains           2,151 on bit 16, 2,152 on bits 17
                                                                          and 18
19                     ``apb_clk``  the APB chain                         238
=====================  ===========  ====================================  ===================================

The lengths are those of the chain files of the release run
(``build/hiz/scan_chains.txt`` and ``build/hiz_slice/scan_chains.txt``), which
also list each chain's flops in shift order and its lock-up latches, 34 in
each slice and 18 in the top. Each flop takes the previous flop's inverted
output, so a bit is inverted once at every stage. Your pattern tool must read
the chains from these files.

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

To read the HiZ buffer out, write code 3 (``READ``) to ``COMMAND``. The render
pass receives ``WIDTH`` x ``HEIGHT`` beats, with ``rdo_last`` on the final
one, and ``STATUS.busy`` falls after it. The readout reflects every primitive
accepted before the core took the command. If you need the command at an
exact point of the stream, hold ``prim_valid`` low from that point until
``pending`` has fallen. While the readout is issued the primitive port is held
off, so the render pass must keep ``rdo_ready`` up or binning stalls with it.
Run a ``CLEAR`` before the next frame.

To read the event counters, write code 4 (``SNAPSHOT``) to ``COMMAND``, wait
for ``pending`` to fall and read ``PRIMS`` to ``LAT_MAX``. All six values come
from one core cycle.

Refusals and dropped commands are handled as follows.

==================================  ===================================  ==========================================
Seen                                Cause                                What to do
==================================  ===================================  ==========================================
``apb_pslverr`` on ``COMMAND``      a command is pending, the core is    wait for ``pending`` or ``core_reset`` to
                                    in reset, or the code is unknown     fall and write again, or correct the code
``apb_pslverr`` on ``TARGET``       a command is pending, or the size    wait for ``pending`` to fall and write
                                    is out of range                      again, or correct the size
``apb_pslverr`` on ``CLEAR``        a command is pending                 wait for ``pending`` to fall and write
                                                                         again
``STATUS.dropped``                  a core reset dropped a command       write 1 to clear it, run a ``CLEAR`` and
                                    before it was acknowledged           send the frame again
``STATUS.refused``                  a ``READ`` while ``valid`` was 0,    write 1 to clear it, run a ``CLEAR`` and
                                    after a core reset                   send the frame again before reading
==================================  ===================================  ==========================================

Hand-off views
--------------

``make handoff`` builds every view below from the final routed database of
each level, each view in a session of its own. The paths are under the build
folder, ``build`` unless you set ``BUILD``. The slice's own views, under
``build/hiz_slice/views``, serve the assembly of the top, and you do not need
them.

===========  =================================  ===========  ==============================================
View         Path                               Corner,      How it is made
                                                mode
===========  =================================  ===========  ==============================================
GDS          ``build/hiz/6_final.gds``          n/a          the top's routed DEF streamed with the cells'
                                                             layouts, and the slices' own GDS merged in
LEF          ``build/hiz/views/hiz.lef``        n/a          abstract of the final database, every layer
                                                             that the block uses closed over its area
Liberty      ``build/hiz/views/hiz.SS.lib``,    SS, TT, FF   one timing model per corner, each written in
             ``hiz.TT.lib``, ``hiz.FF.lib``     in func      a session with that corner's libraries, from
                                                             the functional constraints without a driving
                                                             cell on the clock, with extracted parasitics
netlist      ``build/hiz/views/hiz.v``          n/a          Verilog of the final database with the scan
                                                             chains stitched, fillers and taps left out
SPEF         ``build/hiz/views/hiz.SS.spef``,   SS, TT, FF   parasitics extracted once by the kit's only
             ``hiz.TT.spef``, ``hiz.FF.spef``                set of extraction rules, so the three corners
                                                             hold the same values
SDC          ``build/hiz/views/hiz.func.sdc``,  func, shift  the constraints of each mode as read on the
             ``hiz.shift.sdc``                               final design with its built clock trees
===========  =================================  ===========  ==============================================

The SRAMs are abstract macros of the kit and have no layout of their own, so
they stay empty cells in the GDS. Their timing views are typical only, and the
block's timing derates them by 10%, so the Liberty arcs through them are
estimates.

``make signoff`` times the paths that cross the slice boundary both flat in
the top and through the slice's timing views (``make boundary-timing``),
and judges the flat slack. On the layouts of the release run the view reads
within 5 ps of the flat figure: setup at SS +1.26 ps into a slice and
-2.46 ps out of it, hold at FF -1.10 ps into a slice and +1.15 ps out of it
(view less flat). The block's own timing views are written the same way, one corner a session and without a driving
cell on the clock. They were not compared against flat timing in a chip, so
check flat any path of yours into or out of the block with a few ps of slack.

Revisions
---------

Every product reads revision 0x05 in ``ID`` (0x48495A05, *Seiad-HIZ
interface*, section Revisions). Its top is a new layout of each product,
built from the RTL with no ECO, and its slices keep their release 1.6
layouts. The hand-off views of revision 0x05 are therefore the ones that
``make handoff`` writes for the top of each product: those of section
Hand-off views for the 1.0 GHz grade, and those of sections The 1.2 GHz
speed grade and The wide derivative with ``GRADE=1200`` and
``VARIANT=wide``. No separate revision views are written.

In every product the outline and the pins are those of release 1.6, from
the same pin tables, and ``make check-pins`` holds each LEF to them. Earlier
revisions (0x02 and 0x03) were changes of the release 1.x tops, and their
views are built at commit 310a0f8 (release 1.6). Revision 0x04 was the top
of release 1.7, built at commit 5551341. Take revision 0x05's views in its
place: a ``COMMAND`` write taken as a short core reset falls can run on it
when ``apb_clk`` is slower than about six ``clk`` periods (*Seiad-HIZ
interface*, section Revisions).

The 1.2 GHz speed grade
-----------------------

The 1.2 GHz grade is the same block with ``clk`` at 0.833 ns. Its function,
ports, registers, reset and software sequences, scan modes and outline are
those described above, and it reads the same ``ID`` (0x48495A05) as the
1.0 GHz grade, so no register tells the two grades apart. The grade's
budgets are derived in *Seiad-HIZ specification*, section The 1.2 GHz speed
grade. Its sign-off
configurations read ``designs/hiz_slice_1200.json`` and
``designs/hiz_1200.json``, which ``scripts/grade_design.py`` writes from the
1.0 GHz grade's design descriptions with ``clk`` at 0.833 ns.

The grade shares the 1.0 GHz grade's LEF. Both grades draw their pins from
the same pin tables and keep the same outline, and ``make GRADE=1200
check-pins`` holds the grade's LEFs to those tables, so the LEF that you took
for release 1.1 serves both grades. In the grade's release run both LEFs
matched their tables in every pin (300 and 646), and each came out byte for
byte as the 1.0 GHz grade's.

Your side of each port budget keeps its time, so it is a larger share of the
shorter cycle.

=============================  ===========  ===============================  =====================
Ports                          Clock        Your share of the cycle          The block's share,
                                                                             after uncertainty
=============================  ===========  ===============================  =====================
``prim_*``                     ``clk``      500 ps, 60% of 833 ps            303 ps
``rdo_*``                      ``clk``      450 ps, 54% of 833 ps            353 ps
``apb_p*``                     ``apb_clk``  2.0 ns, 40% of 5 ns              2.97 ns
scan bits 0 to 18 in func      ``clk``      334 ps, 40% of 833 ps            469 ps
scan bit 19 in func            ``apb_clk``  2.0 ns                           2.97 ns
every port in shift            both         4.0 ns, 40% of 10 ns             5.97 ns
=============================  ===========  ===============================  =====================

``apb_clk`` stays at 5.000 ns, which is longer than three ``clk`` periods
(2.5 ns) as the command handshake requires. Scan shift stays at 10.0 ns on
both clocks. Crossings and the asynchronous resets keep their 1 ns bound. In
the grade's release flat checks at SS each slice's registers and SRAM clock
pins took ``clk`` 410.0 to 410.3 ps after the port on average, and the
top's registers 400.0 ps. The grade's latest core sink is in the table of
targets (*Seiad-HIZ*, section Targets and results).

``make GRADE=1200 handoff`` writes the grade's views beside the 1.0 GHz
grade's, with the same file names in the grade's build folders. The slice's
views serve the assembly of the grade's top.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Path
     - Against the 1.0 GHz grade
   * - GDS
     - ``build/hiz_1200/6_final.gds``
     - differs, from the grade's own netlist and layout
   * - LEF
     - ``build/hiz_1200/views/hiz.lef``
     - the same pins and outline
   * - Liberty
     - ``build/hiz_1200/views/hiz.SS.lib``, ``hiz.TT.lib``, ``hiz.FF.lib``
     - differs, timed at 0.833 ns with the grade's cells
   * - netlist
     - ``build/hiz_1200/views/hiz.v``
     - differs
   * - SPEF
     - ``build/hiz_1200/views/hiz.SS.spef``, ``hiz.TT.spef``, ``hiz.FF.spef``
     - differs
   * - SDC, func
     - ``build/hiz_1200/views/hiz.func.sdc``
     - differs in the period of ``clk``
   * - SDC, shift
     - ``build/hiz_1200/views/hiz.shift.sdc``
     - the 1.0 GHz grade's constraints, read on the grade's design
   * - scan chains
     - ``build/hiz_1200/scan_chains.txt``, ``build/hiz_slice_1200/scan_chains.txt``
     - differ in order and in their lock-up latches
   * - slice views
     - ``build/hiz_slice_1200/views``, ``build/hiz_slice_1200/6_final.gds``
     - differ, and the slice's functional constraints give its outputs 553 ps outside

Time a 1.2 GHz part with the grade's Liberty views only. The views of the
1.0 GHz grade carry its own timing, and its SS view from the release run
states a minimum period of 946.2 ps on ``clk``, which fails at 833 ps. Your
pattern tool must read the grade's own chain files, since the chains follow
the grade's placement.

The static IR drop limit is split afresh, because the top's grid carries the
four slices' current: 1.0% inside each slice from its M6 pins and 2.0% for
the top from the M9 pins to the slices' pins, 3% in all as before. The slice's
drop analysis counts each ``fakeram_256x128`` at 3.6 mW and each
``fakeram_256x64`` at 2.4 mW, the 1.0 GHz figures scaled with the clock.

=============================  =======  ====================  =================================
Figure                         Limit    Measured              Run
=============================  =======  ====================  =================================
IR drop, slice, from M6 pins   1.0%     0.50%                 grade's release sign-off of the
                                                              slice
IR drop, top, from M9 pins     2.0%     1.63%                 grade's release sign-off of the
                                                              top
Power of one slice             none     38.64 mW              grade's release sign-off of the
                                                              slice
Power of the block             none     162.5 mW              grade's release sign-off of the
                                                              top
=============================  =======  ====================  =================================

The top's power and IR drop count each slice at the power of the grade's own
slice sign-off run on the sustained workload. Power is reported at 1.2 GHz
with the leakage of the SLVT cells that the layout keeps, and like every power
figure on this page it is an estimate.

The wide derivative
-------------------

The wide derivative is the block for a slot at most 140 um tall. Each
256x128 depth bank is built from two ``fakeram_256x64`` macros that share the
address and enables, one holding bits 63 to 0 of the word and the other bits
127 to 64, so a slice holds nine macros and the block 36. The ports, function,
registers, clocks, modes, reset and software sequences and the timing budgets
at the ports are the base's, as described above. The derivative reads the
base's ``ID`` (0x48495A05), so no register tells the two apart. It exists at
1.0 GHz alone. Its floorplan and budgets are derived in *Seiad-HIZ
specification*, section The wide derivative.

You choose the derivative with ``make VARIANT=wide`` (the default is
``base``). Make refuses it together with ``GRADE=1200``. It builds into
``build/hiz_slice_wide/`` and ``build/hiz_wide/``, and
``make VARIANT=wide handoff`` writes its views there with the base's file
names.

The slice is 203.580 x 66.960 um and the block 461.430 x 133.920 um. Two
slices stand on each side of a spine 54.270 um wide, the west ones R0 and the
east ones mirrored (MY). The port groups keep their ends of the spine, with
``clk``, ``apb_clk``, the resets, ``prim_*`` and ``apb_p*`` at the south end
and ``rdo_*`` and ``scan_*`` at the north end. ``clk`` stands at the middle
of the south edge (x = 230.700 um), and every signal pin lies within
x = 204.4 to 256.8 um. The positions differ from the base's, so take them
from the derivative's LEF. Its pin tables are ``flow/pins/hiz_slice_wide.pins``
and ``flow/pins/hiz_wide.pins``, and ``make VARIANT=wide check-pins`` holds
each level's LEF to its table.

=============================  ==========================  ============================
Pins                           Layer and place             Count
=============================  ==========================  ============================
slice signals                  M4, east edge               298
slice ``VDD``, ``VSS``         M6 straps                   13, 13
block signals, south           M5 and M7, spine's end      471 (269 on M5, 202 on M7)
block signals, north           M5 and M7, spine's end      173 (103 on M5, 70 on M7)
block ``VDD``, ``VSS``         M9 straps over the die      76, 77
=============================  ==========================  ============================

The block's supply pins are M9 straps, 1.6 um wide, which repeat every 6 um
for each net over the full height of the die, against 20 um in the base, and
an M8 mesh of the same width and pitch lies under them. Connect every M9 pin
to your grid. M7 straps, 0.544 um wide at a 5.4 um pitch, reach down to the
slices' supply pins, which are 13 M6 straps of each net, 0.288 um wide at a
5.4 um pitch across the slice. The static IR drop limit is still 3% per rail
from the M9 pins, split 1.0% inside each slice and 2.0% for the top, and the
slice's drop analysis counts each ``fakeram_256x64`` at 2 mW.

======================  ==========================================  ==========================================
View                    Path                                        Made from
======================  ==========================================  ==========================================
GDS                     ``build/hiz_wide/6_final.gds``              the derivative's own netlist and layout,
                                                                    with the slices' GDS merged in
LEF                     ``build/hiz_wide/views/hiz.lef``            the outline and pins above
Liberty                 ``build/hiz_wide/views/hiz.SS.lib``,        one timing model per corner, in func
                        ``hiz.TT.lib``, ``hiz.FF.lib``
netlist                 ``build/hiz_wide/views/hiz.v``              the final database
SPEF                    ``build/hiz_wide/views/hiz.SS.spef``,       one extraction, as in the base
                        ``hiz.TT.spef``, ``hiz.FF.spef``
SDC                     ``build/hiz_wide/views/hiz.func.sdc``,      the base's constraints, read on the
                        ``hiz.shift.sdc``                           derivative's design
scan chains             ``build/hiz_wide/scan_chains.txt``,         the derivative's placement
                        ``build/hiz_slice_wide/scan_chains.txt``
slice views             ``build/hiz_slice_wide/views``,             the same kinds, named ``hiz_slice``
                        ``build/hiz_slice_wide/6_final.gds``
======================  ==========================================  ==========================================

Time the derivative with its own Liberty views, and let your pattern tool
read its own chain files. The slice's views serve the assembly of the
derivative's top, and you do not need them.

=============================  ================================  ======================================
Item                           Base                              Wide derivative
=============================  ================================  ======================================
Depth bank memories            one ``fakeram_256x128``           two ``fakeram_256x64``
Macros in a slice, the block   5, 20                             9, 36
Slice outline                  115.344 x 118.260 um              203.580 x 66.960 um
Block outline                  262.116 x 237.060 um              461.430 x 133.920 um
Die height goal                none                              70 um slice, 140 um block
IR drop share                  1.5% slice, 1.5% top              1.0% slice, 2.0% top
SRAM power for IR drop         3 mW per 256x128,                 2 mW per 256x64
                               2 mW per 256x64
Supply pins                    13 ``VDD``, 13 ``VSS`` on M9,     76 ``VDD``, 77 ``VSS`` on M9,
                               22 of each on M6 in a slice       13 of each on M6 in a slice
M8 and M9 pitch                20 um                             6 um
Pin tables                     ``flow/pins/hiz_slice.pins``,     ``flow/pins/hiz_slice_wide.pins``,
                               ``flow/pins/hiz.pins``            ``flow/pins/hiz_wide.pins``
Spare clusters                 7 in the slice, 7 in one column   7 in the slice, 8 in two columns
                               up the spine                      of four up the spine
Slice latency budget           200 ps                            230 ps
Depth bank wrapper             ``rtl/hiz_sram_256x128.sv``       ``rtl/wide/hiz_sram_256x128.sv``
Design descriptions            ``designs/hiz_slice.json``,       ``designs/hiz_slice_wide.json``,
                               ``design.json``                   ``designs/hiz_wide.json``
Sign-off configurations        ``signoff/hiz_slice.toml``,       ``signoff/hiz_slice_wide.toml``,
                               ``signoff/hiz.toml``              ``signoff/hiz_wide.toml``
=============================  ================================  ======================================

Known limits
------------

These limits hold for the delivered block.

* The SRAM macros have no layout and typical-only timing views, as described
  under Hand-off views.
* After an APB reset alone, a command that was pending may or may not have run.
* Power and IR drop figures are estimates. The SRAM macros' power comes from
  their timing views and from a planning figure of 3 mW for each 256x128 and
  2 mW for each 256x64 macro, and the sign-off count of 28.1 mW for a slice's
  five macros may include both.
* The scan chains pass through lock-up latches (``DLLx1``) where a chain
  leaves the flops of one clock gate. They add no shift cycle and no
  inversion, and your test program can treat each chain as the plain shift
  register of the chain table.
* An APB reset whose clear of the command code reaches the core within the
  setup time of a ``SNAPSHOT``'s copy edge can leave the next ``LAT_MAX``
  reading wrong once, but only if the core's copy of the code stays
  unresolved for about the setup slack of its path to ``LAT_MAX``
  (*Seiad-HIZ interface*, section Snapshots).

Every slice and every top of revision 0x05 reads ``SIGNOFF PASS`` in its
recorded sign-off run, and the sign-off pending list holds no row. The
README gives the release run and its figures.
