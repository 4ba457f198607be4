# Routing layers

# M1 holds the cells' pins and rails, so signals start on M2
switch $level {
  hiz_slice {
    set signal_layers M2-M6
    set clock_layers M4-M6
    set top_signal_layer M6
    set supply_pin_layer M6
  }
  hiz {
    set signal_layers M2-M7
    set clock_layers M4-M7
    set top_signal_layer M7
    set supply_pin_layer M9
  }
}

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Global routing capacity kept back on each layer for the router's detours
# and pin access. M2 and M3 reach the cell pins and lose the most. With 25%
# kept on M4 to M6, whose supply straps already take their share, ten gcell
# edges there stayed one track over, while the layers were 26 to 42% used.
# In the slice the mouths of the pin channels stand at 105 to 107% of what
# detailed routing can fill, and with 35% kept on M3 and 15% on M5 one to
# seven edges there stayed a track over on those two layers whatever the
# clock tree and the scan order, so the slice keeps 30% and 10% there.
# With the channel mouths kept free in placement, M3 in the read-data half of
# the channels and M4 beside the M5 straps, whose via stacks take M4 tracks at
# every rail, still stood a track over in five routes of eight, so the slice
# keeps 25% of M3 and 10% of M4.
set route_adjustments {M2 0.45 M3 0.35 M4 0.15 M5 0.15 M6 0.15}
if {$level eq "hiz_slice"} {
  set route_adjustments {M2 0.45 M3 0.20 M4 0.10 M5 0.10 M6 0.15}
}
if {$level eq "hiz"} {
  lappend route_adjustments M7 0.15
}

# The wide derivative's slice is three times as wide as it is tall, and its
# data runs east and west between the port strip, the band of logic and the
# channels. Its horizontal layers carried 47 to 54% of their tracks in the
# first global route against 21 to 42% on the vertical ones, and M6 is the
# only horizontal layer over the macro row, so M4 and M6 keep 5%.
if {$level eq "hiz_slice" && $variant eq "wide"} {
  set route_adjustments {M2 0.45 M3 0.20 M4 0.05 M5 0.10 M6 0.05}
}

# Hold repair may take the kit's hold buffers, which give more delay for
# their area than plain buffers. Every other step leaves them alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Full routes, each in another order of the nets, that global routing may
# make when the incremental routes after repair leave an edge over capacity
set route_retries 3

# Timing repair on global routes
set route_setup_margin 5.0
set route_hold_margin 5.0

# Detailed routing
set route_seed 1
set route_iterations 64

# Timing ECO on extracted parasitics. Hold is repaired once any end is within
# the floor of its margin, and then padded to the margin.
set eco_setup_margin 2.0
set eco_hold_margin 3.0
set eco_hold_margin_floor 1.0
set eco_rounds 3

# After the last repair, an SLVT logic cell whose output has this much setup
# slack at SS goes back to LVT, which takes at most some 10 ps more a cell.
# At the top 60 ps left the worst setup slack within 0.5 ps of 100 ps.
set slvt_swap_slack 60.0
