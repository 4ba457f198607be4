# Slice detailed routing

source flow/common.tcl
source flow/settings/cts.tcl
set clock_tree_built 1
load_stage {SS FF} global_routing

# Route on the tracks, within the level's layers
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $report_dir/5_2_drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_signal_layer -verbose 1

# Count the markers that the router left
set handle [open $report_dir/5_2_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
puts "route: $violations violations left by detailed routing"

save_stage
