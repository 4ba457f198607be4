# Slice clock tree

source flow/common.tcl
source flow/settings/cts.tcl
source flow/scan_cells.tcl
source flow/clock_tree.tcl
load_stage SS placement

# Take the SRAMs off the register tree
detach_sram_clocks

# Take the port registers off it too
set port_pins [port_register_pins $port_branch_ports $port_branch_slack $port_branch_follow_slack]
foreach iterm $port_pins {
  $iterm disconnect
}
set lockups [detach_lockup_latches]

# Build the register tree from the clock pin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}[tool_cts_options]
detailed_placement
report_cts -out_file $report_dir/4_1_cts.txt

# Clock the port registers ahead of the tree, then hang the SRAMs on their
# own branch, balanced to the registers
estimate_parasitics -placement
if {[llength $port_pins] > 0} {
  build_port_branch clk SS $port_pins
}
attach_lockup_latches $lockups
detailed_placement
estimate_parasitics -placement
build_sram_branch clk SS
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree tree clk SS

# Repair setup at SS
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree repaired clk SS
report_stage_timing 4_1_cts "after the tree at SS, placement parasitics"
report_area cts
report_flavours

check_constraints 4_1_cts
save_stage
