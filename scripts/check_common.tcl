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
