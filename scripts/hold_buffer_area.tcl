# Hold buffer area and count of a level

source scripts/check_common.tcl

set level [require_env hold CHECK_LEVEL]
set database [require_env hold CHECK_DB]
require_file hold $database

# The specification's limit, in percent of the standard-cell area
set limit [check_limit hold_area_pct]

# The specification's cap on the number of hold cells, by level
switch -glob -- $level {
  hiz_slice* {
    set cap [check_limit hold_cells_slice]
    set cap_scope "in a slice"
  }
  hiz* {
    set cap [check_limit hold_cells_top]
    set cap_scope "at the top"
  }
  default {
    puts "hold: FAIL, cannot run: no hold-cell cap for level $level"
    exit 1
  }
}

# Names of the cells that hold repair and the SRAM input delays add
set patterns {hold*}
if {[info exists ::env(HOLD_CELL_PATTERNS)] && $::env(HOLD_CELL_PATTERNS) ne ""} {
  set patterns $::env(HOLD_CELL_PATTERNS)
}

puts "hold: $level, [file tail $database], hold cells named [join $patterns {, }]"
read_db $database

# Count every instance that the patterns name, as the flow's hold reports do,
# and sum the area of the hold cells and of all logic cells
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set hold 0
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set hold 1
      break
    }
  }
  if {$hold} {
    incr hold_cells
    dict incr hold_masters [$master getName]
  }
  if {![is_logic_cell $master]} {
    continue
  }
  set area [master_area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {$hold} {
    set hold_area [expr {$hold_area + $area}]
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
figure hold_cells_$level $hold_cells

# Judge the share and the count
set failures 0
set area_passed [expr {$share < $limit}]
puts [format "hold: %s area, %.2f%% of the standard-cell area (%.1f of %.1f um2), limit %.0f%%" \
  [expr {$area_passed ? "pass" : "FAIL"}] $share $hold_area $cell_area $limit]
incr failures [expr {!$area_passed}]
set count_passed [expr {$hold_cells <= $cap}]
puts "hold: [expr {$count_passed ? {pass} : {FAIL}}] count, $hold_cells hold cells, cap $cap $cap_scope"
incr failures [expr {!$count_passed}]

verdict hold $failures [format "%d hold cells, cap %d, %.2f%% of the standard-cell area, limit %.0f%%" \
  $hold_cells $cap $share $limit]
