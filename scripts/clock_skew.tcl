# Flat skew of the core clock

set check clock_skew
source scripts/check_common.tcl
source scripts/flat_design.tcl
source scripts/clock_sinks.tcl

# The specification's limit over all core-clock flops and SRAM clock pins, in ps
set limit [check_limit clock_skew_ps]

set sinks [clock_sinks clk]
set earliest [lindex $sinks 0]
set latest [lindex $sinks end]
set skew [expr {[middle $latest] - [middle $earliest]}]

# Show where the arrivals lie, level by level
puts [group_line $check top [sinks_outside $sinks $slices]]
foreach instance $slices {
  puts [group_line $check $instance [sinks_under $sinks $instance]]
}
puts [group_line $check SRAMs [sram_sinks $sinks]]
puts [format "$check: earliest %7.1f ps at %s" [middle $earliest] [lindex $earliest 0]]
puts [format "$check: latest   %7.1f ps at %s" [middle $latest] [lindex $latest 0]]

figure flat_clock_skew_${corner}_ps [format %.1f $skew]
verdict $check [expr {$skew <= $limit ? 0 : 1}] [format "flat skew %.1f ps over %d sinks at %s, limit %.0f ps" \
  $skew [llength $sinks] $corner $limit]
