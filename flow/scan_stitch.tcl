# Scan chain stitching

source flow/common.tcl
source flow/scan_cells.tcl
source flow/settings/scan.tcl
load_stage

# Group the scan flops by the clock port that drives them
set flops_by_domain [dict create]
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_domain $domain $inst
}
dict for {domain flops} $flops_by_domain {
  puts "scan: [llength $flops] flops on $domain"
}

# Order flops along stripes, west to east and back, from the north edge down
proc stripe_order {flops} {
  set core [[block] getCoreArea]
  set stripe [dbu $::stitch_stripe]
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index [expr {([$core yMax] - $y) / $stripe}]
    set along [expr {$index % 2 == 0 ? $x : -$x}]
    lappend keyed [list $index $along [$flop getName] $flop]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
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
  set ordered [stripe_order [dict get $flops_by_domain $domain]]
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

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $level in shift order, from scan_in to scan_out."
puts $chain_file "# Every stage is a scan flop whose QN drives the next SI, so each stage inverts."
puts $chain_file "# chain BIT CLOCK LENGTH, then one flop a line, named as in the netlist"
foreach chain $chains {
  lassign $chain bit domain flops
  set previous [port_net scan_in\[$bit\]]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  release_port scan_out\[$bit\]
  [[block] findBTerm scan_out\[$bit\]] connect $previous
  puts "scan: chain $bit on $domain, [llength $flops] flops"
  puts $chain_file "chain $bit $domain [llength $flops]"
  foreach flop $flops {
    puts $chain_file [string map {\\ {}} [$flop getName]]
  }
}
close $chain_file

report_area scan_stitch
check_constraints 3_2_scan_stitch
save_stage
write_def $build_dir/3_global_place.def
write_verilog $build_dir/3_global_place.v
