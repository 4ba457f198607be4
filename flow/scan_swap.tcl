# Scan flop swap

source flow/common.tcl
source flow/scan_cells.tcl
load_stage

# The scan twin has two more pins, so the flop is made anew under its own name
proc replace_flop {inst twin scan_enable} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  return $flop
}

# The shift enable reaches every scan flop
set scan_enable [port_net scan_en]

# Replace each flop by its scan twin, keeping name and pins
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    lappend kept $inst
    continue
  }
  replace_flop $inst $twin $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Only flops with an asynchronous reset may stay off the chains, since the kit
# has no scan flop with one. These are the reset synchronizers and the few
# registers that the core reset must clear without a clock edge.
set unexpected 0
foreach inst $kept {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    continue
  }
  if {[has_async_pin [$inst getMaster]]} {
    puts "scan: [$inst getName] ($name) stays off the chains, it resets asynchronously"
    continue
  }
  puts "scan: [$inst getName] ($name) has no scan twin"
  incr unexpected
}
if {$unexpected > 0} {
  error "scan: $unexpected flops have no scan twin"
}

report_area scan_swap
save_stage
