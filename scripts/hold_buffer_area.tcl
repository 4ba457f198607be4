# Hold buffer area of a level

source scripts/check_common.tcl

set level [require_env hold CHECK_LEVEL]
set database [require_env hold CHECK_DB]
require_file hold $database

# The specification's limit, in percent of the standard-cell area
set limit [check_limit hold_area_pct]

# Names of the cells that hold repair and the SRAM input delays add
set patterns {hold*}
if {[info exists ::env(HOLD_CELL_PATTERNS)] && $::env(HOLD_CELL_PATTERNS) ne ""} {
  set patterns $::env(HOLD_CELL_PATTERNS)
}

puts "hold: $level, [file tail $database], hold cells named [join $patterns {, }]"
read_db $database

# Sum the area of the hold cells and of all logic cells
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} {
    continue
  }
  set area [master_area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
      dict incr hold_masters [$master getName]
      break
    }
  }
}
if {$cell_area == 0.0} {
  puts "hold: FAIL, cannot run: $database holds no standard cell"
  exit 1
}

# A database without hold cells has not been through hold repair, so there is nothing to judge
if {$hold_cells == 0} {
  puts "hold: FAIL, cannot run: no cell is named [join $patterns { or }], so this database predates hold repair"
  exit 1
}

foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  puts [format "hold: %6d %s" $count $master]
}
set share [expr {100.0 * $hold_area / $cell_area}]
figure hold_buffer_area_pct_$level [format %.2f $share]
verdict hold [expr {$share < $limit ? 0 : 1}] [format "%d hold cells, %.1f of %.1f um2, %.2f%% of the standard-cell area, limit %.0f%%" \
  $hold_cells $hold_area $cell_area $share $limit]
