# Slice hold repair

source flow/common.tcl
source flow/settings/cts.tcl
source flow/clock_tree.tcl
set clock_tree_built 1
load_stage {SS FF} placement
report_stage_timing 4_2_hold_before "before hold repair at SS and FF, placement parasitics"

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
