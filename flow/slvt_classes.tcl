# SLVT cells of a saved stage by path class

source flow/common.tcl
source flow/measure.tcl
set stage [file rootname [file tail $::env(FLOW_INPUT)]]
set clock_tree_built 1
load_stage SS extracted
set_propagated_clock [all_clocks]

# Name the class of a path by its ends
proc path_class {start end} {
  global level
  set start_cell [regsub {/[^/]+$} $start {}]
  set end_cell [regsub {/[^/]+$} $end {}]
  if {$level eq "hiz_slice"} {
    if {[string match *u_macro $start_cell]} { return sram_read }
    if {[string match *u_macro $end_cell]} { return sram_write }
    if {![string match */* $start]} { return slice_inputs }
    if {![string match */* $end]} { return slice_outputs }
    foreach {pattern name} {u_plane.* plane_evaluator u_resident.* merge_loop u_bank.* bank_controller u_port.* slice_port} {
      if {[string match $pattern $end_cell]} { return $name }
    }
  } else {
    if {[string match u_slice* $start_cell]} { return out_of_slices }
    if {[string match u_slice* $end_cell]} { return into_slices }
    if {![string match */* $start]} { return ports }
    if {![string match */* $end]} { return ports }
    foreach {pattern name} {u_raster_walk.* walker u_raster_setup.* raster_setup u_prim_queue.* queue
        u_spine.* spine u_readout.* readout u_apb_regs.* apb u_core_ctrl.* core_control} {
      if {[string match $pattern $end_cell]} { return $name }
    }
  }
  return other
}

# Sort every SLVT cell into the clock tree, the spares or the class of its worst path
set counts [dict create]
set slacks [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_SL [$master getName]] || [$master isFiller] || [is_tap $inst]} {
    continue
  }
  set name [$inst getName]
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {[string match $::spare_prefix* $name]} {
    set class spares
  } elseif {$output eq "" } {
    set class unconnected
  } elseif {[[$output getNet] getSigType] eq "CLOCK"} {
    set class clock_tree
  } else {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/[[$output getMTerm] getName]"]
    if {[llength $pin] == 0} {
      error "timing: no output pin found for $name"
    }
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      set class unconstrained
    } else {
      set path [lindex $paths 0]
      set class [path_class [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      dict lappend slacks $class [get_property $path slack]
    }
  }
  dict incr counts $class
}

# Report the classes with the slack of the worst path through each cell
set report $report_dir/slvt_classes_$stage.txt
set handle [open $report w]
puts $handle "SLVT cells of $level at $stage by path class, SS, extracted parasitics"
puts $handle [format "%-16s %6s %12s %12s %14s" class cells worst_ps median_ps "under_60_ps"]
set total 0
foreach class [lsort [dict keys $counts]] {
  set count [dict get $counts $class]
  incr total $count
  if {[dict exists $slacks $class]} {
    set values [lsort -real [dict get $slacks $class]]
    set worst [lindex $values 0]
    set median [lindex $values [expr {[llength $values] / 2}]]
    set under 0
    foreach value $values {
      if {$value < 60.0} {
        incr under
      }
    }
    set line [format "%-16s %6d %12.1f %12.1f %14d" $class $count $worst $median $under]
  } else {
    set line [format "%-16s %6d %12s %12s %14s" $class $count - - -]
  }
  puts $handle $line
  puts "timing: SLVT $line"
}
puts $handle [format "%-16s %6d" total $total]
close $handle
puts "timing: $total SLVT cells, classes written to $report"
