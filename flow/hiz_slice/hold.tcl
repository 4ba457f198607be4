# Slice hold repair

source flow/common.tcl
source flow/settings/cts.tcl
source flow/clock_tree.tcl
set clock_tree_built 1
load_stage {SS FF} placement
report_stage_timing 4_2_hold_before "before hold repair at SS and FF, placement parasitics"

# Bring the SRAM branch back into its band before hold repair sizes the
# delay cells at the SRAM inputs against its lead. Tuned before the register
# tree was legalized and the constraints read, the branch can stand 10 ps
# off its aim here, and the ECO's trim on extracted wires would then leave
# those delay cells sized for a lead that the layout does not keep.
set leads [sram_branch_leads clk SS]
if {![leads_in_band $leads]} {
  puts "hold: SRAM channels lead the register mean by [join [lmap lead $leads {format %.1f $lead}] {, }] ps, tuned again"
  set branch [branch_instances sram_clk_*]
  unset_dont_touch $branch
  tune_sram_branch clk SS
  set_dont_touch [branch_instances sram_clk_*]
  detailed_placement
  estimate_parasitics -placement
}

# Repair hold at both corners, then setup again
repair_hold $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree hold clk {SS FF}
report_stage_timing 4_2_hold "after hold repair at SS and FF, placement parasitics"
report_area hold
report_flavours

check_constraints 4_2_hold
save_stage
