# Floorplan and scan check

set level $::env(FLOW_LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set variant [expr {[info exists ::env(HIZ_VARIANT)] ? $::env(HIZ_VARIANT) : "base"}]
source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl
source flow/settings/spares.tcl
source flow/measure.tcl
source flow/scan_cells.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
puts "check: $level, [file tail $::env(CHECK_DB)]"

set failures 0
proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "check: pass $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::scale}]
}

proc box_text {box} {
  return [format "(%.3f, %.3f) to (%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Utilization of the slice: cells and taps over the core less the macros, 56 +/- 1 %
set summary [area_summary]
set utilization [expr {100.0 * [dict get $summary utilization]}]
if {$level eq "hiz_slice"} {
  judge utilization [expr {abs($utilization - 56.0) <= 1.0}] [format "%.2f%% of %.1f um2 free" \
    $utilization [dict get $summary free_area]]
  judge utilization_setting [expr {abs($target_utilization - 0.56) < 1e-6}] "flow aims at $target_utilization"
} else {
  puts [format "check: note utilization of the spine %.2f%%, not a target" $utilization]
}

# Macros: placed, fixed, inside the core, never turned by 90 degrees, apart from one another
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  judge "placed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  judge "inside $name" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] [box_text $box]
  judge "orientation $name" [expr {$orient in {R0 MY MX R180}}] $orient
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    if {$overlap} {
      judge "apart [$first getName] [$second getName]" 0 "they overlap"
    }
  }
}

# Keep-outs: no row and no standard cell within the halo of a macro
set halo_x [expr {round($macro_halo_x * $scale)}]
set halo_y [expr {round($macro_halo_y * $scale)}]
set intrusions 0
set example ""
proc in_halo {box macro_box} {
  global halo_x halo_y
  return [expr {[$box xMin] < [$macro_box xMax] + $halo_x && [$box xMax] > [$macro_box xMin] - $halo_x \
    && [$box yMin] < [$macro_box yMax] + $halo_y && [$box yMax] > [$macro_box yMin] - $halo_y}]
}
foreach row [$block getRows] {
  foreach inst $macros {
    if {[in_halo [$row getBBox] [$inst getBBox]]} {
      incr intrusions
      set example "row [$row getName] at [box_text [$row getBBox]]"
    }
  }
}

# Cells are held to the keep-outs once they stand in rows; before that the rows hold them
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc in_row {box} {
  global row_spans
  if {![dict exists $row_spans [$box yMin]]} {
    return 0
  }
  foreach span [dict get $row_spans [$box yMin]] {
    if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
set loose 0
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock] && ![in_row [$cell getBBox]]} {
    incr loose
  }
}
if {$loose == 0} {
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    foreach inst $macros {
      if {[in_halo [$cell getBBox] [$inst getBBox]]} {
        incr intrusions
        set example "[$cell getName] at [box_text [$cell getBBox]]"
      }
    }
  }
} else {
  puts "check: note $loose cells are not yet in rows, so the keep-outs are judged by the rows alone"
}
judge keepouts [expr {$intrusions == 0}] [expr {$intrusions == 0 ? "$macro_halo_x um beside and $macro_halo_y um above and below every macro" : "$intrusions intrusions, such as $example"}]

# Taps: every point of every row within 30 um of a tap in that row
set taps_by_row [dict create]
foreach cell [$block getInsts] {
  if {[is_tap $cell] && [$cell isPlaced]} {
    set box [$cell getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reach [expr {30 * $scale}]
set far_rows 0
set example ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer $xs]
  set far [expr {[llength $xs] == 0}]
  if {!$far} {
    set far [expr {[lindex $xs 0] - [$box xMin] > $reach || [$box xMax] - [lindex $xs end] > $reach}]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
      if {$right - $left > 2 * $reach} {
        set far 1
      }
    }
  }
  if {$far} {
    incr far_rows
    set example "[$row getName] at [box_text $box]"
  }
}
judge taps [expr {$far_rows == 0}] [expr {$far_rows == 0 ? "[llength [$block getRows]] rows" : "$far_rows rows with a stretch beyond 30 um, such as $example"}]

