# Slice fill and final database

source flow/common.tcl
source flow/settings/cts.tcl
source flow/scan_cells.tcl
source flow/clock_tree.tcl
source flow/hold_causes.tcl
set clock_tree_built 1
load_stage {SS FF}

# Fill every gap in the rows, and join the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Write the database, the DEF and the netlist before extraction
save_stage
set stem [file rootname $::env(FLOW_OUTPUT)]
write_def $stem.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $stem.v

# List the layouts that the GDS takes from elsewhere
set handle [open $stem.layouts w]
foreach file [concat [list $tech_lef] [cell_lef_files] [macro_lef_files]] {
  puts $handle "lef $file"
}
foreach file [concat [cell_gds_files] [macro_gds_files]] {
  puts $handle "gds $file"
}
foreach master $empty_layouts {
  puts $handle "empty $master"
}
close $handle

# Check the routing against the rules
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set handle [open $report_dir/6_final_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
puts "route: $markers markers in the final check of the routing"

# Report the final timing with extracted parasitics
update_parasitics extracted

# Read the constraints again on the extracted wires, since the port budgets
# take their reference register from the clock arrivals, and read at load
# time with no wires they can take another register than sign-off.
read_constraints
update_parasitics extracted
report_clock_tree final clk {SS FF}

# Show each SRAM channel's lead against its band
set leads [sram_branch_leads clk SS]
puts [format "cts: final SRAM channels lead the register mean by %s ps at SS, %s their band of %.0f to %.0f ps" \
        [join [lmap lead $leads {format %.1f $lead}] ", "] [expr {[leads_in_band $leads] ? "inside" : "OUTSIDE"}] \
        $sram_branch_lead_min $sram_branch_lead_max]
report_stage_timing 6_final "final, extracted parasitics at SS and FF"
report_hold_causes 6_final
report_area final
report_flavours
