# Revision 0x02 in metal

source flow/common.tcl
source flow/settings/hiz_route.tcl
source flow/hiz/repair.tcl
set clock_tree_built 1
load_stage {SS FF}

# Pin moves, each an instance, its pin and the net that the pin joins
set pin_moves {}

# Record every cell's master and place, to compare after routing
proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    lappend places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

# Layers that a net's wire takes
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layer_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                   $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set layers {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $layer_ops} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [lsort -unique $layers]
}

# Move one pin to a net, which is made when a spare or revision cell is to drive it
proc move_pin {inst_name pin_name net_name} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    if {![$iterm isOutputSignal]} {
      error "eco: new net $net_name must be driven by the moved pin, and $inst_name/$pin_name is no output"
    }
    set net [odb::dbNet_create [block] $net_name]
    $net setSigType SIGNAL
  }
  set old_net [$iterm getNet]
  set old_name [expr {$old_net eq "NULL" ? "unconnected" : [$old_net getName]}]
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts "eco: $inst_name/$pin_name from $old_name to $net_name"
  return [list $old_net $net]
}

# Reconnect, and take the wires off every net whose pins changed
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched {}
foreach move $pin_moves {
  foreach net [move_pin {*}$move] {
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
set net_report [open $report_dir/6_1_eco_nets.txt w]
puts $net_report "# net, layers before, layers after"
set layers_before {}
foreach net $touched {
  dict set layers_before [$net getName] [wire_layers $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $pin_moves] pins moved, [llength $touched] nets to route again"

# Route the touched nets on the level's layers
global_route -end_incremental
set drc_report $report_dir/6_1_eco_drc.rpt
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -or_seed $route_seed \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_signal_layer -verbose 1
puts "route: [router_violations $drc_report] violations left by the revision's routing"
foreach net $touched {
  set name [$net getName]
  puts $net_report "$name [join [dict get $layers_before $name] ,] [join [wire_layers $net] ,]"
}
close $net_report

# Stop if a cell changed its master or place
set changed 0
foreach {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    puts "eco: $name changed: $place"
    incr changed
  }
}
if {$changed > 0 || [llength [cell_places]] != [llength $places_before]} {
  error "eco: $changed cells changed their master or place"
}

check_placement
report_area eco
save_stage
