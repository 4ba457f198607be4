First synthesis and the resident buffer size
============================================

Both levels were synthesized at the SS corner with every register kept, as
the flow synthesizes them (``make synth``), and the cells were counted by unit
with ``scripts/cell_report.py``. The slice was synthesized at 12, 13 and 14
resident words to set ``RESIDENT_WORDS`` by the sizing rule of the
specification (the value within 8 to 14 nearest 24,000 cells).

======================  ======  ======  ======
Slice unit              12      13      14
======================  ======  ======  ======
resident buffer         12,773  13,512  15,433
bank controller         4,180   4,373   4,424
slice port              2,432   2,441   2,442
plane evaluator         2,027   2,031   2,023
command sequencer       37      37      37
partition glue          1,155   1,268   1,283
total                   22,604  23,662  25,642
flops                   5,125   5,296   5,468
SLVT cells              1,985   2,233   3,481
======================  ======  ======  ======

The step from 13 to 14 words costs 2,000 cells, twice the step from 12 to 13,
because synthesis needed SLVT cells and larger gates in the merge loop to hold
1000 ps at 14 entries. ``RESIDENT_WORDS`` is 13.

======================  ======  ======
Top unit                cells   flops
======================  ======  ======
rasterizer walk         7,706   1,137
core control            3,401   1,049
readout sequencer       3,331   1,255
primitive queue         2,537   2,084
rasterizer setup        1,679   416
spine                   937     511
APB registers           495     237
reset synchronizers     9       6
top glue                837     0
total                   20,932  6,695
======================  ======  ======

The top is 4,800 cells over its estimate of 16,100. The rasterizer walk holds
its 27 corner tests as carry-save rows, which costs area but keeps the edge
stepping to one row of full adders a cycle. The specification's sizing section
carries the corrected planned size.

Synthesis reports its slack with ideal clocks and fan-out wire estimates,
before any repair: -31 ps for the slice at 14 words and -102 ps for the top.
Both levels meet 1000 ps after placement and repair (see the placement record).
