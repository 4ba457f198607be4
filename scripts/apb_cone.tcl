# Registers fed from the APB domain

set check apb_cone
source scripts/check_common.tcl

# Inputs of the session
set netlist [require_env $check APB_CONE_NETLIST]
set sdc_file [require_env $check APB_CONE_SDC]
set slice_lib [require_env $check APB_CONE_SLICE_LIB]
set list_file [require_env $check APB_CONE_LIST]
set platform_dir [require_env $check PLATFORM_DIR]
foreach path [list $netlist $sdc_file $slice_lib] {
  require_file $check $path
}
puts "$check: netlist $netlist"
puts "$check: constraints [file tail $sdc_file], slice timing view [file tail $slice_lib]"

# Read the cells and the slice's timing view
source flow/settings/platform.tcl
foreach file [concat [liberty_files SS] [list $slice_lib]] {
  require_file $check $file
  if {[catch {read_liberty $file} message]} {
    puts "$check: FAIL, cannot run: $file does not read: $message"
    exit 1
  }
}

# Link the top with no cell left as an empty box
if {[catch {read_verilog $netlist} message]} {
  puts "$check: FAIL, cannot run: $netlist does not read: $message"
  exit 1
}
sta::redirect_string_begin
set failed [catch {link_design hiz} linked]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {$failed || $linked eq "0"} {
  puts "$check: FAIL, cannot run: the netlist does not link"
  exit 1
}
set boxes [lsort -unique [regexp -all -inline -line {\S+(?= is neither a module nor a library cell)} $link_messages]]
if {[llength $boxes] > 0} {
  puts "$check: FAIL, cannot run: no model for [join $boxes {, }]"
  exit 1
}
if {[regexp -line {Nothing drives [0-9]+ net.*} $link_messages undriven]} {
  puts "$check: FAIL, cannot run: $undriven"
  exit 1
}

# Read the clocks of the functional constraints
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$failed} {
  puts "$check: FAIL, cannot run: $message"
  exit 1
}
foreach clock {clk apb_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    puts "$check: FAIL, cannot run: the constraints define no clock $clock"
    exit 1
  }
}

# Sort the registers by clock, leaving out the clock gates
proc is_clock_gate {inst} {
  return [get_property $inst is_clock_gate]
}
set domain [dict create]
set apb_registers {}
foreach clock {clk apb_clk} {
  foreach inst [all_registers -clock $clock] {
    if {![is_clock_gate $inst]} {
      dict lappend domain [get_full_name $inst] $clock
      if {$clock eq "apb_clk"} {
        lappend apb_registers $inst
      }
    }
  }
}
set registers 0
set unclocked 0
foreach inst [all_registers] {
  if {[is_clock_gate $inst]} {
    continue
  }
  incr registers
  if {![dict exists $domain [get_full_name $inst]]} {
    dict set domain [get_full_name $inst] none
    incr unclocked
  }
}
set core_count [dict size [dict filter $domain value clk]]
puts "$check: $registers registers, [llength $apb_registers] on apb_clk, $core_count on clk, $unclocked with no clock"
if {$registers == 0} {
  puts "$check: FAIL, cannot run: no register found"
  exit 1
}
if {[llength $apb_registers] == 0} {
  puts "$check: FAIL, cannot run: no register on apb_clk found"
  exit 1
}
if {$core_count == 0} {
  puts "$check: FAIL, cannot run: no register on clk found"
  exit 1
}
set watched [lsort -dictionary [lsearch -all -inline -regexp [dict keys $domain] {^u_core_ctrl\.latency_max\[[0-9]+\]}]]
puts "$check: [llength $watched] u_core_ctrl.latency_max registers"
if {[llength $watched] == 0} {
  puts "$check: FAIL, cannot run: no u_core_ctrl.latency_max register found"
  exit 1
}

# Name a register by its bit, without the suffix that synthesis adds
proc bit_name {inst_name} {
  regsub {\$_[A-Za-z0-9_]*$} $inst_name {} name
  return $name
}

# Registers that a clock gate clocks, through further gates
proc gated_registers {gate} {
  set found {}
  set output [get_pins -of_objects $gate -filter "direction == output"]
  foreach pin [get_fanout -from $output -endpoints_only -flat -trace_arcs all] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[get_full_name $inst] eq [get_full_name $gate]} {
      continue
    }
    if {[is_clock_gate $inst]} {
      lappend found {*}[gated_registers $inst]
    } else {
      lappend found [get_full_name $inst]
    }
  }
  return $found
}

