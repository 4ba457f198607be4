Layout runs
===========

Each row is a run that decided something, with its record. From clock tree
synthesis on, setup slack is the worst at SS and hold slack the worst at FF,
both with extracted parasitics. Synthesis slack is with ideal clocks and
fan-out wire estimates before any repair, and placement slack with ideal
clocks after repair. Area is the standard-cell area.

==========  =========  ==============  ===========  ====  =======  ===========  ============  ==========  ==============================
Level       Netlist    Stage reached   Setup slack  TNS   Hold     Overflow     DRC markers   Area (um2)  Record
==========  =========  ==============  ===========  ====  =======  ===========  ============  ==========  ==============================
hiz_slice   12 to 14   synthesis       -31 ps       n/a   n/a      n/a          n/a           n/a         ``first_synthesis.rst``
            words
hiz         first      synthesis       -102 ps      n/a   n/a      n/a          n/a           3,449       ``first_synthesis.rst``
hiz_slice   14 words   detailed place  +57.2 ps     0     n/a      1 edge       n/a           4,300.5     ``placement.rst``
hiz         first      detailed place  +57.0 ps     0     n/a      none         n/a           4,247.0     ``placement.rst``
hiz_slice   12 words   detailed route  met          0     met      5 edges, 1   2, and 657    4,605.0     ``slice_route.rst``
                                                                   after        not counted
                                                                   repair
hiz_slice   13 words   sign-off        +34.9 ps     0     +6.3 ps  none         0             4,421.2     ``slice_route.rst``
hiz         first      sign-off        +36.7 ps     0     +7.8 ps  none         0             4,650.3     ``top_route.rst``
            routed
hiz         second     sign-off        +50.2 ps     0     +8.7 ps  none         0             4,691.5     ``top_route.rst``
            routed
hiz_slice   hold work  final stage     +26.9 ps     0     +11.8    none         0             4,295.2     ``hold.rst``
                                                          ps
hiz         hold work  final stage     +12.0 ps     0     +10.9    none         0             4,556.7     ``hold.rst``
            no margin                                     ps
hiz         hold work  final stage     +21.8 ps     0     +12.6    none         0             4,579.7     ``hold.rst``
            5 ps hold                                     ps
hiz_slice   no port    global route    n/a          n/a   n/a      1 to 3       n/a           n/a         ``hold.rst``
            branch                                                 edges
hiz_slice   hold work  sign-off        +35.6 ps     0     +8.6 ps  none         0             4,223.8     ``signoff.rst``
hiz         hold work  sign-off        +35.2 ps     0     +11.2    none         0             4,494.0     ``signoff.rst``
                                                          ps
hiz_slice   960f4b3    sign-off        +52.2 ps     0     +6.2 ps  none         0             4,222.8     ``signoff.rst``
hiz         960f4b3    sign-off        +39.5 ps     0     +7.5 ps  none         0             4,539.2     ``signoff.rst``
hiz_slice   26b4864    sign-off        +35.7 ps     0     +8.1 ps  none         0             4,222.9     ``signoff.rst``
hiz         26b4864    sign-off        +45.7 ps     0     +10.0    none         0             4,504.7     ``signoff.rst``
                                                          ps
hiz_slice   1eb146d    release         +35.7 ps     0     +8.1 ps  none         0             4,222.9     ``signoff.rst``
hiz         1eb146d    release         +45.7 ps     0     +10.0    none         0             4,504.7     ``signoff.rst``
                                                          ps
hiz         recovery   final stage     +40.5 ps     0     +10.2    none         0             4,423.4     ``recovery.rst``
            trial                                         ps
hiz_slice   434 rows,  global route    n/a          n/a   n/a      1 to 3       n/a           n/a         ``recovery.rst``
            25% M3                                                 edges
hiz_slice   5963e8f    sign-off        +36.4 ps     0     +4.4 ps  none         0             4,197.4     ``signoff.rst``
hiz         5963e8f    sign-off        +49.3 ps     0     +9.2 ps  none         0             4,436.3     ``signoff.rst``
hiz_slice   6fd590a    release         +36.4 ps     0     +4.4 ps  none         0             4,197.4     ``signoff.rst``
hiz         6fd590a    release         +49.3 ps     0     +9.2 ps  none         0             4,436.3     ``signoff.rst``
hiz_slice   09ee173    views, timing   +36.4 ps     0     +4.4 ps  none         0             4,197.4     ``pins.rst``
hiz         09ee173    views, timing   +53.6 ps     0     +10.5    none         0             4,428.9     ``pins.rst``
                                                          ps
