# Slice floorplan

source flow/common.tcl

# Read the netlist
read_physical_libraries
read_timing_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints

# Sum the areas that the outline must hold
source flow/scan_cells.tcl
lassign [netlist_areas] cell_area scan_growth macro_area
puts [format "floorplan: cells %.1f um2, scan flops add %.1f um2, macros %.1f um2" \
        $cell_area $scan_growth $macro_area]

# Find the macros by master
# The wide derivative builds each depth bank from a low and a high half, which
# face each other across one pin channel, in the order of the bank names.
if {$variant eq "wide"} {
  set depth_macros {}
  set state_macros {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of fakeram_256x64]] {
    if {[string match *u_state.* [$inst getName]]} {
      lappend state_macros $inst
    } elseif {[string match *u_macro_low [$inst getName]]} {
      lappend depth_macros $inst
    }
  }
  set paired {}
  foreach inst $depth_macros {
    set name [regsub {u_macro_low$} [$inst getName] u_macro_high]
    lappend paired $inst [[block] findInst $name]
  }
  set depth_macros $paired
  set depth_count 8
} else {
  set depth_macros [instances_of fakeram_256x128]
  set state_macros [instances_of fakeram_256x64]
  set depth_count 4
}
if {[llength $depth_macros] != $depth_count || [llength $state_macros] != 1 || "NULL" in $depth_macros} {
  error "floorplan: expected $depth_count depth macros and one state macro, found [llength $depth_macros] and [llength $state_macros]"
}
set depth_master [[lindex $depth_macros 0] getMaster]
set state_master [[lindex $state_macros 0] getMaster]
set depth_width [microns [$depth_master getWidth]]
set depth_height [microns [$depth_master getHeight]]
set state_width [microns [$state_master getWidth]]

# Lay the macro row out from west to east: the facing pairs, then the state macro
set row_gaps [list 0.0]
for {set index 1} {$index < $depth_count} {incr index} {
  lappend row_gaps [expr {$index % 2 ? $pin_channel : $macro_back_gap}]
}
lappend row_gaps $macro_back_gap
set row_x {}
set x 0.0
foreach gap $row_gaps {
  set x [snap_up [expr {$x + $gap}] $site_width]
  lappend row_x $x
  set x [expr {$x + $depth_width}]
}
set row_width [expr {[lindex $row_x end] + $state_width}]
set core_width [snap_up [expr {$row_width + $east_strip}] $site_width]

# Derive the core height from the area, taps included
proc core_rows {tap_area} {
  global cell_area scan_growth macro_area target_utilization core_width row_height
  set free_area [expr {($cell_area + $scan_growth + $tap_area) / $target_utilization}]
  return [expr {round(($free_area + $macro_area) / $core_width / $row_height)}]
}

proc build_outline {rows} {
  global core_margin core_width row_height depth_height min_logic_height
  global depth_macros state_macros row_x macro_step_y site_name
  set core_height [expr {$rows * $row_height}]
  if {$core_height < $depth_height + $min_logic_height} {
    error "floorplan: a core of $core_height um leaves no room below the macros"
  }
  set core_top [expr {$core_margin + $core_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_top + $core_margin}]
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
  source $::platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  # Unplace the macros first, or the second outline would see the first one's macros as overlaps
  foreach inst [concat $depth_macros $state_macros] {
    $inst setPlacementStatus NONE
  }

  # Left macro of each pair is mirrored so that its pins face the shared channel
  set orients [lrepeat [expr {[llength $depth_macros] / 2}] MY R0]
  foreach inst $depth_macros x [lrange $row_x 0 end-1] orient $orients {
    set y [snap_down [expr {$core_top - [microns [[$inst getMaster] getHeight]]}] $macro_step_y]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_margin + $x}] $y] \
      -orientation $orient -exact
  }

  # State macro faces the east strip
  set inst [lindex $state_macros 0]
  set y [snap_down [expr {$core_top - [microns [[$inst getMaster] getHeight]]}] $macro_step_y]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_margin + [lindex $row_x end]}] $y] \
    -orientation MY -exact
  foreach inst [concat $depth_macros $state_macros] {
    $inst setPlacementStatus FIRM
  }

  tapcell -distance $::tap_distance -tapcell_master $::tap_master -endcap_master $::tap_master \
    -halo_width_x $::macro_halo_x -halo_width_y $::macro_halo_y
}

# Build once without taps, then again with the tap area that the first outline needed
set rows [core_rows 0.0]
build_outline $rows
set taps [tap_area]
set rows [core_rows $taps]
puts "floorplan: the cells need $rows rows, the frozen outline has $frozen_rows"
set rows $frozen_rows
remove_taps
build_outline $rows
puts [format "floorplan: core %.3f x %.3f um, %d rows, taps %.1f um2" \
        $core_width [expr {$rows * $row_height}] $rows [tap_area]]

# Stop a netlist that the frozen outline cannot hold within the utilization bound
set free_area [expr {$core_width * $rows * $row_height - $macro_area}]
set utilization [expr {($cell_area + $scan_growth + [tap_area]) / $free_area}]
puts [format "floorplan: %.2f%% of the free area at the start, at most %.0f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $max_utilization}]]
if {$utilization > $max_utilization} {
  error "floorplan: the cells need more than the frozen outline holds"
}

# Report where each macro stands
foreach inst [concat $depth_macros $state_macros] {
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Keep global placement out of the mouth of each pin channel, where the nets
# of both macros turn out of the channel. Cells placed there left the rows
# below the mouth a track short of routes. The blockage is soft, so the tree
# and the repairs may still put cells there.
set mouth_depth 10.0
foreach {west east} $depth_macros {
  set mouth_top [microns [[$west getBBox] yMin]]
  set region [list [microns [[$west getBBox] xMax]] [expr {$mouth_top - $mouth_depth}] \
                [microns [[$east getBBox] xMin]] $mouth_top]
  create_blockage -region $region -soft
  puts [format "floorplan: channel mouth (%.3f, %.3f) to (%.3f, %.3f) kept free in global placement" {*}$region]
}

# Draw the pins from the level's table. An outline without a table yet takes
# the clock at the middle of the east edge and every other port on that edge,
# and its table is then written from the abstract.
source flow/pin_table.tcl
if {[file exists [level_pin_table]]} {
  place_pins_from_table [level_pin_table]
} else {
  puts "floorplan: no pin table [level_pin_table], pins placed on the east edge"
  set die [[block] getDieArea]
  place_pin -pin_name clk -layer M4 -location [list [microns [$die xMax]] [expr {[microns [$die yMax]] / 2.0}]] \
    -force_to_die_boundary
  place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude top:* -exclude bottom:* -corner_avoidance 1.0
}

# Predict utilization once the flops are swapped
set summary [report_area floorplan]
puts [format "floorplan: utilization with scan flops %.2f%%, target %.2f%%" \
        [expr {100.0 * ([dict get $summary cell_area] + $scan_growth) / [dict get $summary free_area]}] \
        [expr {100.0 * $target_utilization}]]

save_stage
