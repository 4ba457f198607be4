# Revision 0x03 in metal

source flow/common.tcl
source flow/settings/hiz_route.tcl
source flow/hiz/repair.tcl
set clock_tree_built 1
load_stage {SS FF}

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

proc stop {message} {
  error "eco: $message, so this database does not fit the revision and nothing was moved"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc find_instances {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The one register of a bit, and the net of its inverted output
proc register_output {name} {
  set found {}
  foreach inst [find_instances "${name}*"] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm QN] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "there are [llength $found] registers $name with an inverted output, not one"
  }
  return [[$found findITerm QN] getNet]
}

# A gate of one family whose inputs are exactly the nets given
proc gate_reading {family nets} {
  set wanted [lsort [lmap net $nets {$net getName}]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ${family}x* [master_of $inst]]} {
      continue
    }
    if {[lsort [lmap net [input_nets $inst] {$net getName}]] eq $wanted} {
      return $inst
    }
  }
  stop "no $family gate reads [join $wanted {, }]"
}

# The output of an inverter of a net
proc inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [master_of $inst]]} {
      return [output_net $inst]
    }
  }
  stop "no inverter reads [$net getName]"
}

# Move one pin to a net, which is made when a spare cell is to drive it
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

# Find the old copy strobe, the enable of the snapshot clock gate, which
# revision 0x02 also gave to its spares
set snapshot_gate [find_instances u_core_ctrl.u_snapshot_gate.u_cell]
if {[llength $snapshot_gate] != 1} {
  stop "there is no snapshot clock gate u_core_ctrl.u_snapshot_gate.u_cell"
}
set copy_net [[$snapshot_gate findITerm ENA] getNet]
set copy_loads {}
foreach iterm [$copy_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {$inst ne $snapshot_gate && ![is_spare $inst]} {
    stop "the copy strobe [$copy_net getName] also feeds [$inst getName], which is neither the gate nor a spare"
  }
  lappend copy_loads [list [$inst getName] [[$iterm getMTerm] getName]]
}
set spare_loads [expr {[llength $copy_loads] - 1}]
if {$spare_loads == 0} {
  stop "no spare reads the copy strobe [$copy_net getName], so revision 0x02 is not in this database"
}
puts "eco: copy strobe [$copy_net getName] feeds the snapshot gate and $spare_loads spare pins"

# Terms of the restart decode, from the core's registers and the existing
# gates that already decode them: CHECK is 3'b011, so (!h2 && h1) && h0
set state_low [inverted [register_output {u_core_ctrl.handshake\\\[0\\\]}]]
set state_middle [inverted [register_output {u_core_ctrl.handshake\\\[1\\\]}]]
set state_high_n [register_output {u_core_ctrl.handshake\\\[2\\\]}]
set state_upper [output_net [gate_reading AND2 [list $state_high_n $state_middle]]]
set count_low_n [register_output {u_core_ctrl.wait_count\\\[0\\\]}]
set count_high_n [register_output {u_core_ctrl.wait_count\\\[1\\\]}]

# code != CMD_SNAPSHOT (3'b100) is the OR of code[0], code[1] and !code[2]
set code_low [inverted [register_output {u_core_ctrl.code\\\[0\\\]}]]
set code_middle [inverted [register_output {u_core_ctrl.code\\\[1\\\]}]]
set code_high_n [register_output {u_core_ctrl.code\\\[2\\\]}]
set not_snapshot [output_net [gate_reading OR3 [list $code_low $code_middle $code_high_n]]]
puts "eco: CHECK from [$state_upper getName] and [$state_low getName], count from [$count_low_n getName] and\
  [$count_high_n getName], code from [$not_snapshot getName]"

