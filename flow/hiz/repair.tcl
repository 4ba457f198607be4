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
    # A load that starts a long path stays on the input's own net even when it
    # misses hold, or the branch buffer would sit on that long path. In one
    # build a branch in front of rdo_ready's NOR2 into the readout data enable
    # left that path 7.7 ps of setup slack at the final stage.
    foreach iterm $loads {
      set pin [get_pins [iterm_name $iterm]]
      if {[pin_slack $pin max] < $setup_bound} {
        set long 1
      } elseif {[pin_slack $pin min] < $hold_margin - $need_bound} {
        lappend short $iterm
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
