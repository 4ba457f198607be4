# Top repair helpers

# Hold repair may take the kit's hold buffers, which give more delay for
# their area than plain buffers; every other step leaves them alone
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# Markers in a report of the router's checker
proc router_violations {report} {
  if {![file exists $report]} {
    error "flow: the router wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [llength [regexp -all -inline -line {^violation type} $text]]
}
