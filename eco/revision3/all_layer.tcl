# Revision 0x03 by an all-layer change

source flow/common.tcl
source flow/settings/hiz_route.tcl
source flow/hiz/repair.tcl
set clock_tree_built 1
load_stage {SS FF}

set prefix eco3_
set net_prefix eco3_net_
set fill_prefix eco3_fill_
set hold_prefix hold_eco3_
set revision_from 0x01
set revision_to 0x03

# The grade's logic is drawn from LVT, the base's and the derivative's from RVT
set flavour [expr {$grade == 1200 ? "L" : "R"}]

proc stop {message} {
  error "eco: $message, so this database is not a base top and nothing was changed"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_revision_cell {inst} {
  return [string match u_apb_regs.u_revision.* [$inst getName]]
}

proc is_filler {inst} {
  return [expr {[lsearch -exact $::fill_cells [master_of $inst]] >= 0}]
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

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# The one register of a name, and the net of its inverted output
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
  set net [[$found findITerm QN] getNet]
  if {$net eq "NULL"} {
    stop "the register [$found getName] drives no net"
  }
  return $net
}

# Record every cell's master and place, to compare after the change
proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    lappend places [$inst getName] [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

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

# The tie cell that each load of an ID bit reads
proc revision_ties {bit} {
  foreach side {high low} {
    set found [find_instances "u_apb_regs.u_revision.g_bit\\\\\\\[$bit\\\\\\\].u_$side"]
    if {[llength $found] != 1} {
      stop "ID bit $bit has no $side revision tie cell"
    }
    set tie($side) $found
  }
  return [list $tie(high) $tie(low)]
}

proc revision_read {} {
  set value 0
  for {set bit 0} {$bit < 8} {incr bit} {
    lassign [revision_ties $bit] high low
    set high_loads [llength [load_pins [output_net $high]]]
    set low_loads [llength [load_pins [output_net $low]]]
    if {$high_loads > 0 && $low_loads == 0} {
      set value [expr {$value | (1 << $bit)}]
    } elseif {!($low_loads > 0 && $high_loads == 0)} {
      stop "ID bit $bit reads both tie cells or neither"
    }
  }
  return $value
}

# Refuse any database that is not a base top
set read [revision_read]
if {$read != $revision_from} {
  stop [format "ID reads revision 0x%02x, not %s" $read $revision_from]
}
if {[llength [find_instances ${prefix}*]] > 0 || [llength [find_instances ${hold_prefix}*]] > 0} {
  stop "cells of an earlier all-layer change are present"
}
set revision_cells [llength [find_instances u_apb_regs.u_revision.*]]
if {$revision_cells != 16} {
  stop "the top holds $revision_cells revision tie cells, not 16"
}

# The copy strobe, one AND2 whose only load is the snapshot clock gate's enable
set snapshot_gate [find_instances u_core_ctrl.u_snapshot_gate.u_cell]
if {[llength $snapshot_gate] != 1} {
  stop "there is no snapshot clock gate u_core_ctrl.u_snapshot_gate.u_cell"
}
set copy_net [[$snapshot_gate findITerm ENA] getNet]
set copy_gate [net_driver $copy_net]
if {$copy_gate eq "NULL" || ![string match AND2x* [master_of $copy_gate]] || [llength [load_pins $copy_net]] != 1} {
  stop "the snapshot gate's enable [$copy_net getName] is not the copy strobe of one AND2 with no other load"
}
puts "eco: copy strobe [$copy_net getName] from [$copy_gate getName]"

# Registers of the restart decode, each by its inverted output
set state_qn [lmap bit {0 1 2} {register_output "u_core_ctrl.handshake\\\\\\\[$bit\\\\\\\]"}]
set count_qn [lmap bit {0 1} {register_output "u_core_ctrl.wait_count\\\\\\\[$bit\\\\\\\]"}]
set code_qn [lmap bit {0 1 2} {register_output "u_core_ctrl.code\\\\\\\[$bit\\\\\\\]"}]
set valid_qn [register_output {u_core_ctrl.measured_valid}]

# The 32 latency_max registers, their present D nets and the measured bits
set registers {}
foreach inst [find_instances {u_core_ctrl.latency_max\\\[*}] {
  if {[[$inst getMaster] isSequential]} {
    if {![regexp {latency_max\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
      stop "cannot read the bit of [$inst getName]"
    }
    dict set registers $bit $inst
  }
}
if {[dict size $registers] != 32} {
  stop "latency_max has [dict size $registers] registers, not 32"
}
for {set bit 0} {$bit < 32} {incr bit} {
  set register [dict get $registers $bit]
  set old_d($bit) [[$register findITerm D] getNet]
  if {$old_d($bit) eq "NULL"} {
    stop "[$register getName]/D is unconnected"
  }
  set measured_qn($bit) [register_output "u_core_ctrl.measured\\\\\\\[$bit\\\\\\\]"]
}

# The core reset, high in reset, is the one gate that the second stage of its
# synchronizer feeds. Its buffer tree carries the same level everywhere.
set stage2_qn [register_output {u_core_reset_sync.stage2}]
set stage2_loads [load_pins $stage2_qn]
if {[llength $stage2_loads] != 1 || ![string match AND2x* [master_of [[lindex $stage2_loads 0] getInst]]]} {
  stop "the core reset synchronizer's last stage does not feed one AND2"
}
set reset_root [output_net [[lindex $stage2_loads 0] getInst]]
set reset_tree [list $reset_root]
for {set index 0} {$index < [llength $reset_tree]} {incr index} {
  foreach iterm [load_pins [lindex $reset_tree $index]] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [master_of $inst]] && [output_net $inst] ne "NULL"} {
      lappend reset_tree [output_net $inst]
    }
  }
}
puts "eco: core reset [$reset_root getName], [llength $reset_tree] nets in its buffer tree"

# The nearest net of the reset tree to a place, by its driver
proc nearest_reset_net {place} {
  lassign $place x y
  set best NULL
  set nearest Inf
  foreach net $::reset_tree {
    lassign [centre [net_driver $net]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  return $best
}

# Group the bits four ways by place, each group with its own select terms
set by_place [lsort -command {apply {{a b} {
  lassign [centre [dict get $::registers $a]] ax ay
  lassign [centre [dict get $::registers $b]] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} [dict keys $registers]]
set groups {}
for {set group 0} {$group < 4} {incr group} {
  lappend groups [lrange $by_place [expr {8 * $group}] [expr {8 * $group + 7}]]
}

# Planned cells: name, master, input pins and nets, output net, and the cells
# that its place follows
set plan {}
proc plan_cell {name kind inputs output near} {
  lappend ::plan [list $::prefix$name ${kind}_ASAP7_75t_$::flavour $inputs $::net_prefix$output $near]
}
set decode_regs [find_instances {u_core_ctrl.handshake\\\[*}]
lappend decode_regs {*}[find_instances {u_core_ctrl.wait_count\\\[*}] {*}[find_instances {u_core_ctrl.code\\\[*}]

# restart = !h2 & h1 & h0 & !w1 & !w0 & c2 & !c1 & !c0, from the registers' inverted outputs
plan_cell restart_upper AND5x1 [list A [lindex $state_qn 2] B [lindex $count_qn 1] C [lindex $count_qn 0] \
  D [lindex $code_qn 1] E [lindex $code_qn 0]] restart_upper $decode_regs
plan_cell restart_lower NOR3x1 [list A [lindex $state_qn 1] B [lindex $state_qn 0] C [lindex $code_qn 2]] \
  restart_lower $decode_regs
plan_cell restart AND2x2 [list A ${net_prefix}restart_upper B ${net_prefix}restart_lower] restart \
  [concat $decode_regs [list $snapshot_gate]]
plan_cell restart_n NAND2x1 [list A ${net_prefix}restart_upper B ${net_prefix}restart_lower] restart_n $decode_regs

# In each group: hold = !(restart & !reset), take = !(restart & !reset & valid);
# each bit then loads valid & measured on a restart and its old next state otherwise
for {set group 0} {$group < 4} {incr group} {
  set members [lmap bit [lindex $groups $group] {dict get $registers $bit}]
  set reset_net [nearest_reset_net [mean_place $members]]
  plan_cell hold_n$group OR2x2 [list A ${net_prefix}restart_n B $reset_net] hold_n$group $members
  plan_cell take_n$group OR2x2 [list A ${net_prefix}hold_n$group B $valid_qn] take_n$group $members
  foreach bit [lindex $groups $group] {
    set register [dict get $registers $bit]
    plan_cell new$bit NOR2x1 [list A ${net_prefix}take_n$group B $measured_qn($bit)] new$bit [list $register]
    plan_cell bit$bit AO21x1 [list A1 ${net_prefix}hold_n$group A2 $old_d($bit) B ${net_prefix}new$bit] bit$bit [list $register]
  }
}
foreach cell $plan {
  if {[[ord::get_db] findMaster [lindex $cell 1]] eq "NULL"} {
    stop "the library has no [lindex $cell 1]"
  }
}
puts "eco: [llength $plan] cells planned in four groups of eight bits, flavour $flavour"

# Everything is found, so the change starts here
set places_before [cell_places]
set record [open $report_dir/6_1_eco_cells.txt w]
puts $record "# kind, name, master, x, y (um), orientation or nets"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Occupied stretches of each row, fillers apart
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set row_height [expr {[lindex [lindex [dict values $rows] 0] 3] - [lindex [dict keys $rows] 0]}]
set occupied [dict create]
set fillers [dict create]
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[is_filler $inst] ? "fillers" : "occupied"}]
  for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      dict lappend $kind $y [list [$box xMin] [$box xMax] $inst]
    }
  }
}

# Free stretches of a row between its occupied ones
proc free_stretches {y} {
  lassign [dict get $::rows $y] row low high
  set taken [expr {[dict exists $::occupied $y] ? [lsort -integer -index 0 [dict get $::occupied $y]] : {}}]
  set free {}
  set start $low
  foreach stretch $taken {
    lassign $stretch x0 x1
    if {$x0 > $start} {
      lappend free [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $high} {
    lappend free [list $start $high]
  }
  return $free
}

# The nearest free sites of a width to a place, within 40 rows
proc nearest_sites {width place} {
  lassign $place x y
  set best {}
  set nearest Inf
  foreach row_y [dict keys $::rows] {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > 40 * $::row_height || $dy >= $nearest} {
      continue
    }
    lassign [dict get $::rows $row_y] row low high top site
    foreach stretch [free_stretches $row_y] {
      lassign $stretch x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set wanted [expr {$x - $width / 2}]
      set left [expr {$low + (($wanted - $low) / $site) * $site}]
      set left [expr {max($left, $low + (($x0 - $low + $site - 1) / $site) * $site)}]
      set left [expr {min($left, $low + (($x1 - $width - $low) / $site) * $site)}]
      if {$left < $x0} {
        continue
      }
      set distance [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$distance < $nearest} {
        set nearest $distance
        set best [list $row_y $left]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no free sites of width [microns $width] um within 40 rows of [microns $x] [microns $y]"
  }
  return $best
}

# Place each new cell on the nearest free or filled sites to the cells that it
# joins, and take the fillers under it
set taken_fillers {}
set added {}
foreach cell $plan {
  lassign $cell name master_name inputs output near
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  lassign [nearest_sites $width [mean_place $near]] row_y left
  set right [expr {$left + $width}]
  set row [lindex [dict get $rows $row_y] 0]
  set kept {}
  foreach stretch [expr {[dict exists $fillers $row_y] ? [dict get $fillers $row_y] : {}}] {
    lassign $stretch x0 x1 filler
    if {$x0 < $right && $x1 > $left} {
      lassign [$filler getLocation] fx fy
      puts $record [format "filler %s %s %.3f %.3f" [$filler getName] [master_of $filler] [microns $fx] [microns $fy]]
      lappend taken_fillers [$filler getName]
      odb::dbInst_destroy $filler
    } else {
      lappend kept $stretch
    }
  }
  dict set fillers $row_y $kept
  set inst [odb::dbInst_create [block] $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  dict lappend occupied $row_y [list $left $right $inst]
  lappend added $inst
}
puts "eco: [llength $added] cells placed, [llength $taken_fillers] fillers taken"

# Join the supplies and then the signals of the new cells
global_connect
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}
proc signal_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType SIGNAL
  }
  return $net
}
foreach cell $plan {
  lassign $cell name master_name inputs output near
  set inst [[block] findInst $name]
  foreach {pin net} $inputs {
    if {[string match ${net_prefix}* $net]} {
      set net [signal_net $net]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [signal_net $output]
      touch [$iterm getNet]
    }
  }
}

# Move one existing pin to another net
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  touch $old
  touch $net
  puts $::record "pin [$inst getName]/[[$iterm getMTerm] getName] [$old getName] [$net getName]"
}

# The registers take the new next state, and the clock gate the restart
for {set bit 0} {$bit < 32} {incr bit} {
  move_pin [[dict get $registers $bit] findITerm D] [[block] findNet ${net_prefix}bit$bit]
}
move_pin [$snapshot_gate findITerm ENA] [[block] findNet ${net_prefix}restart]

# Each ID bit reads the tie cell of the new revision. Both cells of every bit
# stay, so that a later revision can take either level in metal.
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [revision_ties $bit] high low
  set wanted [expr {($revision_to >> $bit) & 1 ? $high : $low}]
  set other [expr {$wanted eq $high ? $low : $high}]
  foreach iterm [load_pins [output_net $other]] {
    move_pin $iterm [output_net $wanted]
  }
}

# Remove the base cells that the change leaves with no load, and then those
# that this leaves with none, apart from spares, revision cells and registers
set removed {}
set unloaded [list $copy_gate]
while {[llength $unloaded] > 0} {
  set inst [lindex $unloaded 0]
  set unloaded [lrange $unloaded 1 end]
  set net [output_net $inst]
  if {$net ne "NULL" && [llength [load_pins $net]] > 0} {
    continue
  }
  if {[is_spare $inst] || [is_revision_cell $inst] || [[$inst getMaster] isSequential]} {
    continue
  }
  set inputs [input_nets $inst]
  lassign [$inst getLocation] x y
  puts $record [format "removed %s %s %.3f %.3f no load" [$inst getName] [master_of $inst] [microns $x] [microns $y]]
  lappend removed [$inst getName]
  set places [lsearch -all -inline -not -exact -index 2 [dict get $occupied $y] $inst]
  dict set occupied $y $places
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    set index [lsearch -exact $touched $net]
    set touched [lreplace $touched $index $index]
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    touch $input
    set driver [net_driver $input]
    if {$driver ne "NULL"} {
      lappend unloaded $driver
    }
  }
}
puts "eco: [llength $removed] cells removed: [join $removed {, }]"

# Legalize the new cells with every other cell held, and restore the holds
set statuses {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}

# Stop if an existing cell changed its master, place or orientation
set after [cell_places]
set changed 0
foreach {name place} $places_before {
  if {$name in $taken_fillers || $name in $removed} {
    continue
  }
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    puts "eco: $name changed: $place"
    incr changed
  }
}
if {$changed > 0} {
  error "eco: $changed existing cells changed their master, place or orientation"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $record [format "added %s %s %.3f %.3f %s" [$inst getName] [master_of $inst] [microns $x] [microns $y] [$inst getOrient]]
}

# Fill the gaps that the change opened under a prefix of its own, so that no
# new filler takes the name of a removed one
filler_placement -prefix $fill_prefix $fill_cells
global_connect
set new_fillers [find_instances ${fill_prefix}*]
foreach inst $new_fillers {
  lassign [$inst getLocation] x y
  puts $record [format "fill %s %s %.3f %.3f" [$inst getName] [master_of $inst] [microns $x] [microns $y]]
}
puts "eco: [llength $new_fillers] fillers added in the gaps"

# Take the wires off every net whose pins changed, and route them again
set net_report [open $report_dir/6_1_eco_nets.txt w]
puts $net_report "# net, layers before, layers after"
set layers_before {}
foreach net $touched {
  dict set layers_before [$net getName] [wire_layers $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental
set drc_report $report_dir/6_1_eco_drc.rpt
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -or_seed $route_seed \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_signal_layer -verbose 1
puts "route: [router_violations $drc_report] violations left by the revision's routing"
foreach net $touched {
  set name [$net getName]
  set before [join [dict get $layers_before $name] ,]
  set after [join [wire_layers $net] ,]
  puts $net_report "$name [expr {$before eq "" ? "-" : $before}] [expr {$after eq "" ? "-" : $after}]"
}
close $net_report

# The result keeps every revision tie cell and reads the new revision
if {[llength [find_instances u_apb_regs.u_revision.*]] != 16} {
  error "eco: the result holds [llength [find_instances u_apb_regs.u_revision.*]] revision tie cells, not 16"
}
set read [revision_read]
if {$read != $revision_to} {
  error [format "eco: the result reads revision 0x%02x, not %s" $read $revision_to]
}
puts [format "eco: %d cells added, %d removed, %d fillers taken, %d fillers added, ID reads revision 0x%02x" \
  [llength $added] [llength $removed] [llength $taken_fillers] [llength $new_fillers] $read]
close $record

# Timing of the new logic on extracted wires, with the constraints read
# again on them, as the finish stage does, because the port budgets take
# their reference register from the clock arrivals
update_parasitics extracted
read_constraints
update_parasitics extracted
foreach corner {SS FF} kind {max min} {
  puts "timing: paths through the new cells, $kind at $corner"
  report_checks -path_delay $kind -corner $corner -through [get_pins ${prefix}*/Y] -format end -group_path_count 8
}
report_checks -path_delay max -corner SS -through [get_pins ${prefix}*/Y] -fields {fanout capacitance slew}
report_checks -path_delay min -corner FF -through [get_pins ${prefix}*/Y] -fields {fanout capacitance slew}
report_stage_timing 6_1_eco "after the all-layer change, extracted parasitics at SS and FF"

check_placement
report_area eco
save_stage
