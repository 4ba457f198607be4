# Detailed placement and timing repair

source flow/common.tcl
source flow/settings/place.tcl
load_stage

# Buffer the ports, repair slew, capacitance and fanout, then legalize
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

# Report timing of the placed design
estimate_parasitics -placement
set wns [setup_wns]
set tns [setup_tns]
puts [format "timing: placed at SS, ideal clocks: WNS %.1f ps, TNS %.1f ps, worst slack %.1f ps" \
        [expr {min($wns, 0.0)}] $tns $wns]
set report $report_dir/3_3_timing.txt
set handle [open $report w]
puts $handle "Placed $level at SS with ideal clocks, constraints from $::env(FLOW_SDC)"
puts $handle [format "WNS %.1f ps, TNS %.1f ps, worst slack %.1f ps" [expr {min($wns, 0.0)}] $tns $wns]
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} >> $report

report_area detailed_place
report_flavours

check_constraints 3_3_detailed_place
save_stage
write_def $build_dir/3_place.def
