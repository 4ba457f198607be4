# Top floorplan

source flow/common.tcl

# Read the netlist, with the slice as a macro
read_physical_libraries
read_timing_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints

# Sum the areas that the spine must hold
source flow/scan_cells.tcl
lassign [netlist_areas] cell_area scan_growth macro_area
puts [format "floorplan: cells %.1f um2, scan flops add %.1f um2, slices %.1f um2" \
        $cell_area $scan_growth $macro_area]

# Find the slices by master; sorted names give south-west, south-east, north-west, north-east
set slices [instances_of hiz_slice]
if {[llength $slices] != 4} {
  error "floorplan: expected four slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# The north slices stand on both the row grid and the grid of their pin
# layer, so that every pin meets a track. Where the slice's height is off
# that grid, the channel between the rows of slices grows to the next step.
set pin_shape [lindex [[lindex [[$slice_master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_pitch [[$pin_shape getTechLayer] getPitch]
set row_pitch [dbu $row_height]
set common_pitch $pin_pitch
while {$common_pitch % $row_pitch != 0} {
  incr common_pitch $pin_pitch
}
set north_y [snap_up [expr {$slice_height + $slice_channel}] [microns $common_pitch]]
set die_height [expr {$north_y + $slice_height}]

# Ports at the south end of the spine
# The scan ports go north with the readout, because the primitive and APB ports
# already fill most of the south end.
set south_ports {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {![string match rdo_* $name] && ![string match scan_* $name] && $name ne "clk"} {
    lappend south_ports $name
  }
}

# Spine width: enough rows for the cells, and enough tracks for the south end's pins
set pin_rate 0.0
foreach layer_name $spine_pin_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [microns [$layer getPitch]]
  set pin_rate [expr {$pin_rate + 1.0 / ($pitch * $pin_pitch_tracks)}]
}
set pin_width [expr {([llength $south_ports] + 1) / $pin_rate}]
proc spine_width_for {tap_area} {
  global cell_area scan_growth spine_utilization die_height
  return [expr {($cell_area + $scan_growth + $tap_area) / $spine_utilization / $die_height}]
}
set area_width [spine_width_for 0.0]
if {[info exists frozen_spine_width]} {
  puts [format "floorplan: cells need a spine of %.1f um, %d south pins need %.1f um; the frozen spine is %.3f um" \
          $area_width [expr {[llength $south_ports] + 1}] $pin_width $frozen_spine_width]
  set spine_width $frozen_spine_width
} else {
  set spine_width [snap_up [expr {max($area_width, $pin_width) + 2 * $macro_halo_x}] $site_width]
  puts [format "floorplan: cells need a spine of %.1f um, %d south pins need %.1f um; the spine is %.3f um" \
          $area_width [expr {[llength $south_ports] + 1}] $pin_width $spine_width]
}
set spine_utilization_at_start [expr {$spine_utilization * $area_width / ($spine_width - 2 * $macro_halo_x)}]
puts [format "floorplan: spine %.3f um wide, %.2f%% of its rows at the start, at most %.0f%%" \
        $spine_width [expr {100.0 * $spine_utilization_at_start}] [expr {100.0 * $max_utilization}]]
if {$pin_width + 2 * $macro_halo_x > $spine_width || $spine_utilization_at_start > $max_utilization} {
  error "floorplan: the spine cannot hold the cells or the pins"
}

# Die, rows and tracks
set die_width [expr {2 * $slice_width + $spine_width}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Slices on the west are drawn R0, those on the east mirrored, so every slice faces the spine
set east_x [expr {$slice_width + $spine_width}]
foreach inst $slices location [list [list 0 0] [list $east_x 0] [list 0 $north_y] [list $east_x $north_y]] \
    orient {R0 MY R0 MY} {
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Taps in the spine rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Draw the pins from the level's table. They no longer follow the slices'
# pins, so the hand-off LEF stays as it is between revisions. An outline
# without a table yet takes the clock at the middle of the spine's south end
# and the other ports at the two ends of the spine, and its table is then
# written from the abstract.
source flow/pin_table.tcl
if {[file exists [level_pin_table]]} {
  place_pins_from_table [level_pin_table]
} else {
  puts "floorplan: no pin table [level_pin_table], pins placed at the ends of the spine"
  set north_ports {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[string match rdo_* $name] || [string match scan_* $name]} {
      lappend north_ports $name
    }
  }
  set spine_span [format "%.3f-%.3f" [expr {$slice_width + $macro_halo_x}] [expr {$east_x - $macro_halo_x}]]

  # Keep the pins off the M5 and M7 supply straps that the grid will draw
  # along the spine's ends, with 0.2 um to spare on each side
  source flow/settings/pdn.tcl
  set strap_excludes {}
  foreach {offset width spacing pitch} [list $m5_offset $m5_width $m5_spacing $m5_pitch $m7_offset $m7_width $m7_spacing $m7_pitch] {
    for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      set span [format "%.3f-%.3f" [expr {$x - 0.2}] [expr {$x + 2 * $width + $spacing + 0.2}]]
      lappend strap_excludes -exclude bottom:$span -exclude top:$span
    }
  }
  place_pin -pin_name clk -layer [lindex $spine_pin_layers 0] -location [list [expr {$die_width / 2.0}] 0] \
    -force_to_die_boundary
  set_io_pin_constraint -pin_names $south_ports -region bottom:$spine_span
  set_io_pin_constraint -pin_names $north_ports -region top:$spine_span
  place_pins -hor_layers M4 -ver_layers $spine_pin_layers -min_distance $pin_pitch_tracks -min_distance_in_tracks \
    -exclude left:* -exclude right:* {*}$strap_excludes
}

report_area floorplan
save_stage
