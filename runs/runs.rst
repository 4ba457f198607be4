Layout runs
===========

Each row is a run that decided something, with its record. Setup slack is
the worst at SS and hold slack the worst at FF, both with extracted
parasitics, and area is the standard-cell area.

==========  =========  ==============  ===========  ====  =======  ===========  ============  ==========  ===================
Level       Netlist    Stage reached   Setup slack  TNS   Hold     Overflow     DRC markers   Area (um2)  Record
==========  =========  ==============  ===========  ====  =======  ===========  ============  ==========  ===================
hiz_slice   12 words   detailed route  met          0     met      5 edges, 1   2, and 657    4605.0      ``slice_route.rst``
                                                                   after        not counted
                                                                   repair
hiz_slice   13 words   sign-off        +34.9 ps     0     +6.3 ps  none         0             4421.2      ``slice_route.rst``
==========  =========  ==============  ===========  ====  =======  ===========  ============  ==========  ===================

The first row was run stage by stage from a scratch folder, with the clock
tree and routing scripts as they stood then, and its slack figures are those
of the global routes, not of an extraction.
