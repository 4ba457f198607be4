# Spare cell clusters

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the placed registers of each top-level module
set registers_of [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set module [lindex [split [$inst getName] .] 0]
  dict lappend registers_of $module [box_centre [$inst getBBox]]
}

# Centre each cluster on the registers of its modules inside its region
set clusters {}
foreach {name modules region} $spare_sites {
  lassign [lmap value $region {dbu $value}] x0 y0 x1 y1
  set sum_x 0
  set sum_y 0
  set count 0
  foreach module $modules {
    if {![dict exists $registers_of $module]} {
      error "spares: no placed registers of $module for cluster $name"
    }
    foreach point [dict get $registers_of $module] {
      lassign $point x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "spares: no registers of $modules in the region of cluster $name"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]

  # Take the middle of the region where the level asks for it. Up the top's
  # spine the module means bunch up, and a register at the spine's edge
  # between two such clusters fell 26 um from both.
  if {$spare_centre_on_region} {
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
  }
  lappend clusters [list $name $centre_x $centre_y $count]
}

# Keep clusters off the macros with their halos and out of the placement blockages
set keepouts {}
set halo_x [dbu $macro_halo_x]
set halo_y [dbu $macro_halo_y]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clear_of_keepouts {x0 y0 x1 y1} {
  set core [[block] getCoreArea]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach keepout $::keepouts {
    lassign $keepout a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

# Share the cells of one cluster out over its rows, widest first
set masters {}
foreach {kind master_name count} $spare_mix {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend masters [list $kind $master [$master getWidth]]
  }
}
lappend masters [list tie [[ord::get_db] findMaster $spare_tie_cell] 0]
set masters [lsort -integer -decreasing -index 2 $masters]
set row_widths [lrepeat $spare_rows 0]
set row_cells [lrepeat $spare_rows {}]
foreach entry $masters {
  lassign $entry kind master
  set row 0
  for {set index 1} {$index < $spare_rows} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $row]} {
      set row $index
    }
  }
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
  lset row_cells $row [concat [lindex $row_cells $row] [list [list $kind $master]]]
}
set block_width [tcl::mathfunc::max {*}$row_widths]

set site_step [dbu $site_width]
set row_step [dbu $row_height]
set core [[block] getCoreArea]
set orient_of_row [dict create]
foreach row [[block] getRows] {
  dict set orient_of_row [[$row getBBox] yMin] [$row getOrient]
}

# Lay each cluster out on the rows nearest its centre, moved out of any keep-out
set spare_count 0
set spare_area 0.0
foreach cluster $clusters {
  lassign $cluster name centre_x centre_y registers
  set left [expr {[$core xMin] + round(($centre_x - $block_width / 2 - [$core xMin]) / double($site_step)) * $site_step}]
  set bottom [expr {[$core yMin] + round(($centre_y - $spare_rows * $row_step / 2 - [$core yMin]) / double($row_step)) * $row_step}]
  set placed 0
  for {set step 0} {$step < 400 && !$placed} {incr step} {
    foreach {dx dy} [list 0 [expr {-$step}] 0 $step [expr {-$step}] 0 $step 0] {
      set x [expr {$left + $dx * 10 * $site_step}]
      set y [expr {$bottom + $dy * $row_step}]
      if {[clear_of_keepouts $x $y [expr {$x + $block_width}] [expr {$y + $spare_rows * $row_step}]]} {
        set left $x
        set bottom $y
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    error "spares: no free place for cluster $name"
  }

  # Create the cells row by row
  set instances {}
  set kind_count [dict create]
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {$bottom + $row * $row_step}]
    set x $left
    foreach entry [lindex $row_cells $row] {
      lassign $entry kind master
      set number [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
      dict incr kind_count $kind
      set inst [odb::dbInst_create [block] $master ${spare_prefix}${name}_${kind}${number}]
      $inst setOrient [dict get $orient_of_row $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend instances $inst
      if {$kind eq "tie"} {
        set tie $inst
      }
      set spare_area [expr {$spare_area + [master_area $master]}]
    }
  }

  # Tie every input to the cluster's tie cell, the flops' clocks too
  set tie_net [odb::dbNet_create [block] ${spare_prefix}${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $tie_net
      }
    }
  }
  $tie_net setDoNotTouch 1

  # Hold the gates and the tie as they are; flops stay free for the tree builder
  foreach inst $instances {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  incr spare_count [llength $instances]
  puts [format "spares: cluster %s of %d cells at (%.2f, %.2f), centred on %d registers" $name [llength $instances] \
          [microns [expr {$left + $block_width / 2}]] [microns [expr {$bottom + $spare_rows * $row_step / 2}]] $registers]
}
global_connect
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $clusters] $spare_count $spare_area]
