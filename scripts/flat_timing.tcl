# Flat setup and hold across both levels

set check flat_timing
source scripts/check_common.tcl
source scripts/flat_design.tcl

# Worst setup and hold slack over every path group, in ps
set failures 0
set label ${mode}_$corner
foreach {side name} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "$check: FAIL, cannot run: no $name slack ($slack)"
    exit 1
  }
  set report $report_dir/${name}_$label.txt
  report_checks -path_delay $side -group_path_count 20 -format end > $report
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} >> $report
  puts [format "$check: %-5s worst %9.2f ps, total negative %11.2f ps, paths in %s" $name $slack $total [file tail $report]]
  figure flat_${name}_slack_${label}_ps [format %.2f $slack]
  if {$slack < 0} {
    incr failures
    with_output_to_variable worst {report_checks -path_delay $side -group_path_count 5 -format end}
    puts -nonewline $worst
  }
}
verdict $check $failures "flat setup and hold in $mode mode at $corner"
