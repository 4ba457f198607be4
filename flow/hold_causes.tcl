# Hold cells by cause

# The cell that drives a clock pin's net, which is the tree's leaf
proc clock_leaf_above {iterm} {
  set driver [driver_iterm [$iterm getNet]]
  if {$driver eq ""} {
    return ""
  }
  return [[$driver getInst] getName]
}

proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# Pins that a run of hold cells feeds, and the pin or port that drives it
proc hold_run_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {[is_hold_cell [$load getInst]]} {
        lappend sinks {*}[hold_run_sinks [$load getInst]]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc hold_run_head {inst} {
  while {[is_hold_cell $inst]} {
    set input [clock_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return $inst
    }
    set driver [driver_iterm [$input getNet]]
    if {$driver eq ""} {
      return $inst
    }
    set inst [$driver getInst]
  }
  return $inst
}

# Start and end of the shortest path through a pin, as port or pin names
proc hold_path_ends {iterm} {
  set ends [find_timing_paths -path_delay min -through [get_pins [iterm_name $iterm]] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set path_end [lindex $ends 0]
  return [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

proc pin_inst {name} {
  return [[block] findInst [regsub {/[^/]+$} $name {}]]
}

# Sort the hold cells of a run by the path that they protect: SRAM inputs,
# port inputs and outputs, scan links within one leaf, within one gate, across gates or
# across clocks, and functional paths between registers
proc hold_cause {sinks} {
  set ends [hold_path_ends [lindex $sinks 0]]
  if {[llength $ends] == 0} {
    return [list untimed [[[lindex $sinks 0] getInst] getName]]
  }
  lassign $ends start end
  set target [pin_inst $end]
  if {$target ne "NULL" && [is_sram $target]} {
    return [list sram_inputs [$target getName]]
  }
  if {[string first / $start] < 0} {
    return [list port_inputs $start]
  }
  if {[string first / $end] < 0} {
    return [list port_outputs $end]
  }
  set source [pin_inst $start]
  if {$target eq "NULL" || $source eq "NULL" || [regsub {^.*/} $end {}] ne "SI"} {
    return [list functional [expr {$target eq "NULL" ? $end : [$target getName]}]]
  }
  set source_clock [$source findITerm CLK]
  set target_clock [$target findITerm CLK]
  if {[clock_port $source_clock] ne [clock_port $target_clock]} {
    return [list scan_across_clocks [$source getName]]
  }
  if {[clock_gate_above $source_clock] ne [clock_gate_above $target_clock]} {
    return [list scan_across_gates [$source getName]]
  }
  if {[clock_leaf_above $source_clock] ne [clock_leaf_above $target_clock]} {
    return [list scan_within_gate [$source getName]]
  }
  return [list scan_within_leaf [$source getName]]
}

# Count the hold cells by cause and by the module of the pins they protect,
# print the counts and write them with the largest groups
proc report_hold_causes {stage} {
  set causes {sram_inputs port_inputs port_outputs scan_within_leaf scan_within_gate scan_across_gates scan_across_clocks functional untimed}
  set counts [dict create]
  set modules [dict create]
  set runs [dict create]
  foreach inst [[block] getInsts] {
    if {[is_hold_cell $inst]} {
      dict lappend runs [[hold_run_head $inst] getName] $inst
    }
  }
  dict for {head cells} $runs {
    set sinks [lsort -unique [concat {*}[lmap cell $cells {hold_run_sinks $cell}]]]
    if {[llength $sinks] == 0} {
      dict incr counts unloaded [llength $cells]
      continue
    }
    lassign [hold_cause $sinks] cause where
    dict incr counts $cause [llength $cells]
    set module [regsub {\[[0-9]+\]$} [lindex [split [string map {\\ {}} $where] .] 0] {}]
    dict incr modules "$cause $module" [llength $cells]
  }

  set total 0
  set lines {}
  foreach cause [concat $causes [list unloaded]] {
    set count [expr {[dict exists $counts $cause] ? [dict get $counts $cause] : 0}]
    incr total $count
    lappend lines [format "hold: %-20s %6d cells" $cause $count]
  }
  lappend lines [format "hold: %-20s %6d cells in %d runs" total $total [dict size $runs]]
  foreach line $lines {
    puts $line
  }
  set handle [open $::report_dir/${stage}_hold_causes.txt w]
  puts $handle "$::level hold cells by cause"
  puts $handle [join $lines \n]
  puts $handle "\nLargest groups, cause and module or port:"
  foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $modules] 0 59] {
    puts $handle [format "%6d %s" $count $key]
  }
  close $handle
  return $counts
}
