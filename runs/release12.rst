Release 1.2 base
================

The base of release 1.2 joins four changes to release 1.1: spare cell
clusters at both levels (run record of spare cells), revision cells for the
low byte of ``ID`` (*Seiad-HIZ specification*, section Revision cells), the
pins of both levels held from pin tables (run record of held pins), and the
SRAM branch trim and SLVT swap fixes (run record of the SRAM branch trim and
SLVT swap). Each was built and judged alone first. This record covers the
build that joins them, from the release 1.1 build folder with eight layout
threads, and the whole runs on it.

Joining them
------------

The joined build met every target but one on its first pass. The spare check
read a queue register 25.1 um from the nearest cluster centre at the top,
because the resynthesized top (the revision cells changed the APB registers)
placed the queue's later entries in the band of the ``setup`` cluster, whose
centre came from the setup registers alone::

    spares: FAIL reach: 6714 registers, 1 beyond 25 um, farthest 25.1 um (u_prim_queue.g_entry\[2\].stored\[233\]$_DFF_P_, cluster setup)

Counting the queue's registers toward that cluster moved the centre and left
another queue register 25.8 um away. The module means bunch up toward the
south end of their bands, so the top's clusters now stand in the middle of
their bands across the spine, which bounds every register at
(15.7^2 + 17.5^2)^0.5 = 23.5 um. The check then read 22.2 um.

The first whole run of the slice failed its bench, coverage, mutant, gate
simulation and power checks, because the slice's bench lists the top's RTL
files and did not list the revision wrapper, so the sign-off command gave the
bench no model of the tie cells::

    error run: the bench does not build: %Error-MODMISSING: rtl/hiz_revision.sv:14:5: Cannot find file containing module: 'TIEHIx1_ASAP7_75t_R'

With the wrapper listed, the slice's whole run passed. No layout changed.

The top's hold cells moved with the rebuilds, as the spread between runs
predicts: 651, 773 and 887 in three builds that differed only in the spare
clusters' places. The last build keeps 887, within the cap of 900, and is
the one recorded.

Results
-------

Release 1.1 is its release run (commit 6fd590a). Release 1.2 is the recorded
whole run of both levels (``signoff run --record``) and the project's own
checks on what those runs extracted.

==========================================  ==============  ==============
Figure                                      Release 1.1     Release 1.2
==========================================  ==============  ==============
Slice setup at SS, hold at FF, sign-off     +36.4, +4.4 ps  +49.1, +5.6 ps
Top setup at SS, hold at FF, sign-off       +49.3, +9.2 ps  +57.2, +10.0 ps
Flat setup at SS, hold at FF                +36.4, +7.0 ps  +44.4, +8.6 ps
Flat skew at SS and FF                      38.5, 35.6 ps   46.1, 43.2 ps
Insertion at SS and FF                      449.2, 292.2    453.9, 298.9
                                            ps              ps
Slice latency, spread                       178.3, 0.1 ps   182.6, 0.1 ps
Skew inside the slice                       35.4 ps         31.2 ps
Hold cells, slice                           790             764
Hold cells, top                             671             887
SLVT share, slice and top                   4.16%, 4.13%    4.29%, 3.22%
Standard-cell area, slice and top           4,197.4,        4,257.2,
                                            4,436.3 um2     4,421.3 um2
Spare area, slice and top                   none            0.99%, 0.99%
Farthest register from a cluster centre     n/a             23.2, 22.2 um
Slice power on the workload                 32.09 mW        32.10 mW
Block power on the workload                 134.8 mW        134.8 mW
IR drop, slice and top                      0.39%, 1.35%    0.42%, 1.35%
Pins against the release 1.1 tables         n/a             300 of 300,
                                                            646 of 646
==========================================  ==============  ==============

Hold cells by cause (``make <level>-hold-causes`` on the final databases):

=========================  =====  =====
Cause                      Slice  Top
=========================  =====  =====
SRAM inputs                591    0
Input ports                147    371
Scan links within a gate   13     77
Functional paths           13     439
Total                      764    887
=========================  =====  =====

The power figures include the spares' leakage, since sign-off counts every
placed cell of the final netlist. They rest on the SRAMs' typical-only views
and planning figures, so they are estimates.

What was not checked
--------------------

The slice's spares have not been used by an ECO. The top's shift-mode setup
is recorded with revision 0x02 (run record of revision 0x02 in metal).