# Every cell is placed
set unplaced 0
foreach cell [$block getInsts] {
  if {![$cell isPlaced]} {
    incr unplaced
  }
}
judge placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Macro row of the slice: depth pairs facing their channels, the state macro at the east end
proc macros_of {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}
if {$level eq "hiz_slice"} {
  if {$variant eq "wide"} {
    set depth {}
    set state {}
    foreach inst [macros_of fakeram_256x64] {
      if {[string match *u_state.* [$inst getName]]} {
        lappend state $inst
      } else {
        lappend depth $inst
      }
    }
    set depth_count 8
  } else {
    set depth [macros_of fakeram_256x128]
    set state [macros_of fakeram_256x64]
    set depth_count 4
  }
  judge macro_count [expr {[llength $depth] == $depth_count && [llength $state] == 1}] "[llength $depth] depth, [llength $state] state"
  set orients [lmap inst [concat $depth $state] {$inst getOrient}]
  set wanted_orients [concat [lrepeat [expr {$depth_count / 2}] MY R0] MY]
  judge macro_row_orientation [expr {$orients eq $wanted_orients}] "west to east $orients"
  foreach inst [concat $depth $state] {
    set gap [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    judge "north_edge [$inst getName]" [expr {$gap < $row_height}] [format "%.3f um below the core's north edge" $gap]
  }
  foreach {left right} $depth {
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    judge "pin_channel [$left getName]" [expr {$channel >= 8.0 && $channel <= 12.0}] [format "%.3f um to [$right getName]" $channel]
  }
  set east_most [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMax] - [[$b getBBox] xMax]}}}} $macros] end]
  judge state_macro_east [expr {$east_most eq [lindex $state 0]}] "[$east_most getName] is the east-most macro"
}

# Slices of the top: R0 on the west of the spine, MY on the east, abutting or 10 um apart at most
if {$level eq "hiz"} {
  set slices [macros_of hiz_slice]
  judge slice_count [expr {[llength $slices] == 4}] "[llength $slices] slices"
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $slices {
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $middle}]
    set wanted [expr {$west ? "R0" : "MY"}]
    judge "slice_orientation [$inst getName]" [expr {[$inst getOrient] eq $wanted}] "[$inst getOrient] on the [expr {$west ? {west} : {east}}]"
  }
  foreach first $slices {
    set a [$first getBBox]
    set nearest ""
    foreach second $slices {
      if {$second eq $first} {
        continue
      }
      set b [$second getBBox]
      set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {$dx < 0 && $dy >= 0} {
        set nearest [expr {$nearest eq "" ? $dy : min($nearest, $dy)}]
      }
    }
    judge "slice_channel [$first getName]" [expr {$nearest ne "" && $nearest <= 10 * $scale}] \
      [expr {$nearest eq "" ? "no slice above or below" : [format "%.3f um to the next slice" [um $nearest]]}]
  }
}

# Pin sides
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
proc pin_edge {box} {
  global die
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set misplaced {}
set pins 0
if {$level eq "hiz"} {
  set spine_min [expr {[lindex [lsort -integer [lmap inst $macros {[$inst getBBox] xMax}]] 0]}]
  set spine_max [expr {[lindex [lsort -integer [lmap inst $macros {[$inst getBBox] xMin}]] end]}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [pin_edge $box]
  if {$level eq "hiz_slice"} {
    set wanted east
  } elseif {[regexp {^(prim_|apb_|clk$|rst_n$)} $name]} {
    set wanted south
  } elseif {[string match rdo_* $name]} {
    set wanted north
  } else {
    set wanted [expr {$edge eq "north" ? "north" : "south"}]
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge"
  } elseif {$level eq "hiz" && ([$box xMin] < $spine_min || [$box xMax] > $spine_max)} {
    lappend misplaced "$name beside the spine"
  }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] == 0 ? "$pins pins" : "[llength $misplaced] misplaced, such as [lrange $misplaced 0 4]"}]

# Clock pin at the middle of the slice's east edge, or at the south end of the spine
set clock_box [pin_box [$block findBTerm clk]]
if {$level eq "hiz_slice"} {
  set offset [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]]
  judge clock_pin [expr {abs($offset) <= 1.0}] [format "%.3f um from the middle of the east edge" $offset]
} else {
  set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  judge clock_pin [expr {abs($offset) <= 1.0 && [pin_edge $clock_box] eq "south"}] [format "%.3f um from the middle of the south edge" $offset]
}

# Routing layers: the flow's settings against the specification's limits, and every pin and supply wire within them
proc toml_value {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key = \"(\[^\"\]*)\"" $text -> value]} {
    error "check: no $key in $file"
  }
  return $value
}
set limits signoff/$level.limits.toml
set top_layer [toml_value $limits top_layer]
set top_supply [toml_value $limits top_supply_layer]
judge signal_layer_setting [expr {$top_signal_layer eq $top_layer && [lindex [split $signal_layers -] end] eq $top_layer \
  && [lindex [split $clock_layers -] end] eq $top_layer}] "signals $signal_layers, clocks $clock_layers, limit $top_layer"
