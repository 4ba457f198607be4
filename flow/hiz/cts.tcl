# Top clock trees

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/hiz_clock.tcl
source flow/settings/hiz_route.tcl
source flow/hiz/clock_cells.tcl
source flow/hiz/clock_figures.tcl
source flow/hiz/pins.tcl
source flow/scan_cells.tcl
source flow/clock_tree.tcl
load_stage {SS FF} placement

# Find the port registers, which take an early tap of their own
set early_pins [lmap iterm [port_register_pins $port_branch_ports $port_branch_slack $port_branch_follow_slack] {iterm_name $iterm}]
set lockups [detach_lockup_latches]

# Move the pins that the supply straps crowd
clear_pins_of_straps $pin_clearance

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

# Take every sink off the port's net, the slice pins by row and the spine's
# sinks by half, with the port registers apart
set pin_rows [dict create]
set spine_sinks [dict create south {} north {}]
set early_sinks [dict create south {} north {}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "hiz_slice"} {
    set box [$iterm getBBox]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend pin_rows [format %.3f $pin_y] $iterm
  } else {
    set inst_y [microns [lindex [$inst getLocation] 1]]
    set side [expr {$inst_y < $center_y ? "south" : "north"}]
    if {[iterm_name $iterm] in $early_pins} {
      dict lappend early_sinks $side $iterm
    } else {
      dict lappend spine_sinks $side $iterm
    }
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

  # Tap for the spine's own half beside the pin buffer, fed from the middle
  # of the die by a buffer of its own. That leaves room for delay cells in
  # front of the tap, whose tuning then never routes the branch to the slice
  # pins again.
  set feed_net [clock_buffer clk_feed_$side $trunk_cell $center_x [expr {$center_y + ($row < $center_y ? -1.0 : 1.0)}] $center_net]
  set leaf_net [clock_buffer clk_leaf_$side $tap_cell $center_x [expr {$row - 0.3}] $feed_net]
  foreach iterm [dict get $spine_sinks $side] {
    $iterm connect $leaf_net
  }
  puts [format "cts: %s half: %d spine sinks, slice pins at y %.3f" $side [llength [dict get $spine_sinks $side]] $row]

  # Early tap for the half's port registers beside them, on the same feed,
  # so that delay cells in front of it set their lead alone
  set sinks [dict get $early_sinks $side]
  if {[llength $sinks] > 0} {
    lassign [centre [lmap iterm $sinks {pin_location $iterm}]] early_x early_y
    set early_net [clock_buffer clk_early_$side $tap_cell $early_x $early_y $feed_net]
    foreach iterm $sinks {
      $iterm connect $early_net
    }
    puts [format "cts: %s half: %d port register sinks on an early tap" $side [llength $sinks]]
  }
}
puts "cts: trunk of [llength $trunk_cells] buffers"

# Give the trunk its spaced rule and keep the tree builder off it
create_ndr -name $trunk_rule -spacing *2
foreach inst $trunk_cells {
  set net_name [[[$inst findITerm Y] getNet] getName]
  if {[regexp {^clk_(trunk|branch|row|pins)} $net_name]} {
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
foreach tap {clk_leaf_south clk_leaf_north clk_early_south clk_early_north} {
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

# Repair setup at SS, then legalize the new cells. Hold waits for the global
# routes, because the placement's wire estimate puts the clock arrivals some
# 10% off and hold cells set by it would be wasted.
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
