# Hold cells of a saved stage by cause

source flow/common.tcl
source flow/scan_cells.tcl
source flow/clock_tree.tcl
source flow/hold_causes.tcl
set clock_tree_built 1
load_stage {SS FF} extracted

report_stage_timing hold_report "saved stage, extracted parasitics at SS and FF"
report_hold_causes [file rootname [file tail $::env(FLOW_INPUT)]]
