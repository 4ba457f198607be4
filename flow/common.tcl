# Flow set-up

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(FLOW_THREADS)

# Speed grade, which the settings may switch on
set grade [expr {[info exists ::env(HIZ_GRADE)] ? $::env(HIZ_GRADE) : 1000}]

# Derivative, base or wide (the 140 um slot, depth banks of two 256x64 macros)
set variant [expr {[info exists ::env(HIZ_VARIANT)] ? $::env(HIZ_VARIANT) : "base"}]
if {$variant ni {base wide}} {
  error "flow: no derivative named $variant"
}

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/settings/spares.tcl

# Options that only some tools take come from hooks, and plain OpenROAD gets none
proc tool_cts_options {} {
  return {}
}
proc tool_hold_missed_options {} {
  return {}
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Each hardened slice is a macro at the top
proc macro_lef_files {} {
  if {[info exists ::env(SLICE_LEF)]} {
    return [list $::env(SLICE_LEF)]
  }
  return {}
}

proc macro_gds_files {} {
  if {[info exists ::env(SLICE_GDS)]} {
    return [list $::env(SLICE_GDS)]
  }
  return {}
}

proc macro_liberty_files {{corner SS}} {
  if {[info exists ::env(SLICE_LIB)]} {
    return [list [regsub {\.SS\.lib$} $::env(SLICE_LIB) ".$corner.lib"]]
  }
  return {}
}

proc read_timing_libraries {{corner SS}} {
  foreach file [concat [liberty_files $corner] [macro_liberty_files $corner]] {
    read_liberty $file
  }
}

# Several corners in one session, each with its own views of cells and macros
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [liberty_files $corner] [macro_liberty_files $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach file [concat [cell_lef_files] [macro_lef_files]] {
    read_lef $file
  }
}

# Behind a clock tree, the constraints pick their reference register from the
# clock arrivals, so wire parasitics are set before they are read, and again after
# them because the constraints change the port loads.
proc load_stage {{corners SS} {parasitics none}} {
  read_corner_libraries $corners
  read_db $::env(FLOW_INPUT)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$parasitics ne "none"} {
    set_wire_values
    update_parasitics $parasitics
  }
  read_constraints
  if {$parasitics ne "none"} {
    update_parasitics $parasitics
  }
}

proc update_parasitics {kind} {
  switch $kind {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extracted {
      set spef $::build_dir/extracted.spef
      extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
    }
    default {
      error "flow: unknown parasitics $kind"
    }
  }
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
  set_wire_values
  set_dont_use $::dont_use_cells
}

# Repair hold with the kit's hold buffers as well
proc repair_hold {margin {missed_only 0} {setup_guard 0.0}} {
  unset_dont_use $::hold_cells
  set options [expr {$missed_only ? [tool_hold_missed_options] : {}}]
  if {$setup_guard > 0.0} {
    lappend options -setup_margin $setup_guard
  }
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $::hold_cells
}

# Swap SLVT logic cells to their LVT twins, one at a time, where the setup
# slack at the cell's output stays above a bound. Clock cells and cells that
# the flow holds stay as they are. The twins have the same footprint and pins,
# so the routing stays.
proc swap_slvt_by_slack {slack_bound} {
  set candidates {}
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base] || [$inst isDoNotTouch]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq "" || [[$output getNet] getSigType] ne "SIGNAL" || [[$output getNet] isDoNotTouch]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      continue
    }
    lappend candidates [list $inst $twin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]
  }

  set swapped 0
  set undone 0
  foreach candidate $candidates {
    lassign $candidate inst twin pin
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $slack_bound} {
      continue
    }

    # Judge each swap by the slack that it leaves, at the cell's output and
    # at the drivers of its inputs, whose load it changes, and undo it where
    # that falls below the bound. One swap of a weak cell on a long wire cost
    # 30 ps, so the slack read before a swap does not show what it leaves.
    set drivers [swap_input_drivers $inst]
    set before [lmap driver $drivers {get_property $driver slack_max}]
    set master [$inst getMaster]
    $inst swapMaster $twin
    set keep [expr {[get_property $pin slack_max] >= $slack_bound}]
    foreach driver $drivers old $before {
      set new [get_property $driver slack_max]
      if {$new < $slack_bound && $new < $old - 0.05} {
        set keep 0
      }
    }
    if {!$keep} {
      $inst swapMaster $master
      incr undone
      continue
    }
    incr swapped
  }
  puts "eco: [llength $candidates] SLVT logic cells, $swapped swapped to LVT with over $slack_bound ps of setup slack left,\
    $undone swaps undone"
  return $swapped
}

# Output pins that drive the signal inputs of an instance
proc swap_input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
  }
  return $drivers
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
}

# Every endpoint is timed and every register clocked, or the stage stops
proc check_constraints {stage} {
  set report $::report_dir/${stage}_constraints.txt
  check_setup -verbose > $report
  set unconstrained $::report_dir/${stage}_unconstrained.txt
  check_setup -verbose -unconstrained_endpoints -no_clock > $unconstrained

  # Spare flops have their clocks tied low, so only their clock pins may be listed
  set handle [open $unconstrained]
  set text [read $handle]
  close $handle
  set spare_pins 0
  set others {}
  foreach line [split $text \n] {
    if {[string match "  ${::spare_prefix}*/CLK" $line]} {
      incr spare_pins
    } elseif {$line ne "" && ![regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} {
      lappend others $line
    }
  }
  if {[llength $others] > 0 || ($spare_pins == 0 && [string trim $text] ne "")} {
    puts $text
    error "flow: unconstrained endpoints or unclocked registers, see [file tail $unconstrained]"
  }
  if {$spare_pins > 0} {
    puts "flow: $spare_pins spare flop clock pins tied low, no other unclocked register"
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

proc hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc hold_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

# Slack figures of a stage, printed and written with the worst paths
proc report_stage_timing {stage label} {
  set line [format "timing: %s: setup worst slack %.1f ps, TNS %.1f ps; hold worst slack %.1f ps, TNS %.1f ps" \
              $label [setup_wns] [setup_tns] [hold_wns] [hold_tns]]
  puts $line
  set report $::report_dir/${stage}_timing.txt
  set handle [open $report w]
  puts $handle "$::level $label, constraints from $::env(FLOW_SDC)"
  puts $handle $line
  close $handle
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} >> $report
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

source flow/measure.tcl
