# Slice timing ECO on the routed design

source flow/common.tcl
source flow/settings/cts.tcl
source flow/clock_tree.tcl
set clock_tree_built 1
load_stage {SS FF} extracted
set branch_parasitics extracted
report_clock_tree routed clk {SS FF}
report_stage_timing 6_1_eco_before "routed, extracted parasitics at SS and FF"

# Route the nets that a round changed, then extract again
proc route_changes {} {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/6_1_drc.rpt -droute_end_iter $::route_iterations -or_seed $::route_seed \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer $::top_signal_layer -verbose 1
  update_parasitics extracted
}

# Repair slew on the scan enable tree. The functional constraints hold scan_en
# at 0, so the timer sees no slew on its nets until the case is lifted, while
# sign-off checks it in both modes.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
route_changes
report_stage_timing 6_1_eco_scan_enable "after the scan enable repair, extracted parasitics at SS and FF"

# Each round trims the SRAM branch to the extracted register mean and
# repairs what the extraction shows, until nothing is left to do
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set branch_off [expr {![leads_in_band [sram_branch_leads clk SS]]}]
  set setup_misses [expr {[setup_wns] < 0.0}]
  set hold_misses [expr {[hold_wns] < $eco_hold_margin_floor}]
  if {!$branch_off && !$setup_misses && !$hold_misses} {
    break
  }
  puts "eco: round $round, SRAM branch [expr {$branch_off ? {outside its band} : {in place}}],\
    setup [expr {$setup_misses ? {missed} : {met}}], hold [expr {$hold_misses ? {below the floor} : {met}}]"

  global_route -start_incremental
  if {$branch_off} {
    set branch [branch_instances sram_clk_*]
    unset_dont_touch $branch
    tune_sram_branch clk SS
    set_dont_touch [branch_instances sram_clk_*]
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_misses} {
    repair_hold $eco_hold_margin 1
  }
  route_changes
  report_clock_tree "eco round $round" clk {SS FF}
  report_stage_timing 6_1_eco "after ECO round $round, extracted parasitics at SS and FF"
}
if {$round == 1} {
  puts "eco: nothing to repair"
}

# Put logic cells with ample setup slack back from SLVT to LVT. Setup repair
# after a placement that missed by 720 ps left 9% of the cells SLVT.
swap_slvt_by_slack $slvt_swap_slack
report_stage_timing 6_1_eco "after the SLVT cells with ample slack went to LVT, extracted parasitics at SS and FF"

save_stage
