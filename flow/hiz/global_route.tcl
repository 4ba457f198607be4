# Top global routing

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/hiz_clock.tcl
source flow/settings/hiz_route.tcl
source flow/hiz/clock_cells.tcl
source flow/hiz/clock_figures.tcl
source flow/hiz/repair.tcl
set clock_tree_built 1
load_stage {SS FF}

# Route on the signal layers, the trunk on its spaced rule
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
proc estimate_clock_wires {} {
  update_parasitics global_routing
}
estimate_clock_wires
write_clock_figures 5_1_routed "global routes"

# Tune the delay cells again on the routes
hold_hand_clock 0
global_route -start_incremental
tune_clock_delays
detailed_placement
global_route -end_incremental
hold_hand_clock 1
estimate_clock_wires

# Repair setup at SS, then route the changed nets again. Hold waits for the
# extracted wires of the ECO, because the clock arrivals on global routes
# spread some 10 ps wider than on the extracted wires, and hold cells set by
# them stood on paths that met hold without them.
global_route -start_incremental
repair_timing -setup -setup_margin $top_route_setup_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_clock_wires
write_clock_figures 5_1_global_route "global routes, repaired"
report_stage_timing 5_1_global_route "global routes at SS and FF"

report_area global_route
check_constraints 5_1_global_route
save_stage
