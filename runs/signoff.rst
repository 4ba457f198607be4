Whole sign-off runs
===================

Each entry is a whole run of the sign-off command (no ``--only``), with the
commit it was made from and the lines that decided it.

Slice on the frozen layout, 21 December, 12:45
----------------------------------------------

A clone of commit 0b39d54, with the routed slice of that morning (the layout
of the frozen RTL, before the bank controller's state merge was rewritten),
run with six cores in 25 minutes. The clone stood outside the project's
usual folder, so ``lock`` had nothing to compare and read N/A. Every other
check passed, and the verdict was the first pass of a level:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1402 s
   PASS  mutants      3 of 3 items passed, 1501 s
           note: no mutant inside hiz_bank_ctrl: tool: Verilator 5.046 evaluates the negative-base part select ...
           note: survivor 29 (all): rtl/hiz_resident_buffer.sv:125: u_resident.in_flight[11] inverted ...
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hiz_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It showed that the stale pending row had been the only cause of the earlier
FAIL, and that the die-area goal of the outline at RTL freeze (13,641 um2)
holds. The survivor and the kept bank controller were dealt with afterwards:
the resident run kills the survivor, and the rewritten state merge returns the
bank controller to the mutant draw.
