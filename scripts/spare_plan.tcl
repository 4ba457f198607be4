# Spare cell plan of a level

source scripts/check_common.tcl

set level [require_env spares CHECK_LEVEL]
set database [require_env spares CHECK_DB]
require_file spares $database
source flow/settings/spares.tcl

# The specification's bounds
set area_bounds {0.8 1.5}
set reach $spare_reach

puts "spares: $level, [file tail $database]"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "spares: FAIL, cannot run: $database holds no design"
  exit 1
}
set scale [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "spares: pass $name: $detail"
  } else {
    puts "spares: FAIL $name: $detail"
    incr failures
  }
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scale}]]
}

# Sort the cells into spares by cluster, registers and the rest
set cell_area 0.0
set spare_area 0.0
set registers {}
set members [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_logic_cell $master]} {
    set cell_area [expr {$cell_area + [master_area_um2 $master]}]
  }
  set name [$inst getName]
  if {[string match ${spare_prefix}* $name]} {
    if {![regexp "^${spare_prefix}(.+)_(\[a-z\]+)(\[0-9\]+)\$" $name -> cluster kind number]} {
      lappend unnamed $name
      continue
    }
    dict lappend members $cluster $inst
    set spare_area [expr {$spare_area + [master_area_um2 $master]}]
    continue
  }
  if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}
if {$cell_area == 0.0 || [llength $registers] == 0} {
  puts "spares: FAIL, cannot run: $database holds no standard cells or no registers"
  exit 1
}
judge names [expr {[llength $unnamed] == 0}] "[llength $unnamed] spares named outside spare_<cluster>_<kind><n>"

# Planned mix of one cluster
set planned [dict create]
foreach {kind master count} $spare_mix {
  dict incr planned "$kind $master" $count
}
dict incr planned "tie $spare_tie_cell"
set planned_names [lmap {name modules region} $spare_sites {set name}]

# Each cluster: its centre, cells, area, mix and ties
set centres [dict create]
puts "spares: cluster             centre (um)        cells  area (um2)"
foreach cluster [lsort [dict keys $members]] {
  set instances [dict get $members $cluster]
  set sum_x 0.0
  set sum_y 0.0
  set area 0.0
  set mix [dict create]
  set faults {}
  set tie_nets {}
  foreach inst $instances {
    lassign [centre_of [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set master [$inst getMaster]
    set area [expr {$area + [master_area_um2 $master]}]
    regexp "^${spare_prefix}.+_(\[a-z\]+)\[0-9\]+\$" [$inst getName] -> kind
    dict incr mix "$kind [$master getName]"
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] not placed"
    }
    if {![$master isSequential] && ![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] not dont_touch"
    }
    if {$kind eq "tie"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend tie_nets [$iterm getNet]
        }
      }
    }
  }

  # Every input must sit on the cluster's own tie net, and no output may drive anything
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || $net ni $tie_nets)} {
        lappend faults "[$inst getName]/[$mterm getName] not tied"
      } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && $net ni $tie_nets} {
        lappend faults "[$inst getName]/[$mterm getName] drives [$net getName]"
      }
    }
  }
  set count [llength $instances]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  dict set centres $cluster [list $centre_x $centre_y]
  puts [format "spares: %-18s (%7.2f, %7.2f)  %5d  %9.2f" $cluster $centre_x $centre_y $count $area]
  set missing {}
  dict for {key want} $planned {
    set have [expr {[dict exists $mix $key] ? [dict get $mix $key] : 0}]
    if {$have != $want} {
      lappend missing "$key $have of $want"
    }
  }
  dict for {key have} $mix {
    if {![dict exists $planned $key]} {
      lappend missing "$key $have unplanned"
    }
  }
  judge "mix $cluster" [expr {[llength $missing] == 0}] [expr {[llength $missing] == 0 ? "as planned" : [lrange $missing 0 4]}]
  judge "ties $cluster" [expr {[llength $faults] == 0}] [expr {[llength $faults] == 0 ? "inputs tied, outputs free, gates dont_touch" : [lrange $faults 0 4]}]
}
set found [lsort [dict keys $centres]]
judge clusters [expr {$found eq [lsort $planned_names]}] "[llength $found] of [llength $planned_names] planned: $found"
if {[dict size $centres] == 0} {
  verdict spares 1 "no spare cluster in $database"
}

