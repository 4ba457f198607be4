# Slack at the slice boundary, flat or through the slice's timing view

set check boundary_timing
source scripts/check_common.tcl
set view [require_env $check BOUNDARY_VIEW]

if {$view eq "flat"} {
  source scripts/flat_design.tcl
} elseif {$view eq "abstract"} {
  set corner [require_env $check FLAT_CORNER]
  set mode [require_env $check FLAT_MODE]
  set sdc_file [require_env $check FLAT_SDC]
  set top_netlist [require_env $check FLAT_TOP_NETLIST]
  set top_spef [require_env $check FLAT_TOP_SPEF]
  set slice_lib [require_env $check BOUNDARY_SLICE_LIB]
  set platform_dir [require_env $check PLATFORM_DIR]
  set report_dir [require_env $check FLAT_REPORTS]
  foreach path [list $sdc_file $top_netlist $top_spef $slice_lib] {
    require_file $check $path
  }
  file mkdir $report_dir
  puts "$check: $mode mode at $corner, top [file tail $top_netlist] with [file tail $slice_lib]"

  # Libraries of the corner and the slice's view
  source flow/settings/platform.tcl
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_liberty $slice_lib
  read_verilog $top_netlist
  if {![link_design hiz]} {
    puts "$check: FAIL, cannot run: the top netlist does not link"
    exit 1
  }
  set slices [lsort [lmap cell [get_cells -filter "ref_name == hiz_slice"] {get_full_name $cell}]]
  read_spef $top_spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $top_spef
  set_propagated_clock [all_clocks]
} else {
  puts "$check: FAIL, cannot run: no view $view"
  exit 1
}

# Worst slack of the functional paths into and out of the slices, in ps
proc boundary_slack {side direction} {
  global slices
  set pins {}
  foreach instance $slices {
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq $direction && ![regexp {^(clk|scan_|test_mode)} $port]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "$::check: FAIL, cannot run: no $direction pins on the slices"
    exit 1
  }
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "$::check: FAIL, cannot run: no $side path through the slices' $direction pins"
    exit 1
  }
  set path [lindex $ends 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list $slack $start $end]
}

# Judge the flat design, and print the view's figures beside it
set side [expr {$corner eq "FF" ? "min" : "max"}]
set name [expr {$side eq "min" ? "hold" : "setup"}]
set failures 0
foreach direction {input output} {
  lassign [boundary_slack $side $direction] slack start end
  puts [format "$check: %-8s %-6s %-5s %9.2f ps, from %s to %s" $view $direction $name $slack $start $end]
  figure boundary_${view}_${direction}_${name}_${corner}_ps [format %.2f $slack]
  if {$view eq "flat" && $slack < 0} {
    puts [format "$check: FAIL %s %s slack %.2f ps at %s, below 0" $direction $name $slack $corner]
    incr failures
  }
}
if {$view eq "flat"} {
  verdict $check $failures "flat $name slack at the slice boundary at $corner, limit 0 ps"
}
puts "$check: PASS, boundary slack read from the $view design at $corner"
