# Slice clock latency in every placement

set check slice_latency
source scripts/check_common.tcl
set top_def [require_env $check FLAT_TOP_DEF]
require_file $check $top_def
source scripts/flat_design.tcl
source scripts/clock_sinks.tcl

# The specification's budget from the slice clock pin to the mean of its sinks, and the spread allowed between placements, in ps
set budget [check_limit slice_latency_ps]
set spread_limit [check_limit slice_latency_spread_ps]

# Read each slice's orientation from the top's layout
set orient_names {N R0 FN MY S R180 FS MX W R90 FW MXR90 E R270 FE MYR90}
set handle [open $top_def]
set text [read $handle]
close $handle
if {![regexp {COMPONENTS\s+[0-9]+\s*;(.*?)END\s+COMPONENTS} $text -> components]} {
  puts "$check: FAIL, cannot run: no COMPONENTS in $top_def"
  exit 1
}
set orientation [dict create]
foreach {entry name x y orient} [regexp -all -inline -- {-\s+(\S+)\s+hiz_slice\s[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $components] {
  dict set orientation [string map {\\ {}} $name] [list [dict get $orient_names $orient] $x $y]
}
foreach instance $slices {
  if {![dict exists $orientation $instance]} {
    puts "$check: FAIL, cannot run: $instance is not placed in $top_def"
    exit 1
  }
}

# Latency of each placement: mean arrival at its sinks less the arrival at its clock pin
set sinks [clock_sinks clk]
set failures 0
set latencies {}
foreach instance $slices {
  set pin [get_pins $instance/clk]
  lassign [edge_arrival $pin rise] early late
  set pin_arrival [expr {($early + $late) / 2.0}]
  set group [sinks_under $sinks $instance]
  if {[llength $group] == 0} {
    puts "$check: FAIL, cannot run: no clock sink under $instance"
    exit 1
  }
  set latency [expr {[mean_middle $group] - $pin_arrival}]
  set skew [expr {[middle [lindex $group end]] - [middle [lindex $group 0]]}]
  lappend latencies $latency
  lassign [dict get $orientation $instance] orient
  set met [expr {$latency <= $budget}]
  if {!$met} {
    incr failures
  }
  puts [format "$check: %s %-20s %-4s pin %7.1f ps, latency %7.1f ps, skew inside %6.1f ps over %d sinks" \
    [expr {$met ? "pass" : "FAIL"}] $instance $orient $pin_arrival $latency $skew [llength $group]]
  figure slice_latency_[string map {[ {} ] {} . _} $instance]_${corner}_ps [format %.1f $latency]
}

# Both orientations must be among the placements
set orients [lsort -unique [lmap instance $slices {lindex [dict get $orientation $instance] 0}]]
if {$orients ne {MY R0}} {
  incr failures
  puts "$check: FAIL the placements stand $orients, not both R0 and MY"
}

set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
if {$spread >= $spread_limit} {
  incr failures
  puts [format "$check: FAIL spread %.1f ps between placements, limit under %.0f ps" $spread $spread_limit]
}
figure slice_latency_spread_${corner}_ps [format %.1f $spread]
verdict $check $failures [format "budget %.0f ps, spread %.1f ps between the four placements at %s" $budget $spread $corner]
