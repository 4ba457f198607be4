# Clock cells placed by hand

# Place one clock cell, fixed, on the free sites nearest to a point; rows
# above and below are tried when its own row is full there. A site is kept
# free on each side, because two of these cells side by side left M1 shorts
# between their pins that the router could not clear.
proc place_clock_cell {name master_name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
  move_clock_cell $inst $x $y
  return $inst
}

proc move_clock_cell {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # Fixed cells and macros near the point
  set reach [dbu 20.0]
  set near {}
  foreach other [[block] getInsts] {
    if {$other eq $inst || ![$other isFixed]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > [dbu $x] - $reach && [$box xMin] < [dbu $x] + $reach &&
        [$box yMax] > [dbu $y] - $reach && [$box yMin] < [dbu $y] + $reach} {
      lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  foreach row_step {0 1 -1 2 -2 3 -3} {
    set target_y [expr {[dbu $y] + $row_step * $height}]
    foreach row [[block] getRows] {
      set box [$row getBBox]
      if {$target_y < [$box yMin] || $target_y >= [$box yMax] || [dbu $x] < [$box xMin] || [dbu $x] > [$box xMax]} {
        continue
      }
      set site [[$row getSite] getWidth]
      set origin_x [expr {[$box xMin] + round(([dbu $x] - $width / 2 - [$box xMin]) / double($site)) * $site}]
      for {set step 0} {$step < 80} {incr step} {
        set try_x [expr {$origin_x + (($step + 1) / 2) * (($step % 2) ? 1 : -1) * $site}]
        if {$try_x < [$box xMin] || $try_x + $width > [$box xMax]} {
          continue
        }
        set blocked 0
        foreach other $near {
          lassign $other left bottom right top
          if {$left < $try_x + $width + $site && $right > $try_x - $site && $bottom < [$box yMin] + $height && $top > [$box yMin]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          $inst setOrient [$row getOrient]
          $inst setLocation $try_x [$box yMin]
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  error "flow: no free sites near ($x, $y) for [$inst getName]"
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

# Repeaters from a net along a straight line, ends left out; returns the net at the last one
proc buffer_line {prefix net from_x from_y to_x to_y step master_name} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  for {set index 1} {$index < $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / double($count)}]
    set y [expr {$from_y + ($to_y - $from_y) * $index / double($count)}]
    set net [clock_buffer ${prefix}_$index $master_name $x $y $net]
  }
  return $net
}

# One clock buffer driven by a net; returns its output net, which takes the
# buffer's name with a suffix because a netlist may not give both one name
proc clock_buffer {name master_name x y input_net} {
  set inst [place_clock_cell $name $master_name $x $y]
  [$inst findITerm A] connect $input_net
  set net [new_clock_net ${name}_out]
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  return $net
}

# Cells of the trunk, its delay cells and taps
set hand_clock_patterns {clk_trunk_* clk_branch_* clk_row_* clk_pins_* clk_feed_* clk_port_line_* clk_leaf_spine clk_pin_delay_*
  clk_leaf_delay_* clk_early_*}
set tap_names {clk_leaf_spine clk_early_port}

proc hand_clock_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    foreach pattern $::hand_clock_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Keep the tree builder and every repair off the hand-placed cells, or let
# the flow change them
proc hold_hand_clock {hold} {
  foreach inst [hand_clock_cells] {
    $inst setDoNotTouch $hold
    set net [[$inst findITerm Y] getNet]
    if {[$inst getName] ni $::tap_names} {
      $net setDoNotTouch $hold
    }
    set net [[$inst findITerm A] getNet]
    if {[$net getName] ne "clk"} {
      $net setDoNotTouch $hold
    }
  }
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A net whose pins change loses its detailed wire, which the router lays again
proc drop_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The whole chain of delay cells in front of a pin is routed again after
# each change, since the router leaves the wires of nets that it was not
# asked to route, even where a new cell's pins now lie on them
proc drop_chain_wires {prefix pin} {
  set net [$pin getNet]
  while 1 {
    drop_wire $net
    set driver [driver_pin $net]
    if {$driver eq "" || ![string match ${prefix}_* [[$driver getInst] getName]]} {
      return
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Put one delay cell in front of a pin, next to the pin's cell
proc add_delay_cell {prefix pin} {
  set index 1
  while {[[block] findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set box [[$pin getInst] getBBox]
  drop_chain_wires $prefix $pin
  set input_net [$pin getNet]
  $pin disconnect
  set output_net [clock_buffer ${prefix}_$index $::delay_cell [microns [$box xMin]] [microns [$box yMin]] $input_net]
  $pin connect $output_net
}

# Take out the delay cell that drives a pin, if the pin has one
proc remove_delay_cell {prefix pin} {
  set net [$pin getNet]
  set driver [driver_pin $net]
  if {$driver eq "" || ![string match ${prefix}_* [[$driver getInst] getName]]} {
    return 0
  }
  drop_chain_wires $prefix $pin
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  $pin disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $pin connect $input_net
  return 1
}

# Number of delay cells in front of a pin
proc delay_cells {prefix pin} {
  set count 0
  set net [$pin getNet]
  while 1 {
    set driver [driver_pin $net]
    if {$driver eq "" || ![string match ${prefix}_* [[$driver getInst] getName]]} {
      return $count
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Add or take out delay cells in front of a pin until its measured arrival
# crosses the target, and keep the count that comes nearer; measure is a
# command that returns the arrival
proc tune_delay {prefix pin target measure} {
  set arrival [uplevel #0 $measure]
  for {set round 0} {$round < $::max_delay_cells} {incr round} {
    set adding [expr {$arrival < $target}]
    if {$adding} {
      add_delay_cell $prefix $pin
    } elseif {![remove_delay_cell $prefix $pin]} {
      break
    }
    estimate_clock_wires
    set next [uplevel #0 $measure]

    # Step back once the target is crossed, if the last move overshot by more
    if {($arrival - $target) * ($next - $target) <= 0} {
      if {abs($next - $target) > abs($arrival - $target)} {
        if {$adding} {
          remove_delay_cell $prefix $pin
        } else {
          add_delay_cell $prefix $pin
        }
        estimate_clock_wires
        set next [uplevel #0 $measure]
      }
      set arrival $next
      break
    }
    set arrival $next
  }
  set arrival [trim_delay $prefix $pin $target $measure $arrival]
  puts [format "clock: %s: %d delay cells, arrival %.1f ps against %.1f ps" $prefix \
          [delay_cells $prefix $pin] $arrival $target]
  return $arrival
}

# Try each size of the delay cell next to the pin and keep the one that
# comes nearest to the target
proc trim_delay {prefix pin target measure arrival} {
  set driver [driver_pin [$pin getNet]]
  if {$driver eq "" || ![string match ${prefix}_* [[$driver getInst] getName]]} {
    return $arrival
  }
  set inst [$driver getInst]
  set best [list [[$inst getMaster] getName] $arrival]
  foreach master_name $::trim_cells {
    if {$master_name eq [lindex $best 0]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    estimate_clock_wires
    set next [uplevel #0 $measure]
    if {abs($next - $target) < abs([lindex $best 1] - $target)} {
      set best [list $master_name $next]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]

  # Find room again, since a larger cell can reach over its neighbour
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  move_clock_cell $inst [microns [$box xMin]] [microns [$box yMin]]
  estimate_clock_wires
  return [uplevel #0 $measure]
}

# Set the delay cells in front of each row's pin buffer to the latency of
# the slice pins, then those in front of the spine's tap so that the middle
# of its earliest and latest register comes to the slices' mean, and those in
# front of the port's early tap so that its registers lead that mean
proc tune_clock_delays {} {
  set pin_arrivals {}
  foreach side {south north} {
    set driver [[block] findInst clk_pins_$side]
    set pins [lmap iterm [input_pins [[$driver findITerm Y] getNet]] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lappend pin_arrivals [tune_delay clk_pin_delay_$side [$driver findITerm A] $::pin_latency_target [list mean_arrival $pins]]
  }

  set slice_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $::slice_latency}]
  set tap [[block] findInst clk_leaf_spine]
  set spine_pins [sinks_below [[$tap findITerm Y] getNet]]
  tune_delay clk_leaf_delay_spine [$tap findITerm A] $slice_mean [list middle_arrival $spine_pins]

  set tap [[block] findInst clk_early_port]
  if {$tap ne "NULL"} {
    set port_pins [sinks_below [[$tap findITerm Y] getNet]]
    tune_delay clk_early_delay_port [$tap findITerm A] [expr {$slice_mean - $::port_branch_lead_aim}] [list mean_arrival $port_pins]
  }
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [$output getNet]]
        }
      }
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# Middle of the earliest and latest arrival at SS over a list of pins
proc middle_arrival {pins} {
  set arrivals [lmap pin $pins {rise_arrival $pin}]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# Mean arrival at SS over a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Registers whose D input a register's output reaches through buffers and
# inverters alone
proc wire_followers {registers} {
  set followers {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend followers {*}[wire_loads [$iterm getNet] 0]
      }
    }
  }
  return [lsort -unique $followers]
}

proc wire_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads $inst
    } elseif {$depth < 4 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[wire_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $loads
}

# Clock pins that move a list of registers: a gated register's gate, or the
# register itself where no gate stands above it
proc moving_clock_pins {registers} {
  set pins [dict create]
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    set gate [clock_gate_above $clock_pin]
    if {$gate eq ""} {
      error "cts: no clock gate or port above [$inst getName]"
    }
    set gate_inst [[block] findInst $gate]
    if {$gate_inst ne "NULL"} {
      set clock_pin [$gate_inst findITerm CLK]
    }
    dict set pins [iterm_name $clock_pin] $clock_pin
  }
  return [dict values $pins]
}
