# Scan chain stitching

source flow/common.tcl
source flow/scan_cells.tcl
source flow/settings/scan.tcl
load_stage

# Group the scan flops by the clock port that drives them, and within a
# domain by the clock gate above them, the ungated flops under the port's name
set flops_by_domain [dict create]
set gate_of [dict create]
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }

  # Leave the spare flops off the chains. Their clocks are tied low, so they
  # could not shift, and an ECO must be able to rewire one without cutting a chain.
  if {[is_spare $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set domain [clock_port $clock_pin]
  if {$domain eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  set gate [clock_gate_above $clock_pin]
  if {$gate eq ""} {
    error "scan: no clock gate or port found above [$inst getName]"
  }
  dict lappend flops_by_domain $domain $inst
  dict set gate_of $inst $gate
}
dict for {domain flops} $flops_by_domain {
  set gates [lsort -unique [lmap flop $flops {dict get $gate_of $flop}]]
  puts "scan: [llength $flops] flops on $domain under [llength $gates] clock gates and roots"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a domain's flops gate by gate. From the north-west corner the chain
# goes to the nearest flop, takes every flop of that flop's gate by going to
# the nearest one left, and then goes on to the nearest flop of the gates not
# yet taken. Neighbours on a chain then share a gate and mostly a leaf of the
# tree, so their links meet hold without delay cells, and the links stay
# short even where the flops of several gates are mixed.
proc gate_order {flops} {
  set by_gate [dict create]
  foreach flop $flops {
    dict lappend by_gate [dict get $::gate_of $flop] [list {*}[inst_centre $flop] $flop]
  }
  set core [[block] getCoreArea]
  set x [$core xMin]
  set y [$core yMax]
  set ordered {}
  while {[dict size $by_gate] > 0} {
    set best ""
    dict for {gate members} $by_gate {
      foreach member $members {
        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $gate]
        }
      }
    }
    set gate [lindex $best 1]
    set left [dict get $by_gate $gate]
    dict unset by_gate $gate
    while {[llength $left] > 0} {
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lassign [lindex $left $nearest] x y flop
      lappend ordered $flop
      set left [lreplace $left $nearest $nearest]
    }
  }
  return $ordered
}

# Cut each domain's order into its chains of nearly equal length
set chains {}
foreach domain [lsort -unique [lmap entry $scan_chains {lindex $entry 1}]] {
  set bits [lmap entry [lsearch -all -inline -index 1 $scan_chains $domain] {lindex $entry 0}]
  if {![dict exists $flops_by_domain $domain]} {
    error "scan: no scan flops on $domain"
  }
  set ordered [gate_order [dict get $flops_by_domain $domain]]
  set count [llength $bits]
  set total [llength $ordered]
  set start 0
  foreach bit $bits position [lsearch -all $bits *] {
    set end [expr {($total * ($position + 1)) / $count}]
    set chain [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # Move a synchronizer's first stage away from the end of the chain
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [first_stage [lindex $chain $last] $domain]} {
      incr last -1
    }
    if {$last != [llength $chain] - 1} {
      set tail [lrange $chain $last+1 end]
      set chain [concat [lrange $chain 0 $last-1] $tail [list [lindex $chain $last]]]
    }
    lappend chains [list $bit $domain $chain]
  }
  dict unset flops_by_domain $domain
}
if {[dict size $flops_by_domain] > 0} {
  error "scan: flops on [dict keys $flops_by_domain] have no chain"
}

# Free a scan output from the tie cell that the netlist gave it
proc release_port {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set driver [driver_iterm $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    if {$driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Wire each chain from its scan input through every flop's SI to its scan output
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[$flop getName]"]
    $iterm connect $net
  }
  return $net
}

# Put a lock-up latch into a link that leaves one gate's flops. It is clocked
# with the flop before it and holds that flop's bit while the clock is high,
# so the next flop takes the bit half a cycle later whatever the skew
# between the two gates.
proc lockup_latch {flop name} {
  set latch [odb::dbInst_create [block] [[ord::get_db] findMaster $::lockup_latch_cell] $name]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $flop]
  set net [odb::dbNet_create [block] "${name}_q"]
  [$latch findITerm Q] connect $net
  return $latch
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $level in shift order, from scan_in to scan_out."
puts $chain_file "# Every flop is a scan flop whose QN drives the next stage, so each flop inverts."
puts $chain_file "# A lock-up latch between the flops of two clock gates passes its bit unchanged"
puts $chain_file "# and adds no shift cycle."
puts $chain_file "# chain BIT CLOCK LENGTH, then one stage a line: a flop named as in the netlist,"
puts $chain_file "# or \"latch NAME\" for a lock-up latch; LENGTH counts the flops."
set latch_count 0
set link_length 0
foreach chain $chains {
  lassign $chain bit domain flops
  set previous [port_net scan_in\[$bit\]]
  set previous_flop ""
  set stages {}
  set latches 0
  foreach flop $flops {
    if {$previous_flop ne ""} {
      lassign [inst_centre $flop] x y
      lassign [inst_centre $previous_flop] previous_x previous_y
      incr link_length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    if {$previous_flop ne "" && [dict get $gate_of $flop] ne [dict get $gate_of $previous_flop]} {
      set latch [lockup_latch $previous_flop scan_lockup_${bit}_$latches]
      lappend stages "latch [$latch getName]"
      set previous [[$latch findITerm Q] getNet]
      incr latches
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    set previous_flop $flop
    lappend stages [string map {\\ {}} [$flop getName]]
  }
  release_port scan_out\[$bit\]
  [[block] findBTerm scan_out\[$bit\]] connect $previous
  incr latch_count $latches
  puts "scan: chain $bit on $domain, [llength $flops] flops, $latches lock-up latches"
  puts $chain_file "chain $bit $domain [llength $flops]"
  foreach stage $stages {
    puts $chain_file $stage
  }
}
close $chain_file
puts [format "scan: %d lock-up latches, links between flops %.0f um long" $latch_count [microns $link_length]]

report_area scan_stitch
check_constraints 3_2_scan_stitch
save_stage
write_def $build_dir/3_global_place.def
write_verilog $build_dir/3_global_place.v
