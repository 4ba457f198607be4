# Revision 0x02 in metal

source flow/common.tcl
source flow/settings/hiz_route.tcl
source flow/hiz/repair.tcl
set clock_tree_built 1
load_stage {SS FF}

# Copy strobe of SNAPSHOT, the enable of the snapshot clock gate
set copy u_core_ctrl.u_snapshot_gate._01_

# Spare gates of the spine_north cluster, some 16 um north of the latency_max
# logic. latency_max loads where remap11576, the AND of two terms, is high,
# and keeps its value where remap11578, an OAI21, is high. Each AO22 with its
# inputs paired is an OR of two nets. The copy ORs into both load terms (into
# the high one with measured_valid and the reset) and into the A1 and B inputs
# of the keep term, which clears it. The six bits and the top bit that take
# the core reset straight leave the shared reset net for a NOR2 of the reset
# (net10426, high in reset) and the copy. The copy strobe starts at the APB
# command code, whose crossing is bounded at 1 ns, so each of its paths
# passes one spare gate alone.
set spare_moves [list \
  [list spare_spine_north_nor0 A net10426] \
  [list spare_spine_north_nor0 B $copy] \
  [list spare_spine_north_nor0 Y u_core_ctrl.latency_max_keep] \
  [list spare_spine_north_mux2 A1 net10426] \
  [list spare_spine_north_mux2 A2 net10426] \
  [list spare_spine_north_mux2 B1 $copy] \
  [list spare_spine_north_mux2 B2 $copy] \
  [list spare_spine_north_mux2 Y u_core_ctrl.latency_max_keep_n] \
  [list spare_spine_north_mux0 A1 net11190] \
  [list spare_spine_north_mux0 A2 net11190] \
  [list spare_spine_north_mux0 B1 $copy] \
  [list spare_spine_north_mux0 B2 $copy] \
  [list spare_spine_north_mux0 Y u_core_ctrl.latency_max_hold_term] \
  [list spare_spine_north_mux1 A1 u_core_ctrl._1332_] \
  [list spare_spine_north_mux1 A2 $copy] \
  [list spare_spine_north_mux1 B1 net11189] \
  [list spare_spine_north_mux1 B2 net11189] \
  [list spare_spine_north_mux1 Y u_core_ctrl.latency_max_load_high] \
  [list spare_spine_north_mux3 A1 u_core_ctrl._1432_] \
  [list spare_spine_north_mux3 A2 u_core_ctrl._1432_] \
  [list spare_spine_north_mux3 B1 $copy] \
  [list spare_spine_north_mux3 B2 $copy] \
  [list spare_spine_north_mux3 Y u_core_ctrl.latency_max_load_low] \
]

# Existing pins onto the spares' nets, and the two revision bits onto their
# other tie cells (bit 0 to its TIELO, bit 1 to its TIEHI)
set existing_moves {
  {u_core_ctrl._4066_ A2 u_core_ctrl.latency_max_keep}
  {u_core_ctrl._4067_ A2 u_core_ctrl.latency_max_keep}
  {u_core_ctrl._4068_ A2 u_core_ctrl.latency_max_keep}
  {u_core_ctrl._4069_ A2 u_core_ctrl.latency_max_keep}
  {u_core_ctrl._4073_ A2 u_core_ctrl.latency_max_keep}
  {u_core_ctrl._4074_ A2 u_core_ctrl.latency_max_keep}
  {u_core_ctrl._4098_ B2 u_core_ctrl.latency_max_keep}
  {remap11578 A1 u_core_ctrl.latency_max_keep_n}
  {remap11578 B u_core_ctrl.latency_max_hold_term}
  {remap11576 A u_core_ctrl.latency_max_load_high}
  {remap11576 B u_core_ctrl.latency_max_load_low}
  {_4945_ A u_apb_regs.u_revision._01_}
  {_4949_ A u_apb_regs.u_revision._07_}
}
set pin_moves [concat $spare_moves $existing_moves]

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

  # Other cells' pins may only join nets that a spare or revision cell drives
  if {![is_spare $inst] && ![is_revision_cell $inst]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || !([is_spare $driver] || [is_revision_cell $driver])} {
      error "eco: $inst_name/$pin_name may not join $net_name, which no spare or revision cell drives"
    }
  }

  # The spare and revision cells and their ties are held, so release them for the change alone
  set held {}
  foreach object [list $inst $old_net $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "eco: $inst_name/$pin_name from $old_name to $net_name"
  return [list $old_net $net]
}

proc is_revision_cell {inst} {
  return [string match u_apb_regs.u_revision.* [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Whether an instance's output reaches the D pin of a register matching a
# pattern within some levels of logic
proc feeds_register {inst pattern levels} {
  set frontier [list $inst]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set load_inst [$load getInst]
          if {[[$load getMTerm] getName] eq "D" && [string match $pattern [$load_inst getName]]} {
            return 1
          }
          lappend next $load_inst
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return 0
}

# The cell names come from the base's repair and synthesis, so check that
# each one still plays its part before anything moves: the core controller's
# cells feed latency_max, and each ID reader takes its bit from a revision
# tie cell
foreach move $existing_moves {
  lassign $move inst_name pin_name
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in this base"
  }
  set old_net [[$inst findITerm $pin_name] getNet]
  if {[string match u_apb_regs.u_revision.* [lindex $move 2]]} {
    set driver [net_driver $old_net]
    if {$driver eq "NULL" || ![is_revision_cell $driver]} {
      error "eco: $inst_name/$pin_name takes no revision bit in this base"
    }
  } elseif {![feeds_register $inst u_core_ctrl.latency_max* 3]} {
    error "eco: $inst_name does not feed latency_max in this base"
  }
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
