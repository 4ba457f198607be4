# Placement settings

# Target density a little above the utilization, since the halos take free area too
set place_density 0.62
set place_seed 1

# Timing repair after placement
set setup_margin 0.0
