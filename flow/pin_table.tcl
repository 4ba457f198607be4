# Pins from the pin table

# Convert a table coordinate to database units. The pins are drawn by their
# corners in whole units, never from a centre and a size, because a half-unit
# centre rounds the shape one unit short.
proc table_dbu {text where} {
  set units [[block] getDbUnitsPerMicron]
  set value [expr {$text * $units}]
  set whole [expr {round($value)}]
  if {abs($value - $whole) > 1e-6} {
    error "flow: $where: $text um is off the database grid of $units per micron"
  }
  return $whole
}

# Table of the level's outline
proc level_pin_table {} {
  return flow/pins/$::level[expr {$::variant eq "wide" ? "_wide" : ""}].pins
}

proc place_pins_from_table {table} {
  set handle [open $table]
  set rows [split [read $handle] "\n"]
  close $handle

  # Read the outline and the signal rows
  set die [[block] getDieArea]
  set shapes [dict create]
  set outline {}
  set line_number 0
  foreach line $rows {
    incr line_number
    set where "[file tail $table]:$line_number"
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "outline" && [llength $fields] == 3} {
      set outline [lmap value [lrange $fields 1 2] {table_dbu $value $where}]
      continue
    }
    if {[llength $fields] != 8} {
      error "flow: $where: cannot read '$line'"
    }
    lassign $fields name direction use layer_name
    if {$use in {POWER GROUND}} {
      continue
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "flow: $where: no layer $layer_name"
    }
    set box [lmap value [lrange $fields 4 7] {table_dbu $value $where}]
    dict lappend shapes $name [list $direction $layer {*}$box]
  }

  # The table belongs to this outline
  if {$outline ne [list [$die dx] [$die dy]] || [$die xMin] != 0 || [$die yMin] != 0} {
    error "flow: the die is [microns [$die dx]] x [microns [$die dy]] um, the pin table's outline [lmap value $outline {microns $value}]"
  }

  # Every signal port takes exactly its rows
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $shapes [$bterm getName]]} {
      error "flow: port [$bterm getName] has no row in [file tail $table]"
    }
  }

  # Draw each pin's shapes, and hold them
  set placed 0
  dict for {name pin_shapes} $shapes {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "flow: [file tail $table] names $name, which is not a port of $::level"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach shape $pin_shapes {
      lassign $shape direction layer x0 y0 x1 y1
      if {$direction ne [$bterm getIoType]} {
        error "flow: $name is [$bterm getIoType] in the netlist and $direction in the pin table"
      }
      if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        error "flow: the table's pin $name lies outside the die"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus FIRM
      incr placed
    }
  }
  puts "floorplan: [dict size $shapes] signal pins drawn from [file tail $table] in $placed shapes"
}
