# Slice abstract and timing views

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set output $::env(FLOW_OUTPUT)

# Abstract for the top, with the layers that the slice uses closed over its area
if {$corner eq "abstract"} {
  read_db $::env(FLOW_INPUT)
  write_abstract_lef -bloat_occupied_layers $output.partial
  file rename -force $output.partial $output
} else {

  # Timing view of one corner, with no driving cell on the ports
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_db $::env(FLOW_INPUT)
  set timing_views 1
  read_constraints
  estimate_parasitics -placement
  write_timing_model -library_name hiz_slice_$corner -cell_name hiz_slice $output.partial
  file rename -force $output.partial $output
}
puts "views: wrote [file tail $output]"
