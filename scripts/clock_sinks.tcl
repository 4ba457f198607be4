# Core clock sinks and their arrivals

# Arrival of one edge at a pin, early and late, in ps
proc edge_arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
    error "no arrival of the clock at [get_full_name $pin] ($early, $late)"
  }
  return [list $early $late]
}

# Register and SRAM clock pins of a clock, as {name early late middle cell}, earliest first.
# The middle between early and late is the arrival without derates. Clock
# gates pass the clock on and are no sinks. The scan chains' lock-up latches
# are left out, since the limits cover flops and SRAMs, and a latch that opens
# on the falling edge would count half a period late.
proc clock_sinks {clock} {
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock [get_clocks $clock]] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate]} {
        continue
      }
      set passes_clock 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
          set passes_clock 1
        }
      }
      if {$passes_clock} {
        continue
      }
      lassign [edge_arrival $pin $edge] early late
      lappend sinks [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}] [get_property $cell ref_name]]
    }
  }
  if {[llength $sinks] == 0} {
    error "clock $clock reaches no register"
  }
  return [lsort -real -index 3 $sinks]
}

proc middle {sink} {
  return [lindex $sink 3]
}

proc mean_middle {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [middle $sink]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Sinks inside one instance, and those outside every one of several
proc sinks_under {sinks instance} {
  set found {}
  foreach sink $sinks {
    if {[string first "$instance/" [lindex $sink 0]] == 0} {
      lappend found $sink
    }
  }
  return $found
}

proc sinks_outside {sinks instances} {
  set found {}
  foreach sink $sinks {
    set inside 0
    foreach instance $instances {
      if {[string first "$instance/" [lindex $sink 0]] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend found $sink
    }
  }
  return $found
}

# The SRAM clock pins
proc sram_sinks {sinks} {
  set found {}
  foreach sink $sinks {
    if {[lindex $sink 4] in {fakeram_256x128 fakeram_256x64}} {
      lappend found $sink
    }
  }
  return $found
}

# Earliest, latest and mean arrival of a group of sinks, as a line
proc group_line {check name group} {
  if {[llength $group] == 0} {
    return [format "%s: %-20s no sinks" $check $name]
  }
  return [format "%s: %-20s %6d sinks, %7.1f to %7.1f ps, mean %7.1f ps" $check $name [llength $group] \
    [middle [lindex $group 0]] [middle [lindex $group end]] [mean_middle $group]]
}
