# Hold cells traced to their paths

source flow/common.tcl
source flow/scan_cells.tcl
source flow/clock_tree.tcl
source flow/hold_causes.tcl
set clock_tree_built 1
load_stage {SS FF} extracted
set stage [file rootname [file tail $::env(FLOW_INPUT)]]

# Hand-placed taps and the slices' port branch, where a clock pin's tree starts
set taps {clk_leaf_spine clk_early_port clk_leaf_south clk_leaf_north clk_early_south clk_early_north port_clk_root}

# Walk from a clock pin up to its tap: the tap, the gate, and the buffers below the gate
proc clock_route {iterm} {
  set net [$iterm getNet]
  set gate ""
  set buffers 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port $gate $buffers]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [list none $gate $buffers]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    foreach tap $::taps {
      if {[string match $tap* $name]} {
        return [list $tap $gate $buffers]
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate $name
      }
    } elseif {$gate eq ""} {
      incr buffers
    }
    set input [clock_input $inst]
    if {$input eq ""} {
      return [list none $gate $buffers]
    }
    set net [$input getNet]
  }
  return [list none $gate $buffers]
}

proc pin_iterm {pin} {
  set name [get_full_name $pin]
  set inst [[block] findInst [regsub {/[^/]+$} $name {}]]
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst findITerm [regsub {^.*/} $name {}]]
}

# Clock pin of the register that owns a data pin
proc register_clock {pin_name} {
  set inst [[block] findInst [regsub {/[^/]+$} $pin_name {}]]
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst findITerm CLK]
}

# Delay of the hold cells on a path, from its points
proc hold_cell_delay {path_end} {
  set delay 0.0
  set previous ""
  foreach point [$path_end points] {
    set pin [$point pin]
    set inst [get_cells -of_objects $pin]
    if {$previous ne "" && [string match hold* [get_full_name $inst]] && [get_property $pin direction] eq "output"} {
      set delay [expr {$delay + [$point arrival] - $previous}]
    }
    set previous [$point arrival]
  }
  return [expr {$delay * 1e12}]
}

# Trace each run of hold cells along its shortest path, at the corner where
# it has the least slack
set runs [dict create]
foreach inst [[block] getInsts] {
  if {[is_hold_cell $inst]} {
    dict lappend runs [[hold_run_head $inst] getName] $inst
  }
}
puts "hold: [dict size $runs] runs of hold cells"

set rows {}
dict for {head cells} $runs {
  set sinks [lsort -unique [concat {*}[lmap cell $cells {hold_run_sinks $cell}]]]
  if {[llength $sinks] == 0} {
    continue
  }
  # The worse of the two corners
  set path_end ""
  foreach scene {SS FF} {
    set ends [find_timing_paths -path_delay min -scene $scene -through [get_pins [iterm_name [lindex $sinks 0]]] \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] > 0 && ($path_end eq "" || [[lindex $ends 0] slack] < [$path_end slack])} {
      set path_end [lindex $ends 0]
      set worst_scene $scene
    }
  }
  if {$path_end eq ""} {
    continue
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [expr {[$path_end slack] * 1e12}]
  set padding [hold_cell_delay $path_end]
  set crpr [expr {[$path_end check_crpr] * 1e12}]
  set margin [expr {[$path_end margin] * 1e12}]

  # Launch and capture clock arrivals at FF, early and late, and their tree routes
  set launch_clock [expr {[string first / $start] < 0 ? "" : [register_clock $start]}]
  set capture_clock [expr {[string first / $end] < 0 ? "" : [register_clock $end]}]
  if {$launch_clock ne "" && $launch_clock ne "NULL"} {
    lassign [clock_arrival [get_pins [iterm_name $launch_clock]] $worst_scene] launch_early launch_late launch_mid
    lassign [clock_route $launch_clock] launch_tap launch_gate launch_depth
  } else {
    lassign {0 0 0 port - 0} launch_early launch_late launch_mid launch_tap launch_gate launch_depth
  }
  if {$capture_clock ne "" && $capture_clock ne "NULL"} {
    lassign [clock_arrival [get_pins [iterm_name $capture_clock]] $worst_scene] capture_early capture_late capture_mid
    lassign [clock_route $capture_clock] capture_tap capture_gate capture_depth
  } else {
    lassign {0 0 0 port - 0} capture_early capture_late capture_mid capture_tap capture_gate capture_depth
  }
  lassign [hold_cause $sinks] cause where
  set module [regsub {\[[0-9]+\]$} [lindex [split [string map {\\ {}} $where] .] 0] {}]
  lappend rows [list $cause $module [llength $cells] $slack $padding \
                  [expr {$capture_mid - $launch_mid}] \
                  [expr {($capture_late - $capture_mid) + ($launch_mid - $launch_early) + $crpr}] \
                  $margin $launch_tap $capture_tap $launch_gate $capture_gate $launch_depth $capture_depth $start $end $worst_scene \
                  [expr {$launch_clock ne "" && $launch_clock ne "NULL" ? [clock_leaf_above $launch_clock] : "-"}] \
                  [expr {$capture_clock ne "" && $capture_clock ne "NULL" ? [clock_leaf_above $capture_clock] : "-"}]]
}

# Write every run, then sums by module and by the pair of taps
set handle [open $::report_dir/${stage}_hold_paths.txt w]
puts $handle "$::level hold cell runs at FF, extracted: cause module cells slack padding skew derate hold_margin launch_tap capture_tap launch_gate capture_gate launch_depth capture_depth start end scene launch_leaf capture_leaf"
foreach row $rows {
  puts $handle [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}}] " "]
}
close $handle

# Skew is the capture pin's middle arrival less the launch pin's, derate the
# early and late spread of both paths less the common part given back; the
# padding is the hold cells' own delay, so slack less padding is what the
# path would have without them
proc summarize {rows key_indices label} {
  set groups [dict create]
  foreach row $rows {
    set key [join [lmap index $key_indices {lindex $row $index}] " "]
    dict lappend groups $key $row
  }
  set lines {}
  dict for {key members} $groups {
    set cells [tcl::mathop::+ {*}[lmap row $members {lindex $row 2}]]
    set count [llength $members]
    set skew [expr {[tcl::mathop::+ {*}[lmap row $members {lindex $row 5}]] / $count}]
    set derate [expr {[tcl::mathop::+ {*}[lmap row $members {lindex $row 6}]] / $count}]
    set bare [expr {[tcl::mathop::+ {*}[lmap row $members {expr {[lindex $row 3] - [lindex $row 4]}}]] / $count}]
    set library [expr {[tcl::mathop::+ {*}[lmap row $members {lindex $row 7}]] / $count}]
    set slow [llength [lsearch -all -exact -index 16 $members SS]]
    set spare 0
    foreach row $members {
      if {[lindex $row 3] - [lindex $row 4] >= 0} {
        incr spare [lindex $row 2]
      }
    }
    lappend lines [list $cells [format "hold: %-8s %-44s %5d cells %4d runs (%d at SS)  skew %+6.1f  derate %5.1f  library hold %5.1f  slack without %+6.1f  unneeded %5d" \
                                  $label $key $cells $count $slow $skew $derate $library $bare $spare]]
  }
  foreach line [lrange [lsort -index 0 -integer -decreasing $lines] 0 24] {
    puts [lindex $line 1]
  }
}
summarize $rows {0 1} module
summarize $rows {1 8 9} taps
summarize $rows {10 11} gates
