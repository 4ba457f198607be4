# Top repair helpers

# Markers in a report of the router's checker
proc router_violations {report} {
  if {![file exists $report]} {
    error "flow: the router wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [llength [regexp -all -inline -line {^violation type} $text]]
}

# Least hold and setup slack through a pin, over both corners
proc pin_slack {pin delay} {
  set ends [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Put the loads of an input that miss hold by more than a bound behind a
# buffer of their own, when the input also feeds long paths. Hold repair then
# delays that branch alone. A hold cell right after the input buffer of
# rdo_ready delayed its path into the readout's reserved count as well, and
# took 30 to 60 ps of setup slack there.
proc split_input_hold_loads {hold_margin need_bound setup_bound} {
  set count 0
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set bterm [[block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }

    # The loads behind the port's input buffer
    set net [$bterm getNet]
    set loads [input_pins $net]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set output [[[lindex $loads 0] getInst] findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      set loads [input_pins $net]
    }
    if {[llength $loads] < 2} {
      continue
    }

    set short {}
    set long 0
    foreach iterm $loads {
      set pin [get_pins [iterm_name $iterm]]
      if {[pin_slack $pin min] < $hold_margin - $need_bound} {
        lappend short $iterm
      } elseif {[pin_slack $pin max] < $setup_bound} {
        set long 1
      }
    }
    if {[llength $short] == 0 || !$long} {
      continue
    }
    set location [centre [lmap iterm $short {pin_location $iterm}]]
    insert_buffer -buffer_cell $::hold_branch_cell -load_pins [lmap iterm $short {iterm_name $iterm}] -location $location \
      -buffer_name hold_branch_[incr count] -net_name hold_branch_$count
    puts [format "eco: %s: %d of %d loads that miss hold on a branch of their own" [get_full_name $port] [llength $short] [llength $loads]]
  }
  return $count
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
    lappend candidates [list $inst $twin [get_pins [iterm_name $output]]]
  }

  set swapped 0
  foreach candidate $candidates {
    lassign $candidate inst twin pin
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $slack_bound} {
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
  puts "eco: [llength $candidates] SLVT logic cells, $swapped swapped to LVT with over $slack_bound ps of setup slack"
  return $swapped
}
