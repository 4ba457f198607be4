# Revision 0x02 in metal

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

# Net that a chain of buffers starts from
proc buffer_root {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads of a net, through any buffers on it
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [master_of $inst]]} {
      lappend loads {*}[net_loads [output_net $inst]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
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

proc stop {message} {
  error "eco: $message, so this base does not fit the revision and nothing was moved"
}

# Find the latency_max logic
set registers {}
foreach inst [find_instances {u_core_ctrl.latency_max\\\[*}] {
  if {[[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 32} {
  stop "latency_max has [llength $registers] registers, not 32"
}
set bit_gates {}
foreach register $registers {
  lappend bit_gates [net_driver [[$register findITerm D] getNet]]
}
set bit_gate_names [lmap gate $bit_gates {$gate getName}]

# The load term is the net that the most bit gates read, from an AND2
set readers {}
foreach gate $bit_gates {
  foreach iterm [input_pins $gate] {
    dict lappend readers [[$iterm getNet] getName] $iterm
  }
}
set load_net NULL
set most 0
dict for {name pins} $readers {
  if {[llength $pins] > $most} {
    set most [llength $pins]
    set load_net [[block] findNet $name]
  }
}
set load_gate [net_driver $load_net]
if {$load_gate eq "NULL" || ![string match AND2x* [master_of $load_gate]]} {
  stop "the net that most latency_max gates read ([$load_net getName]) comes from no AND2"
}
puts "eco: load term [$load_net getName] from [$load_gate getName], read by $most bit gates"

# The copy strobe is the enable of the snapshot clock gate
set snapshot_gate [find_instances u_core_ctrl.u_snapshot_gate.u_cell]
if {[llength $snapshot_gate] != 1} {
  stop "there is no snapshot clock gate u_core_ctrl.u_snapshot_gate.u_cell"
}
set copy_net [[$snapshot_gate findITerm ENA] getNet]
puts "eco: copy strobe [$copy_net getName]"

# The NOR2 of measured_valid's inverted output and the core reset gives the
# valid term, and its other input is the core reset, high in reset
set valid_register {}
foreach inst [find_instances u_core_ctrl.measured_valid*] {
  if {[[$inst getMaster] isSequential]} {
    lappend valid_register $inst
  }
}
if {[llength $valid_register] != 1 || [$valid_register findITerm QN] eq "NULL"} {
  stop "there is no measured_valid register with an inverted output"
}
set valid_gates {}
foreach iterm [[[$valid_register findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match NOR2x* [master_of [$iterm getInst]]]} {
    lappend valid_gates [$iterm getInst]
  }
}
if {[llength $valid_gates] != 1} {
  stop "measured_valid feeds [llength $valid_gates] NOR2 gates, not one"
}
set valid_net [output_net $valid_gates]
set reset_net NULL
foreach iterm [input_pins $valid_gates] {
  if {[$iterm getNet] ne [[$valid_register findITerm QN] getNet]} {
    set reset_net [$iterm getNet]
  }
}
set reset_root [buffer_root $reset_net]
puts "eco: core reset [$reset_net getName] (from [$reset_root getName]), valid term [$valid_net getName]"

# Sort every input of the bit gates: the load term and its inverse, the
# keep term (an AOI21 that the core reset clears), a not-reset term that some
# bits take straight (an inverter of the core reset), the valid term, and the
# bit's own data from a measured or latency_max register
set keep_gate NULL
set not_reset_pins {}
foreach gate $bit_gates {
  foreach iterm [input_pins $gate] {
    set net [$iterm getNet]
    set root [buffer_root $net]
    set driver [net_driver $root]
    set pin "[$gate getName]/[[$iterm getMTerm] getName]"
    if {$net eq $load_net || $net eq $valid_net} {
      continue
    }
    if {$driver eq "NULL"} {
      stop "$pin has no driver"
    }
    set driver_master [master_of $driver]
    set driver_input [expr {[string match INVx* $driver_master] ? [buffer_root [[$driver findITerm A] getNet]] : "NULL"}]
    if {$driver_input ne "NULL" && $driver_input eq $load_net} {
      continue
    }
    if {$driver_input ne "NULL" && $driver_input eq $reset_root} {
      lappend not_reset_pins $iterm
      continue
    }
    if {[string match AOI21x* $driver_master] && [buffer_root [[$driver findITerm B] getNet]] eq $reset_root} {
      if {$keep_gate ne "NULL" && $keep_gate ne $driver} {
        stop "the bit gates read two keep terms, [$keep_gate getName] and [$driver getName]"
      }
      set keep_gate $driver
      continue
    }
    set source [expr {$driver_input ne "NULL" ? [net_driver $driver_input] : $driver}]
    if {$source ne "NULL" && [[$source getMaster] isSequential] &&
        [regexp {^u_core_ctrl\.(measured|latency_max)\\\[} [$source getName]]} {
      continue
    }
    stop "$pin reads [$net getName], which is none of the terms that the revision knows"
  }
}
if {$keep_gate eq "NULL" || [llength $not_reset_pins] == 0} {
  stop "the bit gates read no keep term or no not-reset term"
}
puts "eco: keep term from [$keep_gate getName], [llength $not_reset_pins] pins take the not-reset term"

# Only latency_max may see the changed terms, through buffers and the load's inverter
proc outside_load {net names} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[$inst getName] in $names} {
      continue
    }
    if {[string match INVx* [master_of $inst]] && [outside_load [output_net $inst] $names] eq ""} {
      continue
    }
    return [$inst getName]
  }
  return ""
}
foreach {term net} [list load $load_net keep [output_net $keep_gate]] {
  set outside [outside_load $net $bit_gate_names]
  if {$outside ne ""} {
    stop "the $term term also feeds $outside"
  }
}

# Take the spares from the cluster nearest the cells whose pins move
set moving [concat $bit_gates [list $load_gate $keep_gate]]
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
  puts [format "eco: cluster %s is %.1f um from the latency_max logic" $site [microns $distance]]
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
    foreach iterm [input_pins $inst] {
      if {[$iterm getNet] ne $::tie_net} {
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
foreach role {keep clear load_a load_b} kind {nor mux mux mux} {
  set spare($role) [free_spare $cluster $kind $taken]
  lappend taken $spare($role)
}

# latency_max loads where the AND2 of two terms is high and keeps its value
# through the AOI21 keep term, or, for the bits that take the core reset
# straight, through the not-reset term and the inverse of the load. The copy
# must load a valid latency and clear the register otherwise, so each AND2
# input is ORed with the valid term and the copy (an AO22), the keep gate's
# reset input becomes the OR of the reset and the copy (an AO22 with its
# inputs paired), and the not-reset pins move to the NOR2 of the reset and
# the copy. Each copy path passes one spare gate alone, since the copy
# starts at the APB command code under its 1 ns crossing bound.
set copy [$copy_net getName]
set reset [$reset_net getName]
set valid [$valid_net getName]
set load_a [[$load_gate findITerm A] getNet]
set load_b [[$load_gate findITerm B] getNet]
set spare_moves [list \
  [list $spare(keep) A $reset] \
  [list $spare(keep) B $copy] \
  [list $spare(keep) Y u_core_ctrl.latency_max_keep] \
  [list $spare(clear) A1 $reset] \
  [list $spare(clear) A2 $reset] \
  [list $spare(clear) B1 $copy] \
  [list $spare(clear) B2 $copy] \
  [list $spare(clear) Y u_core_ctrl.latency_max_clear] \
  [list $spare(load_a) A1 $valid] \
  [list $spare(load_a) A2 $copy] \
  [list $spare(load_a) B1 [$load_a getName]] \
  [list $spare(load_a) B2 [$load_a getName]] \
  [list $spare(load_a) Y u_core_ctrl.latency_max_load_a] \
  [list $spare(load_b) A1 $valid] \
  [list $spare(load_b) A2 $copy] \
  [list $spare(load_b) B1 [$load_b getName]] \
  [list $spare(load_b) B2 [$load_b getName]] \
  [list $spare(load_b) Y u_core_ctrl.latency_max_load_b] \
]
set existing_moves [list \
  [list [$load_gate getName] A u_core_ctrl.latency_max_load_a] \
  [list [$load_gate getName] B u_core_ctrl.latency_max_load_b] \
  [list [$keep_gate getName] B u_core_ctrl.latency_max_clear] \
]
foreach iterm $not_reset_pins {
  lappend existing_moves [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] u_core_ctrl.latency_max_keep]
}

# Each ID bit reads the tie cell of the revision's value
set revision 0x02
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
puts "eco: spares $taken of cluster $cluster, [llength $existing_moves] pins of existing cells to move"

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
