# Slice global routing

source flow/common.tcl
source flow/settings/cts.tcl
set clock_tree_built 1
load_stage {SS FF} placement

# Route on the grid of gcells
file delete -force $report_dir/5_1_congestion.rpt $report_dir/5_1_congestion_incremental.rpt
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route_before "after global routing, before repair"

# Repair timing on the routes, and route what the repair changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_incremental.rpt

# Detailed routing starts only from routes without overflow. The router writes
# its congestion report only when some gcell edge is over capacity.
set overflow 0
if {[file exists $report_dir/5_1_congestion_incremental.rpt]} {
  set handle [open $report_dir/5_1_congestion_incremental.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
}
if {$overflow > 0} {
  error "route: $overflow gcell edges over capacity after global routing, see 5_1_congestion_incremental.rpt"
}
puts "route: no overflow after global routing"

estimate_parasitics -global_routing
report_stage_timing 5_1_global_route "after global routing and repair, global route parasitics"
report_area global_route
report_flavours

check_constraints 5_1_global_route
save_stage
