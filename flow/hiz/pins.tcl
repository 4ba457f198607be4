# Pins clear of the supply straps

# The pins were placed before the grid, so some lie on or beside a strap of
# their own layer. Each row of pins along an edge is placed again on the
# tracks that keep the layer's wide-wire spacing to every strap, two tracks
# apart and in the same order, with the least total movement.
proc clear_pins_of_straps {clearance} {
  set gap [dbu $clearance]

  # Supply straps by layer
  set straps [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
          dict lappend straps [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Span of the spine between the slices
  set die [[block] getDieArea]
  set spine_left [$die xMin]
  set spine_right [$die xMax]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst [instances_of hiz_slice] {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
      set spine_right [expr {min($spine_right, [$box xMin])}]
    }
  }

  # Rows of pins on vertical layers, by layer and edge
  set rows [dict create]
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne "VERTICAL" || ![dict exists $straps [$layer getName]]} {
          continue
        }
        set edge [expr {[$box yMin] == [$die yMin] ? "south" : "north"}]
        dict lappend rows "[$layer getName] $edge" [list [$box xMin] $bpin $box]
      }
    }
  }

  set moved 0
  dict for {key row} $rows {
    lassign $key layer_name edge
    set row [lsort -integer -index 0 $row]
    set first_box [lindex $row 0 2]
    set layer [$first_box getTechLayer]
    set pitch [$layer getPitch]
    set width [expr {[$first_box xMax] - [$first_box xMin]}]
    set bottom [$first_box yMin]
    set top [$first_box yMax]

    # Tracks in the span that keep clear of every strap
    set origin [expr {[$first_box xMin] % $pitch}]
    set first_track [expr {($spine_left - $origin + $pitch - 1) / $pitch}]
    set last_track [expr {($spine_right - $width - $origin) / $pitch}]
    set free {}
    for {set track $first_track} {$track <= $last_track} {incr track} {
      set x [expr {$origin + $track * $pitch}]
      set clear 1
      foreach strap [dict get $straps $layer_name] {
        lassign $strap x0 y0 x1 y1
        if {$x0 < $x + $width + $gap && $x1 > $x - $gap && $y0 < $top + $gap && $y1 > $bottom - $gap} {
          set clear 0
          break
        }
      }
      lappend free $clear
    }
    set tracks [llength $free]

    # Least total movement, pin by pin in order, each at least two tracks
    # after the one before
    set infinity 1e18
    set previous {}
    set choices {}
    for {set index 0} {$index < [llength $row]} {incr index} {
      set want [expr {([lindex $row $index 0] - $origin) / double($pitch) - $first_track}]
      set best_before $infinity
      set best_track -1
      set costs {}
      set from {}
      for {set track 0} {$track < $tracks} {incr track} {
        if {$index > 0 && $track >= 2 && [lindex $previous [expr {$track - 2}]] < $best_before} {
          set best_before [lindex $previous [expr {$track - 2}]]
          set best_track [expr {$track - 2}]
        }
        set base [expr {$index == 0 ? 0.0 : $best_before}]
        if {![lindex $free $track] || $base >= $infinity} {
          lappend costs $infinity
          lappend from -1
        } else {
          lappend costs [expr {$base + abs($track - $want)}]
          lappend from $best_track
        }
      }
      lappend choices $from
      set previous $costs
    }
    set track -1
    set best $infinity
    for {set candidate 0} {$candidate < $tracks} {incr candidate} {
      if {[lindex $previous $candidate] < $best} {
        set best [lindex $previous $candidate]
        set track $candidate
      }
    }
    if {$track < 0} {
      error "flow: the $edge pins on $layer_name do not fit between the straps"
    }

    # Move the pins to the chosen tracks, last first
    for {set index [expr {[llength $row] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $row $index] start bpin box
      set x [expr {$origin + ($track + $first_track) * $pitch}]
      if {$x != $start} {
        $bpin setPlacementStatus PLACED
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x $bottom [expr {$x + $width}] $top
        $bpin setPlacementStatus FIRM
        incr moved
      }
      set track [lindex $choices $index $track]
    }
    puts [format "flow: %d %s pins on %s in %d free tracks" [llength $row] $edge $layer_name \
            [llength [lsearch -all $free 1]]]
  }
  puts "flow: moved $moved pins off the supply straps"
}
