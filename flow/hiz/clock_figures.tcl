# Clock arrival figures of the top

# Arrival of the rising clock edge at a pin, at SS unless named, midway
# between early and late, which takes the derates out
proc rise_arrival {pin {scene SS}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "flow: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins of clk in the top, with no clock gate or slice among them
proc top_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property [get_lib_cells -of_objects $cell] is_macro]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Latest late arrival of clk at SS at any sink, the slices' own tree delay included
proc clock_insertion {} {
  with_output_to_variable text {report_clock_latency -clocks clk -scenes SS -include_internal_latency -digits 3}
  if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text -> early late]} {
    error "flow: no latency of clk in the report"
  }
  return $late
}

proc slice_clock_pins {} {
  return [lmap inst [instances_of hiz_slice] {get_pins [$inst getName]/clk}]
}

# Pin arrivals, their spread, and the top registers against the slices' mean
proc clock_figures {} {
  set pin_arrivals [lmap pin [slice_clock_pins] {rise_arrival $pin}]
  set top_arrivals [lmap pin [top_clock_pins] {rise_arrival $pin}]
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  return [dict create pins $pin_arrivals \
            pin_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}] \
            pin_mean $pin_mean slice_mean [expr {$pin_mean + $::slice_latency}] \
            top_count [llength $top_arrivals] top_mean $top_mean \
            top_min [tcl::mathfunc::min {*}$top_arrivals] top_max [tcl::mathfunc::max {*}$top_arrivals] \
            insertion [clock_insertion]]
}

proc report_clock_figures {label figures} {
  puts [format "clock: %s: port to slice pins %s ps at SS, spread %.1f ps" $label \
          [join [lmap value [dict get $figures pins] {format %.1f $value}] ", "] [dict get $figures pin_spread]]
  set slice_mean [dict get $figures slice_mean]
  puts [format "clock: %s: %d top registers %.1f to %.1f ps, mean %.1f ps, against the slices' mean %.1f ps (%+.1f to %+.1f)" \
          $label [dict get $figures top_count] [dict get $figures top_min] [dict get $figures top_max] \
          [dict get $figures top_mean] $slice_mean [expr {[dict get $figures top_min] - $slice_mean}] \
          [expr {[dict get $figures top_max] - $slice_mean}]]
  puts [format "clock: %s: latest late arrival at any sink %.1f ps" $label [dict get $figures insertion]]
}

# Print the clock figures and keep them in a report of their own
proc write_clock_figures {stage label} {
  set figures [clock_figures]
  report_clock_figures $label $figures
  set handle [open $::report_dir/${stage}_clock.txt w]
  puts $handle "$::level $label, clk at SS"
  foreach key {pins pin_spread pin_mean slice_mean top_count top_mean top_min top_max insertion} {
    puts $handle "$key [dict get $figures $key]"
  }
  close $handle
  return $figures
}
