# Top clock and timing closing on the routed design

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/hiz_clock.tcl
source flow/settings/hiz_route.tcl
source flow/hiz/clock_cells.tcl
source flow/hiz/clock_figures.tcl
source flow/hiz/repair.tcl
source flow/scan_cells.tcl
source flow/clock_tree.tcl
set clock_tree_built 1
load_stage {SS FF} extracted
write_clock_figures 6_1_routed "routed, extracted wires"

# Each change is legalized, routed and extracted before it is measured. The
# short routes of a tuning step can leave a marker between the new delay
# cells, which the full route at the end clears, so the router's hooks may
# let these extractions go on past it.
if {[info procs tool_tuning_extract_options] eq ""} {
  proc tool_tuning_extract_options {} {
    return {}
  }
}
set drc_report $report_dir/6_1_drc.rpt
proc estimate_clock_wires {} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::drc_report -verbose 0
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}[tool_tuning_extract_options]
  global_route -start_incremental
}

# Tune the delay cells on the extracted wires
hold_hand_clock 0
global_route -start_incremental
tune_clock_delays
hold_hand_clock 1

# Put logic cells with ample setup slack back from SLVT to LVT first, so that
# setup repair mends what the swaps cost. The hold cells that the spine no
# longer needs were RVT, so without them the share of SLVT cells rose above
# release 1.0's.
swap_slvt_by_slack $slvt_swap_slack

# Repair what the extracted wires show, then route the changes. This is the
# level's only hold repair, so the clock arrivals that it times with are
# those that the delay cells were just tuned to, and nothing moves them later.
repair_timing -setup -setup_margin $top_eco_setup_margin
split_input_hold_loads $top_eco_hold_margin $split_need_bound $split_setup_bound
repair_hold $top_eco_hold_margin 1 $top_eco_hold_setup_guard
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1
puts "route: [router_violations $drc_report] violations left by the ECO"
check_placement
update_parasitics extracted
write_clock_figures 6_1_eco "ECO, extracted wires"
report_stage_timing 6_1_eco "ECO, extracted parasitics at SS and FF"

report_area eco
check_constraints 6_1_eco
save_stage
