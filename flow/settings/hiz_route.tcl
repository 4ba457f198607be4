# Top routing settings

# Least distance from a pin to a supply strap of its layer, the wide-wire
# spacing of M5 and M7 with some room for the end-of-line rules
set pin_clearance 0.1

# Repair on the routes and in the ECO aims at 10 ps of setup margin. With no
# margin the raster walker's adder paths ended with 12 ps of setup slack at
# SS. Hold repair aims at none, since the constraints' 10 ps of hold
# uncertainty already stands in the slack, and 5 ps more took 330 more hold
# cells.
set top_route_setup_margin 10.0
set top_route_hold_margin 0.0
