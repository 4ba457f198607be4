# Top routing settings

# Repair on the routes and in the ECO aims at 10 ps of setup margin. With no
# margin the raster walker's adder paths ended with 12 ps of setup slack at
# SS.
set top_route_setup_margin 10.0

# The ECO's setup repair on extracted wires aims further. With 10 ps the
# walker's adder paths into quad_full kept 33 ps, and sign-off, which read
# about 8 ps more than the flow at this level, then stands below its 45.7 ps
# of release 1.0.
set top_eco_setup_margin 45.0

# Hold is repaired once, in the ECO on extracted wires, and only where a path
# misses the margin. The rerouting and the fill after it took about 2 ps, so
# 12 ps leave some 10 ps at the final stage, as at release 1.0. The wide
# derivative's queue entries hang on the early tap about 20 ps ahead of the
# triangle registers that they feed, and at 12 ps some 380 of those paths,
# which meet hold without a cell, took one each, so its top aims at 8 ps. The
# 1.2 GHz grade's top does the same: at 12 ps 393 hold cells stood on paths
# from the queue entries into the triangle registers, 385 of which met hold
# without their cell, and the top held 914 hold cells against its cap of 900.
set top_eco_hold_margin [expr {$variant eq "wide" || $grade == 1200 ? 8.0 : 12.0}]

# At 833 ps hold repair put a hold cell on rdo_ready's path into the
# readout's row count, which left that path 0.7 ps short in flat timing. At
# the 1.2 GHz grade hold repair keeps 25 ps of setup slack on every path that
# it pads, the 11 ps by which flat timing read that path worse than the top's
# own and a margin.
set top_eco_hold_setup_guard [expr {$grade == 1200 ? 25.0 : 0.0}]

# An input's loads that miss hold by more than the need bound go behind a
# buffer of their own where another load of the input has less setup slack
# than the setup bound
set split_need_bound 10.0
set split_setup_bound 150.0
set hold_branch_cell BUFx2_ASAP7_75t_R
