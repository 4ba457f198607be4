# Flow set-up

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(FLOW_THREADS)

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl

# Each hardened slice is a macro at the top
proc macro_lef_files {} {
  if {[info exists ::env(SLICE_LEF)]} {
    return [list $::env(SLICE_LEF)]
  }
  return {}
}

proc macro_liberty_files {} {
  if {[info exists ::env(SLICE_LIB)]} {
    return [list $::env(SLICE_LIB)]
  }
  return {}
}

proc read_timing_libraries {{corner SS}} {
  foreach file [concat [liberty_files $corner] [macro_liberty_files]] {
    read_liberty $file
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach file [concat [cell_lef_files] [macro_lef_files]] {
    read_lef $file
  }
}

proc load_stage {} {
  read_timing_libraries
  read_db $::env(FLOW_INPUT)
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# A constraint that matches nothing stops the flow
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing|is left out).*$} $warnings]
  if {[llength $unmatched] > 0} {
    error "flow: [llength $unmatched] warnings of constraints that match nothing in $::env(FLOW_SDC)"
  }
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_dont_use $::dont_use_cells
}

# Every endpoint is timed and every register clocked, or the stage stops
proc check_constraints {stage} {
  set report $::report_dir/${stage}_constraints.txt
  check_setup -verbose > $report
  set unconstrained $::report_dir/${stage}_unconstrained.txt
  check_setup -verbose -unconstrained_endpoints -no_clock > $unconstrained
  if {[file size $unconstrained] > 0} {
    set handle [open $unconstrained]
    puts [read $handle]
    close $handle
    error "flow: unconstrained endpoints or unclocked registers, see [file tail $unconstrained]"
  }
  if {[file size $report] > 0} {
    puts "flow: constraint warnings in [file tail $report]"
  }
}

# Write through a temporary name so that a failed stage leaves no database
proc save_stage {} {
  set output $::env(FLOW_OUTPUT)
  write_db $output.partial
  file rename -force $output.partial $output
  puts "flow: saved [file tail $output]"
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Setup slack figures in the constraints' time unit
proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc setup_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

source flow/measure.tcl
