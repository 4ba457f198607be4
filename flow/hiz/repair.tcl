# Top repair helpers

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