# Spare area against the standard-cell area, spares included
set share [expr {100.0 * $spare_area / $cell_area}]
figure spare_area_pct_$level [format %.2f $share]
judge area [expr {$share >= [lindex $area_bounds 0] && $share <= [lindex $area_bounds 1]}] \
  [format "%.1f of %.1f um2, %.2f%%, bounds %.1f to %.1f%%" $spare_area $cell_area $share {*}$area_bounds]

# Pin channels: the gap between two macros side by side, from their south edge up
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
              [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set channels {}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  set a [$west getBBox]
  set b [$east getBBox]
  set gap [expr {([$b xMin] - [$a xMax]) / $scale}]
  set bottom [expr {max([$a yMin], [$b yMin]) / $scale}]
  set top [expr {min([$a yMax], [$b yMax]) / $scale}]
  if {$level eq "hiz_slice" && $gap > 1.0 && $top > $bottom} {
    lappend channels [list [expr {[$a xMax] / $scale}] $bottom [expr {[$b xMin] / $scale}] $top]
  }
}

proc nearest {x y} {
  set best ""
  dict for {cluster centre} $::centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $cluster $distance]
    }
  }
  return $best
}

# Each channel is served by the cluster nearest its mouth
set served_by {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  lassign [nearest [expr {($x0 + $x1) / 2}] $y0] cluster distance
  lappend served_by $cluster
  judge "mouth [format (%.1f,%.1f) [expr {($x0 + $x1) / 2}] $y0]" [expr {$distance <= $reach}] \
    [format "cluster %s %.1f um from the mouth, reach %.0f um" $cluster $distance $reach]
}

# Distance of every register to the nearest cluster centre, channel registers apart
set worst {"" 0.0 ""}
set beyond 0
set channel_worst [lrepeat [llength $channels] {"" 0.0 0}]
foreach inst $registers {
  lassign [centre_of [$inst getBBox]] x y
  set index 0
  set in_channel -1
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set in_channel $index
    }
    incr index
  }
  if {$in_channel >= 0} {
    lassign [dict get $centres [lindex $served_by $in_channel]] cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    lassign [lindex $channel_worst $in_channel] far_name far_distance count
    incr count
    if {$distance > $far_distance} {
      set far_name [$inst getName]
      set far_distance $distance
    }
    lset channel_worst $in_channel [list $far_name $far_distance $count]
    continue
  }
  lassign [nearest $x $y] cluster distance
  if {$distance > $reach} {
    incr beyond
    if {$beyond <= 5} {
      puts [format "spares: %s at (%.2f, %.2f) is %.1f um from cluster %s" [$inst getName] $x $y $distance $cluster]
    }
  }
  if {$distance > [lindex $worst 1]} {
    set worst [list [$inst getName] $distance $cluster]
  }
}
figure spare_register_distance_um_$level [format %.1f [lindex $worst 1]]
judge reach [expr {$beyond == 0}] [format "%d registers, %d beyond %.0f um, farthest %.1f um (%s, cluster %s)" \
  [expr {[llength $registers] - [tcl::mathop::+ 0 {*}[lmap entry $channel_worst {lindex $entry 2}]]}] $beyond $reach \
  [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
foreach channel $channels entry $channel_worst cluster $served_by {
  lassign $entry far_name far_distance count
  puts [format "spares: channel (%.1f to %.1f um): %d registers served by cluster %s, farthest %.1f um (%s)" \
          [lindex $channel 0] [lindex $channel 2] $count $cluster $far_distance $far_name]
}

verdict spares $failures [format "%d clusters, %.2f%% of the standard-cell area, farthest register %.1f um" \
  [dict size $centres] $share [lindex $worst 1]]
