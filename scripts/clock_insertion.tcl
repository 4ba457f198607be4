# Insertion delay of the core clock

set check clock_insertion
source scripts/check_common.tcl
source scripts/flat_design.tcl
source scripts/clock_sinks.tcl

# The specification's limit from the clk port to any core sink, late arrival, in ps
set limit [check_limit clock_insertion_ps]

set sinks [lsort -real -index 2 [clock_sinks clk]]
set latest [lindex $sinks end]
set insertion [lindex $latest 2]

# Show the latest arrival of each level
foreach {name group} [list top [sinks_outside $sinks $slices]] {
  if {[llength $group] > 0} {
    puts [format "$check: %-20s latest %7.1f ps" $name [lindex $group end 2]]
  }
}
foreach instance $slices {
  set group [sinks_under $sinks $instance]
  if {[llength $group] > 0} {
    puts [format "$check: %-20s latest %7.1f ps" $instance [lindex $group end 2]]
  }
}
puts [format "$check: latest %7.1f ps at %s" $insertion [lindex $latest 0]]

figure clock_insertion_${corner}_ps [format %.1f $insertion]
verdict $check [expr {$insertion <= $limit ? 0 : 1}] [format "insertion delay %.1f ps at %s over %d sinks, limit %.0f ps" \
  $insertion $corner [llength $sinks] $limit]