# Take the spares from the cluster nearest the cells whose pins move
set moving [list $snapshot_gate [net_driver $state_upper] [net_driver $state_low] [net_driver $not_snapshot]]
foreach load $copy_loads {
  lappend moving [[block] findInst [lindex $load 0]]
}
set centre_x 0
set centre_y 0
foreach inst $moving {
  lassign [$inst getLocation] x y
  set centre_x [expr {$centre_x + $x / double([llength $moving])}]
  set centre_y [expr {$centre_y + $y / double([llength $moving])}]
}
set cluster ""
set nearest Inf
foreach {site modules region} $spare_sites {
  set cells [find_instances ${spare_prefix}${site}_*]
  if {[llength $cells] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach inst $cells {
    lassign [$inst getLocation] cell_x cell_y
    set x [expr {$x + $cell_x / double([llength $cells])}]
    set y [expr {$y + $cell_y / double([llength $cells])}]
  }
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  puts [format "eco: cluster %s is %.1f um from the restart logic" $site [microns $distance]]
  if {$distance < $nearest} {
    set nearest $distance
    set cluster $site
  }
}
set tie_net [[block] findNet ${spare_prefix}${cluster}_tie_lo]

# A spare is free while all its inputs are on the cluster's tie net
proc free_spare {cluster kind taken} {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                  [find_instances ${::spare_prefix}${cluster}_${kind}*]] {
    if {[$inst getName] in $taken} {
      continue
    }
    set free 1
    foreach net [input_nets $inst] {
      if {$net ne $::tie_net} {
        set free 0
      }
    }
    if {$free} {
      return [$inst getName]
    }
  }
  stop "cluster $cluster has no free $kind left"
}
set taken {}
foreach role {check count both restart} kind {mux mux nand nor} {
  set spare($role) [free_spare $cluster $kind $taken]
  lappend taken $spare($role)
}

# The restart is CHECK && wait_count == 0 && code == CMD_SNAPSHOT. Each AO22
# keeps B1 and B2 on the tie net and so is an AND2 of A1 and A2.
set restart u_core_ctrl.snapshot_restart
set spare_moves [list \
  [list $spare(check) A1 [$state_upper getName]] \
  [list $spare(check) A2 [$state_low getName]] \
  [list $spare(check) Y u_core_ctrl.snapshot_restart_check] \
  [list $spare(count) A1 [$count_low_n getName]] \
  [list $spare(count) A2 [$count_high_n getName]] \
  [list $spare(count) Y u_core_ctrl.snapshot_restart_count] \
  [list $spare(both) A u_core_ctrl.snapshot_restart_check] \
  [list $spare(both) B u_core_ctrl.snapshot_restart_count] \
  [list $spare(both) Y u_core_ctrl.snapshot_restart_n] \
  [list $spare(restart) A u_core_ctrl.snapshot_restart_n] \
  [list $spare(restart) B [$not_snapshot getName]] \
  [list $spare(restart) Y $restart] \
]

# The gate and revision 0x02's spares take the restart in place of the copy
set existing_moves {}
foreach load $copy_loads {
  lappend existing_moves [list {*}$load $restart]
}

# Each ID bit reads the tie cell of the revision's value
set revision 0x03
for {set bit 0} {$bit < 8} {incr bit} {
  set wanted [expr {($revision >> $bit) & 1 ? "high" : "low"}]
  set other [expr {$wanted eq "high" ? "low" : "high"}]
  set tie(high) [find_instances "u_apb_regs.u_revision.g_bit\\\\\\\[$bit\\\\\\\].u_high"]
  set tie(low) [find_instances "u_apb_regs.u_revision.g_bit\\\\\\\[$bit\\\\\\\].u_low"]
  if {[llength $tie(high)] != 1 || [llength $tie(low)] != 1} {
    stop "ID bit $bit has no pair of revision tie cells"
  }
  foreach iterm [[output_net $tie($other)] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend existing_moves [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[output_net $tie($wanted)] getName]]
    }
  }
}
set pin_moves [concat $spare_moves $existing_moves]
puts "eco: spares $taken of cluster $cluster, [llength $existing_moves] pins of the gate, revision 0x02's spares and the ID to move"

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

# The old copy strobe is left with its driver alone
set left 0
foreach iterm [$copy_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr left
  }
}
if {$left != 0} {
  error "eco: the old copy strobe [$copy_net getName] still feeds $left pins"
}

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
