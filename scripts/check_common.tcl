# Shared check procedures

# Stop with a plain failure when an input is missing
proc require_file {check path} {
  if {$path eq "" || ![file isfile $path]} {
    puts "$check: FAIL, cannot run: missing input [expr {$path eq {} ? {(not given)} : $path}]"
    exit 1
  }
}

proc require_env {check name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$check: FAIL, cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Derivative of the level under check, which the flow's settings switch on
set variant [expr {[info exists ::env(HIZ_VARIANT)] ? $::env(HIZ_VARIANT) : "base"}]

# The specification's limits of the checks, by speed grade and derivative
# The 1.2 GHz grade and the wide derivative take the 1.0 GHz limits where
# they are not given their own.
set check_limits {
  1000 {
    slice_latency_ps 200.0
    slice_latency_spread_ps 25.0
    sram_lead_min_ps 10.0
    sram_lead_max_ps 20.0
    clock_skew_ps 100.0
    clock_insertion_ps 600.0
    hold_area_pct 10.0
    hold_cells_slice 1000
    hold_cells_top 900
    slvt_pct 32.0
  }
  1200 {}
  wide {
    slice_latency_ps 230.0
  }
}

proc check_limit {name} {
  global check_limits
  set grade [expr {[info exists ::env(HIZ_GRADE)] ? $::env(HIZ_GRADE) : 1000}]
  if {![dict exists $check_limits $grade]} {
    puts "check: FAIL, cannot run: no limits for speed grade $grade"
    exit 1
  }
  if {$::variant eq "wide" && [dict exists $check_limits wide $name]} {
    return [dict get $check_limits wide $name]
  }
  if {[dict exists $check_limits $grade $name]} {
    return [dict get $check_limits $grade $name]
  }
  return [dict get $check_limits 1000 $name]
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# Print the verdict and leave with its exit code
proc verdict {check failures summary} {
  if {$failures == 0} {
    puts "$check: PASS, $summary"
    exit 0
  }
  puts "$check: FAIL, $summary"
  exit 1
}

# Cells that carry logic: no macros, fillers, decaps, taps or end caps
proc is_logic_cell {master} {
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  set type [$master getType]
  return [expr {$type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} && ![string match ENDCAP* $type]}]
}

proc master_area_um2 {master} {
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  return [expr {[$master getWidth] * double([$master getHeight]) / $scale}]
}
