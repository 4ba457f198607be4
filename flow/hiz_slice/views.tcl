# Slice hand-off views

source flow/common.tcl
source flow/settings/cts.tcl
set kind $::env(VIEW_KIND)
set output $::env(FLOW_OUTPUT)

# A routed database gives extracted parasitics, a placed one estimates
proc view_parasitics {} {
  foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      return extracted
    }
  }
  return placement
}

# Read one corner's views, the design and its parasitics, then the constraints
# of one mode. For a timing view the ports get no driving cell, because a
# driver on clk would count into every arc of the view.
proc load_view {corner sdc for_timing_view} {
  global timing_views clock_tree_built
  read_timing_libraries $corner
  read_db $::env(FLOW_INPUT)
  set_wire_values
  set timing_views $for_timing_view
  set clock_tree_built [clock_tree_present]
  set kind [view_parasitics]
  if {$kind eq "extracted"} {
    read_spef $::env(VIEW_SPEF)
  } else {
    update_parasitics $kind
  }
  set ::env(FLOW_SDC) $sdc
  read_constraints
  if {$kind eq "extracted"} {
    read_spef $::env(VIEW_SPEF)
  } else {
    update_parasitics $kind
  }
}

proc clock_tree_present {} {
  foreach inst [[block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

switch -glob $kind {
  abstract {
    # Abstract for the top, with the layers that the slice uses closed over its area
    read_db $::env(FLOW_INPUT)
    write_abstract_lef -bloat_occupied_layers $output.partial
  }
  spef {
    # Parasitics by the platform's extraction rules
    read_timing_libraries SS
    read_db $::env(FLOW_INPUT)
    set_wire_values
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $output.partial
  }
  netlist {
    # Netlist without the fillers and taps, which carry no logic
    read_db $::env(FLOW_INPUT)
    write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $output.partial
  }
  func -
  shift {
    # Constraints of one mode as read on the final design
    load_view SS [file dirname $::env(FLOW_SDC)]/$level.$kind.sdc 0
    write_sdc -map_hpins $output.partial
  }
  default {
    # Timing view of one corner
    load_view $kind $::env(FLOW_SDC) 1
    write_timing_model -library_name ${level}_$kind -cell_name $level $output.partial
  }
}
file rename -force $output.partial $output
puts "views: wrote [file tail $output]"