judge supply_layer_setting [expr {$supply_pin_layer eq $top_supply}] "supply pins on $supply_pin_layer, limit $top_supply"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply] getRoutingLevel]
set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pin_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
judge signal_pin_layers [expr {[llength $high_pins] == 0}] [expr {[llength $high_pins] == 0 ? "none above $top_layer" : [lrange $high_pins 0 4]}]
set supply_pin_layers [lsort -unique $supply_pin_layers]
judge supply_pins [expr {$supply_pin_layers eq [list $top_supply]}] "supply pins on $supply_pin_layers"
set high_wires 0
set signal_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
          incr high_wires
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    incr signal_wires
  }
}
judge supply_wire_layers [expr {$high_wires == 0}] "$high_wires supply wires above $top_supply"
if {$signal_wires > 0} {
  puts "check: note $signal_wires signal nets are routed; the router's own check holds their layers"
}

# Chains: each one from its scan input through SI and QN, and D and Q of each lock-up latch, to its
# scan output, as the chain file lists
proc read_chains {file} {
  set handle [open $file]
  set chains {}
  set current ""
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)$} $line -> bit domain length]} {
      if {$current ne ""} {
        lappend chains $current
      }
      set current [list $bit $domain $length {}]
    } elseif {$current ne ""} {
      lset current 3 [concat [lindex $current 3] [list $line]]
    } else {
      error "check: unread line in $file: $line"
    }
  }
  if {$current ne ""} {
    lappend chains $current
  }
  close $handle
  return $chains
}
set chains [read_chains $::env(CHECK_CHAINS)]
set wanted_chains [lsort [lmap entry $scan_chains {join $entry " "}]]
set found_chains [lsort [lmap chain $chains {join [lrange $chain 0 1] " "}]]
judge chain_list [expr {$wanted_chains eq $found_chains}] "chains $found_chains"

# Follow a net back through buffers and inverters to the pin or port that drives it
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return "nothing"
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "nothing"
}

set on_chain [dict create]
foreach chain $chains {
  lassign $chain bit domain length stages
  set previous "port scan_in\[$bit\]"
  set faults {}
  set flops [lmap stage $stages {expr {[string match "latch *" $stage] ? [continue] : $stage}}]
  if {[llength $flops] != $length} {
    lappend faults "file lists [llength $flops] flops of $length"
  }
  set latches 0
  foreach stage $stages {
    set latch [string match "latch *" $stage]
    set name [expr {$latch ? [lindex $stage 1] : $stage}]
    set cell [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$cell eq "NULL"} {
      lappend faults "$name missing"
      break
    }
    set input [$cell findITerm [expr {$latch ? "D" : "SI"}]]
    if {$input eq "NULL" || [source_of [$input getNet]] ne $previous} {
      lappend faults "$name not fed by $previous"
      break
    }
    if {!$latch && [source_of [[$cell findITerm SE] getNet]] ne "port scan_en"} {
      lappend faults "$name SE not on scan_en"
    }
    set clock [clock_port [$cell findITerm CLK]]
    if {$clock ne $domain} {
      lappend faults "$name clocked by $clock"
    }
    dict incr on_chain [$cell getName]
    set previous "[$cell getName]/[expr {$latch ? "Q" : "QN"}]"
    incr latches $latch
  }
  set output [[$block findBTerm scan_out\[$bit\]] getNet]
  if {$output eq "NULL" || [source_of $output] ne $previous} {
    lappend faults "scan_out\[$bit\] not driven by $previous"
  }
  set last [$block findInst [string map {[ \\[ ] \\]} [lindex $flops end]]]
  if {$last ne "NULL" && [first_stage $last $domain]} {
    lappend faults "it ends on the synchronizer stage [lindex $flops end]"
  }
  judge "chain $bit" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "$length flops and $latches lock-up latches on $domain" : [lrange $faults 0 4]}]
}

# Every scan flop and latch on exactly one chain, and only the asynchronous reset flops off the chains.
# Spare flops stay off the chains with their clocks tied.
set off_chain {}
set twice {}
set spare_flops 0
set spare_faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set count [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : 0}]
  if {[is_spare $inst]} {
    incr spare_flops
    set clock [clock_port [$inst findITerm CLK]]
    if {$count > 0 || $clock ne ""} {
      lappend spare_faults "[$inst getName] on $count chains, clocked by [expr {$clock eq {} ? {nothing} : $clock}]"
    }
    continue
  }
  if {$count == 0 && ![has_async_pin $master]} {
    lappend off_chain [$inst getName]
  } elseif {$count > 1} {
    lappend twice [$inst getName]
  }
}
judge chain_cover [expr {[llength $off_chain] == 0 && [llength $twice] == 0}] \
  "[dict size $on_chain] flops and latches on chains, [llength $off_chain] off them, [llength $twice] twice"
judge spare_flops [expr {[llength $spare_faults] == 0}] \
  [expr {[llength $spare_faults] == 0 ? "$spare_flops spare flops off the chains, clocks tied" : [lrange $spare_faults 0 4]}]

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
