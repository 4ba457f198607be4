# Area and utilization

# Utilization is the standard-cell area, taps included, over the core less the macros
proc area_summary {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $scale}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $scale}]
  set free_area [expr {$core_area - $macro_area}]
  return [dict create cells $cells cell_area $cell_area macros $macros macro_area $macro_area \
            core_area $core_area free_area $free_area utilization [expr {$cell_area / $free_area}]]
}

proc report_area {label} {
  set summary [area_summary]
  puts [format "area: %s: %d cells, %.1f um2; %d macros, %.1f um2; core %.1f um2; utilization %.2f%%" \
          $label [dict get $summary cells] [dict get $summary cell_area] [dict get $summary macros] \
          [dict get $summary macro_area] [dict get $summary core_area] \
          [expr {100.0 * [dict get $summary utilization]}]]
  return $summary
}

proc is_tap {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc master_area {master} {
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  return [expr {[$master getWidth] * double([$master getHeight]) / $scale}]
}

# Cell area of the netlist, what the scan flops will add, and the macro area
proc netlist_areas {} {
  set cell_area 0.0
  set scan_growth 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
  }
  return [list $cell_area $scan_growth $macro_area]
}

proc tap_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_tap $inst]} {
      set total [expr {$total + [master_area [$inst getMaster]]}]
    }
  }
  return $total
}

proc remove_taps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_tap $inst]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Share of the standard cells in each threshold flavour, taps left out
proc report_flavours {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [is_tap $inst] || ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      continue
    }
    dict incr counts $flavour
    incr total
  }
  set shares {}
  foreach flavour [lsort [dict keys $counts]] {
    lappend shares [format "%s %.1f%%" $flavour [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  puts "area: flavours of $total cells: [join $shares {, }]"
}
