# Slice global routing

source flow/common.tcl
source flow/settings/cts.tcl
set clock_tree_built 1
load_stage {SS FF} placement

# Route on the grid of gcells
file delete -force $report_dir/5_1_congestion.rpt $report_dir/5_1_congestion_incremental.rpt $report_dir/5_1_congestion_final.rpt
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
repair_hold $route_hold_margin 1
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_incremental.rpt

# Detailed routing starts only from routes without overflow. The router writes
# its congestion report only when some gcell edge is over capacity.
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set edges [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
  return $edges
}

# A route without overflow stores no markers, and the router then writes the
# markers of the route before into the new report, so they are cleared first
proc clear_route_markers {} {
  set category [[block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# The mouths of the pin channels stand at 105 to 107% of what detailed
# routing can fill in every run, and small changes of the repair left one to
# five edges a track over there. Such routes are made again in full, in
# another order of the nets for each new seed.
set overflow [overflow_edges $report_dir/5_1_congestion_incremental.rpt]
for {set seed 1} {$overflow > 0 && $seed <= $route_retries} {incr seed} {
  puts "route: $overflow gcell edges over capacity, routing again in full with seed $seed"
  file delete -force $report_dir/5_1_congestion_final.rpt
  clear_route_markers
  set_global_routing_random -seed $seed
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_congestion_final.rpt -verbose
  set overflow [overflow_edges $report_dir/5_1_congestion_final.rpt]
}
if {$overflow > 0} {
  error "route: $overflow gcell edges over capacity after global routing, see the congestion reports"
}
puts "route: no overflow after global routing"

estimate_parasitics -global_routing
report_stage_timing 5_1_global_route "after global routing and repair, global route parasitics"
report_area global_route
report_flavours

check_constraints 5_1_global_route
save_stage
