# SLVT share of a level

source scripts/check_common.tcl

set level [require_env slvt CHECK_LEVEL]
set database [require_env slvt CHECK_DB]
require_file slvt $database

# The specification's limit, in percent of the logic cells
set limit [check_limit slvt_pct]

puts "slvt: $level, [file tail $database]"
read_db $database

# Count the logic cells by threshold flavour
set counts [dict create R 0 L 0 SL 0]
set unread {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unread [$master getName]
    continue
  }
  dict incr counts $flavour
}
if {[llength $unread] > 0} {
  puts "slvt: FAIL, cannot run: [llength $unread] cells of no known flavour, such as [lrange [lsort -unique $unread] 0 4]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "slvt: FAIL, cannot run: $database holds no logic cell"
  exit 1
}

dict for {flavour count} $counts {
  puts [format "slvt: %-2s %7d cells, %5.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
figure slvt_share_pct_$level [format %.2f $share]
verdict slvt [expr {$share <= $limit ? 0 : 1}] [format "%.2f%% of %d logic cells are SLVT, limit %.0f%%" $share $total $limit]