# Walk forward from each APB register over combinational arcs alone. The walk
# stops at every register, latch and clock gate, and takes no set or clear arc.
# It also takes the arcs that the constraints' test-mode constants disable, so
# that a constant can hide no path.
puts "$check: the scan inputs and scan enables of scan flops are test paths and are not followed"
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set reached [dict create]
set gated [dict create]
set dead_ends [dict create]
set ports 0
set test_pins 0
set endpoints 0
foreach source $apb_registers {
  set source_name [bit_name [get_full_name $source]]
  set outputs [get_pins -of_objects $source -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
    incr endpoints
    if {[get_property $pin is_port]} {
      incr ports
      continue
    }
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set pin_name [get_property $pin name]
    if {[is_clock_gate $inst]} {
      if {![dict exists $gated $inst_name]} {
        dict set gated $inst_name [lsort -unique [gated_registers $inst]]
      }
      foreach target [dict get $gated $inst_name] {
        dict set reached $target "enable, gate [bit_name $inst_name]" $source_name 1
      }
    } elseif {[dict exists $domain $inst_name]} {
      set inst_pins [lmap inst_pin [get_pins -of_objects $inst] {get_property $inst_pin name}]
      if {$pin_name in {SI SE} && "SI" in $inst_pins && "SE" in $inst_pins} {
        incr test_pins
        continue
      }
      set cone [expr {[dict exists $async_pins [get_full_name $pin]] ? "reset" : "data"}]
      dict set reached $inst_name "$cone, pin $pin_name" $source_name 1
    } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      dict set reached $inst_name "macro pin $pin_name" $source_name 1
    } elseif {[get_property $pin direction] eq "output"} {
      dict set dead_ends [get_full_name $pin] $source_name 1
    } else {
      puts "$check: FAIL, cannot run: [get_full_name $pin] ([get_property $inst ref_name]) is neither a register, a clock gate nor a macro pin"
      exit 1
    }
  }
}
puts "$check: $endpoints endpoints from [llength $apb_registers] APB registers, $ports at ports, $test_pins at scan inputs and enables"

# A gate output that drives nothing ends a cone, as the old copy strobe does
# after a change in metal
dict for {pin sources} $dead_ends {
  puts "$check: output $pin drives nothing, reached from [join [lsort [dict keys $sources]] {, }]"
}
if {$endpoints == 0} {
  puts "$check: FAIL, cannot run: the walk reached no endpoint"
  exit 1
}

# Write bit names as buses, with runs of indices as ranges
proc buses {names} {
  set groups [dict create]
  foreach name [lsort -unique -dictionary $names] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
      dict lappend groups $bus $index
    } else {
      dict set groups $name {}
    }
  }
  set text {}
  dict for {bus indices} $groups {
    if {[llength $indices] == 0} {
      lappend text $bus
      continue
    }
    set ranges {}
    set indices [lsort -integer -decreasing $indices]
    set high [lindex $indices 0]
    set low $high
    foreach index [lrange $indices 1 end] {
      if {$index == $low - 1} {
        set low $index
        continue
      }
      lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
      set high $index
      set low $index
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    lappend text "$bus\[[join $ranges ,]\]"
  }
  return [join $text " "]
}

# List every register outside the APB domain that the walk reached, one bit
# a line in the file and one bus a line in the log
set listed {}
set inside 0
set group_bits [dict create]
set group_sources [dict create]
foreach name [lsort -dictionary [dict keys $reached]] {
  set clocks [expr {[dict exists $domain $name] ? [join [dict get $domain $name] /] : "macro"}]
  if {$clocks eq "apb_clk"} {
    incr inside
    continue
  }
  set bit [bit_name $name]
  regsub {\[[0-9]+\]$} $bit {} bus
  dict for {cone sources} [dict get $reached $name] {
    lappend listed [list $bit $clocks $cone [dict keys $sources]]
    dict lappend group_bits [list $bus $clocks $cone] $bit
    dict lappend group_sources [list $bus $clocks $cone] {*}[dict keys $sources]
  }
}
set listed_bits [lsort -unique [lmap entry $listed {lindex $entry 0}]]
puts "$check: [llength $listed_bits] registers outside the APB domain listed, $inside on apb_clk reached within their own domain not listed"
dict for {key bits} $group_bits {
  lassign $key bus clocks cone
  puts "$check: listed [buses $bits] ($clocks, $cone) from [buses [dict get $group_sources $key]]"
}
set channel [open $list_file w]
foreach entry $listed {
  lassign $entry bit clocks cone sources
  puts $channel "$bit $clocks {$cone} {[buses $sources]}"
}
close $channel
puts "$check: list in $list_file"

# Fail on any bit of the greatest latency
set hits [lsort -unique -dictionary [lmap entry $listed {
  set name [lindex $entry 0]
  if {![regexp {^u_core_ctrl\.latency_max\[[0-9]+\]$} $name]} continue
  set name
}]]
figure apb_cone_listed [llength $listed_bits]
figure apb_cone_latency_max_bits [llength $hits]
if {[llength $hits] > 0} {
  verdict $check 1 "[llength $hits] of [llength $watched] u_core_ctrl.latency_max bits reach an APB register: [buses $hits]"
}
verdict $check 0 "no u_core_ctrl.latency_max bit of [llength $watched] reaches an APB register"
