# Top clock trees

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/hiz_clock.tcl
source flow/settings/hiz_route.tcl
source flow/hiz/clock_cells.tcl
source flow/hiz/clock_figures.tcl
source flow/scan_cells.tcl
source flow/clock_tree.tcl
load_stage {SS FF} placement

# Find the primitive port's registers and the registers that their outputs
# reach over wires, buffers and inverters alone. Their clock gates take an
# early tap of their own.
set port_registers {}
if {[llength $port_branch_ports] > 0} {
  set port_registers [short_path_registers [get_ports $port_branch_ports] $port_branch_slack]
}
set followers [wire_followers $port_registers]
set early_pins [lmap iterm [moving_clock_pins [concat $port_registers $followers]] {iterm_name $iterm}]
puts [format "cts: %d port registers and %d registers on wires after them, under %d clock pins" \
        [llength $port_registers] [llength $followers] [llength $early_pins]]
set lockups [detach_lockup_latches]

# Find the slices, their clock pins and the middle of the die
set slices [instances_of hiz_slice]
set die [[block] getDieArea]
set center_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set center_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set clock_port [[block] findBTerm clk]
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set clock_net [$clock_port getNet]
puts [format "cts: die middle (%.3f, %.3f), clk port at x %.3f" $center_x $center_y $port_x]

# Take every sink off the port's net: the slice pins by row, the port
# registers' gates apart, and every other sink of the spine
set pin_rows [dict create]
set spine_sinks {}
set early_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "hiz_slice"} {
    set box [$iterm getBBox]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend pin_rows [format %.3f $pin_y] $iterm
  } elseif {[iterm_name $iterm] in $early_pins} {
    lappend early_sinks $iterm
  } else {
    lappend spine_sinks $iterm
  }
  $iterm disconnect
}
if {[dict size $pin_rows] != 2} {
  error "cts: expected the slice clock pins in two rows, found [dict keys $pin_rows]"
}
foreach {row iterms} $pin_rows {
  if {[llength $iterms] != 2} {
    error "cts: expected two slice clock pins at y $row, found [llength $iterms]"
  }
}

# Build the trunk: a root buffer at the port, repeaters up the spine to a
# buffer in the middle of the die, and from there equal branches to the two
# pin rows
set trunk_cells {}
set root_net [clock_buffer clk_trunk_root $trunk_cell $port_x 0.5 $clock_net]
set trunk_x [expr {$center_x - $trunk_offset}]
set trunk_net [buffer_line clk_trunk $root_net $trunk_x 0.5 $trunk_x $center_y $trunk_step $trunk_cell]
set center_net [clock_buffer clk_trunk_center $trunk_cell $center_x $center_y $trunk_net]

foreach row [lsort -real [dict keys $pin_rows]] {
  set side [expr {$row < $center_y ? "south" : "north"}]
  set row_net [buffer_line clk_branch_$side $center_net $center_x $center_y $center_x $row $trunk_step $trunk_cell]

  # Drive the two slice pins of the row from one buffer at the spine's
  # middle. A buffer ahead of it takes the branch, so that the delay cells
  # that are tuned between the two never route the branch again.
  set pin_feed_net [clock_buffer clk_row_$side $trunk_cell $center_x $row $row_net]
  set pin_net [clock_buffer clk_pins_$side $trunk_cell $center_x [expr {$row + 0.3}] $pin_feed_net]
  foreach iterm [dict get $pin_rows $row] {
    $iterm connect $pin_net
  }
}

# One tap for every other sink of the spine, at the middle of the die, fed
# from there by a buffer of its own that leaves room for the delay cells in
# front of the tap. Registers that exchange short paths then share the clock
# path down to the tap, where halves of the spine on taps of their own shared
# it only to the middle, and 5% of the two halves' own latency at FF stood in
# every hold check between them.
set tap_feed_net $center_net
for {set index 1} {$index <= $shared_delay_cells} {incr index} {
  set tap_feed_net [clock_buffer clk_feed_shared_$index $delay_cell $center_x [expr {$center_y + 3.0}] $tap_feed_net]
}
set feed_net [clock_buffer clk_feed_spine $trunk_cell $center_x [expr {$center_y + 1.0}] $tap_feed_net]
set leaf_net [clock_buffer clk_leaf_spine $tap_cell $center_x [expr {$center_y + 2.0}] $feed_net]
foreach iterm $spine_sinks {
  $iterm connect $leaf_net
}
puts [format "cts: spine: %d sinks on one tap at the middle of the die" [llength $spine_sinks]]

# Early tap of the primitive port's registers and the queue entries behind
# them, beside their gates, fed from the middle of the die, so that its delay
# cells set their lead alone
if {[llength $early_sinks] > 0} {
  lassign [centre [lmap iterm $early_sinks {pin_location $iterm}]] early_x early_y
  set port_feed_net [clock_buffer clk_feed_port $trunk_cell $center_x [expr {$center_y - 1.0}] $tap_feed_net]
  set port_line_net [buffer_line clk_port_line $port_feed_net $center_x $center_y $early_x $early_y $trunk_step $trunk_cell]
  set early_net [clock_buffer clk_early_port $tap_cell $early_x $early_y $port_line_net]
  foreach iterm $early_sinks {
    $iterm connect $early_net
  }
  puts [format "cts: port: %d sinks on an early tap at (%.1f, %.1f)" [llength $early_sinks] $early_x $early_y]
}
puts "cts: trunk of [llength $trunk_cells] buffers"

# Give the trunk its spaced rule and keep the tree builder off it
create_ndr -name $trunk_rule -spacing *2
foreach inst $trunk_cells {
  set net_name [[[$inst findITerm Y] getNet] getName]
  if {[regexp {^clk_(trunk|branch|row|pins|port_line)} $net_name]} {
    assign_ndr -ndr $trunk_rule -net $net_name
  }
}
hold_hand_clock 1

# Trees behind the clock gates first, so that the trees below the taps
# balance the gated registers against the others
set gated_nets {}
foreach gate [instances_of ICGx1_ASAP7_75t_R] {
  lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}
set clock_max_skew $leaf_max_skew
clock_tree_synthesis -clk_nets $gated_nets {*}[tool_cts_options]
set leaf_nets {}
foreach tap $tap_names {
  set inst [[block] findInst $tap]
  if {$inst ne "NULL"} {
    lappend leaf_nets [[[$inst findITerm Y] getNet] getName]
  }
}
lappend leaf_nets [[[[block] findBTerm apb_clk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets {*}[tool_cts_options]
attach_lockup_latches $lockups

# Port budgets follow the tree, so the constraints are read again
set clock_tree_built 1
read_constraints
proc estimate_clock_wires {} {
  update_parasitics placement
}
estimate_clock_wires
report_clock_figures tree [clock_figures]

# Set the latencies by delay cells in front of the pin buffers and the taps
hold_hand_clock 0
tune_clock_delays
hold_hand_clock 1
report_clock_figures tuned [clock_figures]

# Repair setup at SS, then legalize the new cells. Hold waits for the
# extracted wires of the ECO, because the wire estimates put the clock
# arrivals some 10% off and hold cells set by them would be wasted.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_clock_wires
write_clock_figures 4_1_cts "clock trees, estimated wires"
report_stage_timing 4_1_cts "clock trees, estimated wires at SS and FF"

report_area cts
report_flavours
check_constraints 4_1_cts
save_stage
