# Flat design of both levels

# Inputs of the session
set corner [require_env $check FLAT_CORNER]
set mode [require_env $check FLAT_MODE]
set sdc_file [require_env $check FLAT_SDC]
set top_netlist [require_env $check FLAT_TOP_NETLIST]
set slice_netlist [require_env $check FLAT_SLICE_NETLIST]
set top_spef [require_env $check FLAT_TOP_SPEF]
set slice_spef [require_env $check FLAT_SLICE_SPEF]
set platform_dir [require_env $check PLATFORM_DIR]
foreach path [list $sdc_file $top_netlist $slice_netlist $top_spef $slice_spef] {
  require_file $check $path
}

# A placement may be given parasitics of its own as pairs of instance and file
set spef_by_instance [dict create]
if {[info exists ::env(FLAT_SLICE_SPEF_BY_INSTANCE)]} {
  foreach {instance path} $::env(FLAT_SLICE_SPEF_BY_INSTANCE) {
    require_file $check $path
    dict set spef_by_instance $instance $path
  }
}
set report_dir [require_env $check FLAT_REPORTS]
file mkdir $report_dir
puts "$check: $mode mode at $corner"
puts "$check: top [file tail $top_netlist], slice [file tail $slice_netlist], constraints [file tail $sdc_file]"

# Libraries of the corner
source flow/settings/platform.tcl
if {$corner ni {SS FF TT}} {
  puts "$check: FAIL, cannot run: no corner $corner"
  exit 1
}
foreach file [liberty_files $corner] {
  read_liberty $file
}
if {[sta::unit_scale time] != 1e-12} {
  puts "$check: FAIL, cannot run: the time unit is [sta::unit_scale time] s, not 1 ps"
  exit 1
}

# Link both netlists, with no cell left as an empty box but the physical ones
read_verilog $slice_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [link_design hiz]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {!$linked} {
  puts "$check: FAIL, cannot run: the netlists do not link"
  exit 1
}
set boxes {}
foreach {line master} [regexp -all -inline -line {(\S+) is neither a module nor a library cell} $link_messages] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend boxes $master
  }
}
if {[llength $boxes] > 0} {
  puts "$check: FAIL, cannot run: no model for [join $boxes {, }]"
  exit 1
}

# Find the slices
set slices [lsort [lmap cell [get_cells -filter "ref_name == hiz_slice"] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  puts "$check: FAIL, cannot run: found [llength $slices] hiz_slice instances, not 4"
  exit 1
}
puts "$check: slices [join $slices {, }]"

# Read the parasitics, each slice's under its own instance
proc read_parasitics {} {
  global top_spef slice_spef slices spef_by_instance
  read_spef $top_spef
  foreach instance $slices {
    set path $slice_spef
    if {[dict exists $spef_by_instance $instance]} {
      set path [dict get $spef_by_instance $instance]
    }
    read_spef -path $instance $path
  }
}
read_parasitics

# Read the constraints once the clocks can be propagated, so that the port
# budgets count from the mean arrival of the built tree. The top's SPEF is read
# again afterwards, because a load that the constraints set on a port is timed
# wrongly until then.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$failed} {
  puts "$check: FAIL, cannot run: $message"
  exit 1
}
read_spef $top_spef
set_propagated_clock [all_clocks]

# The SRAMs inside the slices have typical views only. The top's constraints
# do not reach them, so the slice's derate is repeated here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Every driver that has a load must carry parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line]} {
    set listing 1
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq "" || [string match {\[*} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "$check: FAIL, cannot run: unread line in the annotation report: $line"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts "$check: FAIL, cannot run: [llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
  exit 1
}
puts "$check: parasitics on every loaded net"