hiz_slice   9ee01f1    sign-off,       +44.1 ps     0     +5.5 ps  none after   0             4,275.2     ``branch_and_swap.rst``
                       slack and                                   one full                   (flow)
                       clocks                                      route
hiz         9ee01f1    final stage     +4.9 ps      0     +12.1    none         0             4,420.9     ``branch_and_swap.rst``
                                                          ps                                  (flow)
hiz_slice   spares     sign-off        +45.6 ps     0     +4.4 ps  none         0             4,233.3     ``spares.rst``
            ca97be1    checks
hiz         spares,    final stage     +7.7 ps      0     +10.9    2 edges on   0             4,476.8     ``spares.rst``
            first                                         ps       first route
hiz         spares     sign-off        +52.0 ps     0     +10.6    2 edges on   0             4,412.9     ``spares.rst``
            ca97be1    checks                             ps       first route
hiz_eco     0x02 on    sign-off,       +50.5 ps     0     +6.7 ps  none         0             4,428       ``eco_revision.rst``
            fbd0853    slack and                                                              (base's)
                       clocks
hiz_slice   91f712b    release         +49.1 ps     0     +5.6 ps  none         0             4,257.2     ``signoff.rst``
hiz         91f712b    release         +57.2 ps     0     +10.0    none         0             4,421.3     ``signoff.rst``
                                                          ps
hiz_eco     91f712b    release         +57.2 ps     0     +10.0    none         0             4,421.3     ``signoff.rst``
                                                          ps
hiz_slice   1.2 GHz,   detailed place  +44.4 ps     0     n/a      n/a          n/a           4,252.6     ``grade_first_placement.rst``
            RVT logic
hiz_slice   1.2 GHz    detailed place  +46.6 ps     0     n/a      n/a          n/a           4,223.8     ``grade_first_placement.rst``
hiz         1.2 GHz    detailed place  +23.7 ps     0     n/a      n/a          n/a           4,341.5     ``grade_first_placement.rst``
hiz         1.2 GHz    flat checks     -0.66 ps     -0.7  +25.6    none         0             4,612.8     ``grade_closure.rst``
            first                      flat                        ps                         (flow)
            routed
hiz         1.2 GHz    final stage     -4.5 ps      -9.6  +12.1    none         0             4,603.2     ``grade_closure.rst``
            400 ps                                                 ps                         (flow)
            at scan
            ports
hiz_slice   1.2 GHz    sign-off        +36.3 ps     0     +3.3 ps  none         0             4,324.5     ``signoff.rst``
hiz         1.2 GHz    sign-off        +31.9 ps     0     +9.2 ps  none         0             4,551.5     ``signoff.rst``
hiz_slice   0d27d78    release         +49.1 ps     0     +5.6 ps  none         0             4,257.2     ``signoff.rst``
hiz         0d27d78    release         +57.2 ps     0     +10.0    none         0             4,421.3     ``signoff.rst``
                                                          ps
hiz_eco     0d27d78    release         +57.2 ps     0     +10.0    none         0             4,421.3     ``signoff.rst``
                                                          ps
hiz_slice   0d27d78,   release         +36.3 ps     0     +3.3 ps  none         0             4,324.5     ``signoff.rst``
            1.2 GHz
hiz         0d27d78,   release         +31.9 ps     0     +9.2 ps  none         0             4,551.5     ``signoff.rst``
            1.2 GHz
hiz_slice   wide,      detailed place  +52.3 ps     0     n/a      n/a          n/a           4,237.2     ``wide_derivative.rst``
            first
            outline
hiz_slice   wide       clock tree,     n/a          n/a   n/a      n/a          n/a           n/a         ``wide_derivative.rst``
                       stopped
hiz_slice   wide       global route,   n/a          n/a   n/a      17 edges     n/a           n/a         ``wide_derivative.rst``
                       stopped
hiz_slice   wide       sign-off,       +23.2 ps     0     +6.7 ps  none         0             4,342.8     ``wide_derivative.rst``
                       sdc failed
hiz         wide       detailed route  n/a          n/a   n/a      none         44            n/a         ``wide_derivative.rst``
hiz_slice   wide,      detailed place  +44.9 ps     0     n/a      n/a          n/a           n/a         ``wide_derivative.rst``
            final
            outline
hiz_slice   wide       sign-off        +38.7 ps     0     +5.0 ps  none         0             4,341.0     ``signoff.rst``
hiz         wide       sign-off, ir    n/a          n/a   n/a      none         n/a           n/a         ``wide_derivative.rst``
                       failed
hiz         wide       flat checks     met          0     met      none         0             n/a         ``wide_derivative.rst``
hiz         wide       sign-off        +47.4 ps     0     +11.4    none         0             4,349.1     ``signoff.rst``
                                                          ps
hiz_slice   wide,      sign-off        +17.8 ps     0     +7.3 ps  none         0             4,277.4     ``wide_derivative.rst``
            second
            draw
hiz         wide,      final stage     +40.0 ps     0     +12.1    none         0             n/a         ``wide_top_hold.rst``
            second                                        ps
            draw
hiz         wide,      final stage     +46.0 ps     0     +12.0    none         0             n/a         ``wide_top_hold.rst``
            lead 24                                       ps
hiz         wide,      final stage     +46.2 ps     0     +12.3    none         0             n/a         ``wide_top_hold.rst``
            HB4xp67                                       ps
hiz         wide,      sign-off        +55.1 ps     0     +10.7    none         0             4,335.1     ``signoff.rst``
            shared                                        ps
            taps
hiz         revision   sign-off        +57.2 ps     0     +10.0    none         0             4,421.3     ``eco_revision3.rst``
            0x03                                          ps
hiz         958cd90,   release         +57.2 ps     0     +10.0    none         0             4,421.3     ``signoff.rst``
            revision                                      ps
            0x03
hiz         958cd90,   release         +55.1 ps     0     +10.7    none         0             4,335.1     ``signoff.rst``
            wide                                          ps
hiz         1.2 GHz,   sign-off        +31.9 ps     0     +9.2 ps  none         0             4,558.2     ``eco_all_layer.rst``
            revision
            0x03, all
            layers
hiz         wide,      sign-off        +55.2 ps     0     +10.7    none         0             4,341.7     ``eco_all_layer.rst``
            revision                                      ps
            0x03, all
            layers
hiz         wide,      final stage     +23.5 ps     0     +12.1    none         0             n/a         ``revision4.rst``
            revision                                      ps
            0x04,
            hold at
            12 ps
hiz         bc2ce98,   sign-off        +49.7 ps     0     +7.0 ps  none         0             4,434.8     ``revision4.rst``
            revision
            0x04
hiz         bc2ce98,   sign-off        +29.5 ps     0     +9.6 ps  none         0             4,551.2     ``revision4.rst``
            1.2 GHz,
            0x04
hiz         bc2ce98,   sign-off        +20.0 ps     0     +6.8 ps  none         0             4,318.0     ``revision4.rst``
            wide,
            0x04
hiz_slice   5551341    release         +49.1 ps     0     +5.6 ps  none         0             4,257.2     ``signoff.rst``
hiz         5551341    release         +49.7 ps     0     +7.0 ps  none         0             4,434.8     ``signoff.rst``
hiz         5551341,   release         +29.5 ps     0     +9.6 ps  none         0             4,551.2     ``signoff.rst``
            1.2 GHz
hiz         5551341,   release         +20.0 ps     0     +6.8 ps  none         0             4,318.0     ``signoff.rst``
            wide
hiz         76ea191,   sign-off        +58.9 ps     0     +8.9 ps  none         0             4,454.8     ``revision5.rst``
            revision
            0x05
hiz         76ea191,   sign-off        +27.6 ps     0     +10.2    none         0             4,535.1     ``revision5.rst``
            1.2 GHz,                                      ps
            0x05,
            hold at
            12 ps
hiz         76ea191,   sign-off        +61.9 ps     0     +5.8 ps  none         0             4,342.9     ``revision5.rst``
            wide,
            0x05
hiz         b289165,   sign-off        +28.7 ps     0     +6.7 ps  none         0             4,517.1     ``revision5.rst``
            1.2 GHz,
            0x05
hiz_slice   4054734    release         +49.1 ps     0     +5.6 ps  none         0             4,257.2     ``signoff.rst``
hiz         4054734    release         +58.9 ps     0     +8.9 ps  none         0             4,454.8     ``signoff.rst``
hiz         4054734,   release         +28.7 ps     0     +6.7 ps  none         0             4,517.1     ``signoff.rst``
            1.2 GHz
hiz         4054734,   release         +61.9 ps     0     +5.8 ps  none         0             4,342.9     ``signoff.rst``
            wide
==========  =========  ==============  ===========  ====  =======  ===========  ============  ==========  ==============================

The 12-word routed slice was run stage by stage from a scratch folder, with
the clock tree and routing scripts as they stood then, and its slack figures
are those of the global routes, not of an extraction.

The first routed top was signed off on a netlist synthesized before the last
change to the synchronizers' reset values, so its ``rtl`` and ``equiv``
checks failed; the second run was made after synthesis again. The flat checks
(``make check-flat``) on the second top run and the slice's run gave setup
+30.7 ps at SS and hold +6.3 ps at FF across both levels, a flat skew of
32.2 ps at SS and 38.2 ps at FF, an insertion of 446.0 ps at SS, and a slice
latency of 176.7 ps in all four placements.

For the runs of ``make signoff`` the Netlist column gives the commit. In the
run on commit 26b4864, and again in the release run on commit 1eb146d, the
flat checks (with the lock-up latches left out of the clock sinks) gave setup
+31.3 ps at SS and hold +8.6 ps at FF across both levels, a flat skew of
35.2 ps at SS and 28.4 ps at FF, an insertion of 449.9 ps at SS and 289.1 ps
at FF, and a slice latency of 180.7 ps in all four placements.

In the run on commit 5963e8f, and again in the release run on commit 6fd590a,
the flat checks gave setup +36.4 ps at SS and hold +7.0 ps at FF across both
levels, a flat skew of 38.5 ps at SS and 35.6 ps at FF, an insertion of
449.2 ps at SS and 292.2 ps at FF, and a slice latency of 178.3 ps in all
four placements, 0.1 ps apart.

The rows of commit 09ee173 are the pin-table run: both levels rebuilt to
their views and judged by the sign-off command's slack, clock and electrical
checks alone, with DRC markers from the router's own final check. Its flat
checks gave the same setup and hold as release 1.1, +36.4 ps at SS and
+7.0 ps at FF, and a flat skew of 42.8 ps at SS.

The rows of commit 91f712b are the first release run of release 1.2, whose
layouts equal those of the recorded whole runs before it and of the release
run on commit ecd05a2, which added only the SRAM lead check. Its flat checks gave setup
+44.4 ps at SS and hold +8.6 ps at FF for the base and for revision 0x02, a
flat skew of 46.1 ps at SS and 43.2 ps at FF, an insertion of 453.9 ps at SS
and 298.9 ps at FF, and a slice latency of 182.6 ps in all four placements,
0.1 ps apart.

The rows marked wide are runs of the wide derivative (``make VARIANT=wide``),
in the order of its run record. Its first outline had the base's east strip;
the final one is 26 sites wider. The flat checks row is the top whose slice
latency read 219.9 ps against the first budget of 210 ps, with flat setup
and hold met at SS and FF. Its sign-off rows are the recorded whole runs.

The six rows before the last two are the work of release 1.5, and the last
two are its release run, whose other levels read as in release 1.4. The slice of the second
synthesis draw was signed off but held 1,135 hold cells, over its cap, and
the top built on it (773 hold cells) was not signed off. The three top rows
after it are attempts at the top's hold cells on the released slice, of
which the shared taps were kept, and the revision 0x03 row is its recorded
whole run, which failed only ``levels`` for want of a slice run in its build
folder.

The rows marked 1.2 GHz are runs of the 1.2 GHz grade (``make GRADE=1200``).
Its first routed top met timing in the flow and in sign-off's timing group,
and missed only in flat timing across both levels, so its row gives the flat
figures. Its sign-off rows are the recorded whole runs, whose flat checks gave
setup +22.7 ps at SS and hold +8.2 ps at FF, a flat skew of 38.0 ps at SS and
31.9 ps at FF, an insertion of 454.2 ps at SS and a slice latency of 185.5 ps
in all four placements, 0.1 ps apart.

The two rows of revision 0x03 in all layers are the recorded whole runs of
the grade's and the derivative's revision tops, each a change of 76 cells on
its product's released base top.

The four rows marked 0x04 are revision 0x04, a new layout of each product's top
from the RTL. The first is the derivative's top with its hold repair aimed at
12 ps, which held 1,043 hold cells against the cap of 900 and was not kept.
The others are the recorded whole runs of the three tops, on slices that
came out byte for byte as in release 1.5. The last five rows are
the release run of release 1.7, whose other slices read as before.

The four rows marked 0x05 are revision 0x05, a new layout of each product's
top from the RTL, on slices that came out byte for byte as in release 1.5.
The second is the grade's top with its hold repair aimed at 12 ps, which
held 914 hold cells against the cap of 900 and was not kept; the others are
the recorded whole runs of the three tops. The last four rows are the
release run of release 1.8, whose other slices read as before.
