# Top routing settings

# Least distance from a pin to a supply strap of its layer, the wide-wire
# spacing of M5 and M7 with some room for the end-of-line rules
set pin_clearance 0.1

# Repair on the routes aims at no margin at the top. Some 1,000 scan links
# between registers of different clock gates miss hold by about 10 ps at FF,
# and each ps of margin there costs about 300 more hold cells.
set top_route_setup_margin 0.0
set top_route_hold_margin 0.0

# Hold repair may use the kit's hold buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
