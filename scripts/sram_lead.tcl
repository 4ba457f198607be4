# SRAM clock lead in every placement

set check sram_lead
source scripts/check_common.tcl
source scripts/flat_design.tcl
source scripts/clock_sinks.tcl

# The specification's band for the SRAM clock pins ahead of the register mean, at SS, in ps
set lead_min [check_limit sram_lead_min_ps]
set lead_max [check_limit sram_lead_max_ps]

# Compare each slice's SRAM clock pins with its registers
set sinks [clock_sinks clk]
set failures 0
set leads {}
foreach instance $slices {
  set group [sinks_under $sinks $instance]
  set srams [sram_sinks $group]
  set registers [lmap sink $group {expr {[lindex $sink 4] in {fakeram_256x128 fakeram_256x64} ? [continue] : $sink}}]
  if {[llength $srams] == 0 || [llength $registers] == 0} {
    puts "$check: FAIL, cannot run: $instance has [llength $srams] SRAM clock pins and [llength $registers] registers on clk"
    exit 1
  }
  set lead [expr {[mean_middle $registers] - [mean_middle $srams]}]
  lappend leads $lead
  set met [expr {$lead >= $lead_min && $lead <= $lead_max}]
  if {!$met} {
    incr failures
  }
  puts [format "$check: %s %-20s SRAMs %6.1f ps ahead of the mean of %d registers (%d SRAM clock pins)" \
    [expr {$met ? "pass" : "FAIL"}] $instance $lead [llength $registers] [llength $srams]]
  figure sram_lead_[string map {[ {} ] {} . _} $instance]_${corner}_ps [format %.1f $lead]
}

verdict $check $failures [format "SRAM lead %.1f to %.1f ps at %s, band %.0f to %.0f ps" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $corner $lead_min $lead_max]
