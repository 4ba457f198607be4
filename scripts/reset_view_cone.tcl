# Logic fed by the core-reset view

set check reset_view
source scripts/check_common.tcl

# Inputs of the session
set netlist [require_env $check RESET_VIEW_NETLIST]
set slice_lib [require_env $check RESET_VIEW_SLICE_LIB]
set platform_dir [require_env $check PLATFORM_DIR]
foreach path [list $netlist $slice_lib] {
  require_file $check $path
}
puts "$check: netlist $netlist"
puts "$check: slice timing view [file tail $slice_lib]"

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

# Name a register by its bit, without the suffix that synthesis adds
proc bit_name {inst_name} {
  regsub {\$_[A-Za-z0-9_]*$} $inst_name {} name
  return $name
}

proc is_clock_gate {inst} {
  return [get_property $inst is_clock_gate]
}

# Find the synchronizer's stages and the registered view
set registers [dict create]
set stages {}
set view_registers {}
foreach inst [all_registers] {
  if {[is_clock_gate $inst]} {
    continue
  }
  set name [get_full_name $inst]
  dict set registers $name 1
  if {[string match {u_core_reset_apb_sync.*} $name]} {
    lappend stages $inst
  }
  if {[bit_name $name] eq "u_apb_regs.core_reset"} {
    lappend view_registers $name
  }
}
puts "$check: [dict size $registers] registers"
if {[llength $stages] == 0} {
  puts "$check: FAIL, cannot run: no register of u_core_reset_apb_sync found"
  exit 1
}
set stage_names [lsort [lmap inst $stages {get_full_name $inst}]]
puts "$check: [llength $stages] synchronizer stages: [join [lmap name $stage_names {bit_name $name}] {, }]"
if {[llength $view_registers] == 0} {
  puts "$check: no u_apb_regs.core_reset register in the netlist"
} else {
  puts "$check: registered view [join [lmap name $view_registers {bit_name $name}] {, }]"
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

# Walk forward from each stage over combinational arcs alone, as the APB cone
# check does. The walk stops at every register, latch, clock gate, macro pin
# and port, and takes no set or clear arc.
puts "$check: the scan inputs and scan enables of scan flops are test paths and are not followed"
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
# The request to the core is the one register that the view may clear, and
# it must: a command that the core reset drops is then never shown to the core.
set request_register u_apb_regs.command_request
set request_cleared 0
set read_ports [dict create]
set allowed [dict create]
set unregistered [dict create]
set dead_ends [dict create]
set endpoints 0
set test_pins 0
foreach source $stages {
  set source_name [bit_name [get_full_name $source]]
  set outputs [get_pins -of_objects $source -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
    incr endpoints
    if {[get_property $pin is_port]} {
      set port_name [get_full_name $pin]
      if {[regexp {^apb_prdata\[[0-9]+\]$} $port_name]} {
        dict set read_ports $port_name $source_name 1
      } else {
        dict set unregistered $port_name port $source_name 1
      }
      continue
    }
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set pin_name [get_property $pin name]
    if {[is_clock_gate $inst]} {
      set targets [lsort -unique [gated_registers $inst]]
      dict set unregistered [bit_name $inst_name] "enable of [llength $targets] registers" $source_name 1
    } elseif {[dict exists $registers $inst_name]} {
      set inst_pins [lmap inst_pin [get_pins -of_objects $inst] {get_property $inst_pin name}]
      if {$pin_name in {SI SE} && "SI" in $inst_pins && "SE" in $inst_pins} {
        incr test_pins
        continue
      }
      set cone [expr {[dict exists $async_pins [get_full_name $pin]] ? "reset" : "data"}]
      if {$cone eq "data" && $inst_name in $view_registers} {
        dict set allowed "[bit_name $inst_name] (registered view, pin $pin_name)" $source_name 1
      } elseif {$cone eq "data" && $inst_name in $stage_names} {
        dict set allowed "[bit_name $inst_name] (next stage, pin $pin_name)" $source_name 1
      } elseif {$cone eq "reset" && [bit_name $inst_name] eq $request_register} {
        dict set allowed "[bit_name $inst_name] (request to the core, cleared, pin $pin_name)" $source_name 1
        set request_cleared 1
      } else {
        dict set unregistered [bit_name $inst_name] "$cone, pin $pin_name" $source_name 1
      }
    } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      dict set unregistered $inst_name "macro pin $pin_name" $source_name 1
    } elseif {[get_property $pin direction] eq "output"} {
      dict set dead_ends [get_full_name $pin] $source_name 1
    } else {
      puts "$check: FAIL, cannot run: [get_full_name $pin] ([get_property $inst ref_name]) is neither a register, a clock gate nor a macro pin"
      exit 1
    }
  }
}
puts "$check: $endpoints endpoints from [llength $stages] stages, $test_pins at scan inputs and enables"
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

# List every endpoint, the allowed ones first
set read_sources {}
dict for {port sources} $read_ports {
  lappend read_sources {*}[dict keys $sources]
}
if {[dict size $read_ports] > 0} {
  puts "$check: allowed [buses [dict keys $read_ports]] (STATUS read) from [join [lsort -unique $read_sources] {, }]"
}
dict for {endpoint sources} $allowed {
  puts "$check: allowed $endpoint from [join [lsort [dict keys $sources]] {, }]"
}
set group_bits [dict create]
set group_sources [dict create]
foreach name [lsort -dictionary [dict keys $unregistered]] {
  regsub {\[[0-9]+\]$} $name {} bus
  dict for {kind sources} [dict get $unregistered $name] {
    dict lappend group_bits [list $bus $kind] $name
    dict lappend group_sources [list $bus $kind] {*}[dict keys $sources]
  }
}
dict for {key bits} $group_bits {
  lassign $key bus kind
  puts "$check: unregistered [buses $bits] ($kind) from [join [lsort -unique [dict get $group_sources $key]] {, }]"
}

# Fail on any other endpoint, and on a pass without the registered view
set names [dict keys $unregistered]
figure reset_view_endpoints $endpoints
figure reset_view_read_bits [dict size $read_ports]
figure reset_view_unregistered [llength $names]
if {[llength $names] > 0} {
  set missing [expr {[llength $view_registers] == 0 ? ", and the netlist has no u_apb_regs.core_reset register" : ""}]
  set take [expr {[llength $names] == 1 ? "endpoint takes" : "endpoints take"}]
  verdict $check 1 "[llength $names] $take the core-reset view without its register: [buses $names]$missing"
}
if {[llength $view_registers] == 0} {
  puts "$check: FAIL, cannot run: no u_apb_regs.core_reset register found"
  exit 1
}
if {!$request_cleared} {
  verdict $check 1 "the core-reset view does not clear the request to the core ($request_register)"
}
verdict $check 0 "the core-reset view reaches only [join [lmap name $view_registers {bit_name $name}] {, }], the clear of $request_register and [dict size $read_ports] apb_prdata bits"
