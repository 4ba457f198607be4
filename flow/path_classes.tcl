# Worst setup path of each class

source flow/common.tcl
source flow/measure.tcl
set stage [file rootname [file tail $::env(FLOW_INPUT)]]
load_stage SS placement
if {[info exists ::env(PATH_CLASSES_PROPAGATED)] && $::env(PATH_CLASSES_PROPAGATED)} {
  set clock_label "propagated clocks"
  set_propagated_clock [all_clocks]
} else {
  set clock_label "ideal clocks"
}

# Registers and macros whose names match a pattern
proc cells_named {pattern} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[get_property $cell is_sequential] || [string match fakeram* [get_property $cell ref_name]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# Functional ports in one direction
proc functional_ports {direction} {
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq $direction && ![regexp {^(clk|apb_clk|scan_)} $name]} {
      lappend ports $port
    }
  }
  return $ports
}

# Pins of the hardened slices in one direction, clock and scan apart
proc slice_pins {direction} {
  set pins {}
  foreach pin [get_pins -quiet u_slice*/*] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq $direction && ![regexp {^(clk|scan_)} $port]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Classes by level: name, then the arguments that pick its paths
switch $level {
  hiz_slice {
    set srams [concat [cells_named u_bank.*u_macro] [cells_named u_bank.*u_macro_*]]
    set classes [list \
      sram_read [list -from $srams] \
      sram_write [list -to $srams] \
      plane_evaluator [list -to [cells_named u_plane.*]] \
      merge_loop [list -to [cells_named u_resident.*]] \
      bank_controller [list -to [cells_named u_bank.*]] \
      slice_inputs [list -from [functional_ports input]] \
      slice_outputs [list -to [functional_ports output]]]

    # The wide derivative's west pair stands farthest from the ports
    if {$variant eq "wide"} {
      set far_pair [cells_named {u_bank.g_bank[0].u_depth.u_macro_*}]
      lappend classes \
        far_pair_read [list -from $far_pair] \
        far_pair_write [list -to $far_pair]
    }
  }
  hiz {
    set classes [list \
      queue [list -to [cells_named u_prim_queue.*]] \
      raster_setup [list -to [cells_named u_raster_setup.*]] \
      walker [list -to [cells_named u_raster_walk.*]] \
      spine [list -to [cells_named u_spine.*]] \
      readout [list -to [cells_named u_readout.*]] \
      into_slices [list -through [slice_pins input]] \
      out_of_slices [list -through [slice_pins output]] \
      primitive_port [list -from [get_ports {prim_valid prim_data*}]] \
      readout_port [list -to [get_ports {rdo_valid rdo_data* rdo_last prim_ready}]] \
      apb [list -to [cells_named u_apb_regs.*]] \
      crossings_to_core [list -from [get_clocks apb_clk] -to [get_clocks clk]] \
      crossings_to_apb [list -from [get_clocks clk] -to [get_clocks apb_clk]]]
  }
}

# Report each class's worst path
set report $report_dir/path_classes_$stage.txt
set handle [open $report w]
puts $handle "Worst setup path by class of $level at $stage, SS, $clock_label, placement parasitics"
puts $handle [format "%-16s %10s  %s" class slack path]
foreach {name arguments} $classes {
  if {[catch {find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments} paths]} {
    puts "timing: $name: $paths"
    continue
  }
  if {[llength $paths] == 0} {
    puts "timing: $name has no constrained path"
    puts $handle [format "%-16s %10s  none" $name -]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "timing: %-16s %8.1f ps  %s -> %s" $name $slack $start $end]
  puts $handle [format "%-16s %8.1f ps  %s -> %s" $name $slack $start $end]
}
close $handle
puts "timing: classes written to $report"
