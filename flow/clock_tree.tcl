# Clock tree helpers

proc is_sram {inst} {
  return [expr {[[$inst getMaster] getName] in $::sram_masters}]
}

# SRAM clock pins, as instance and pin name pairs
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {![is_sram $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return [lsort -index 0 $pins]
}

proc sram_iterm {pin} {
  lassign $pin inst_name pin_name
  return [[[block] findInst $inst_name] findITerm $pin_name]
}

# Take the SRAM clock pins off their net before the tree is built
proc detach_sram_clocks {} {
  set detached {}
  foreach pin [sram_clock_pins] {
    set iterm [sram_iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [join $pin /] has no clock net"
    }
    lappend detached [list {*}$pin [$net getName]]
    $iterm disconnect
  }
  puts "cts: took [llength $detached] SRAM clock pins off the register tree"
  return $detached
}

# Arrival of a pin's rising clock edge in one scene: early, late and their middle
proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

# Register clock pins of a clock, clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell ref_name] in $::sram_masters} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc sram_clock_sta_pins {} {
  set pins {}
  foreach pin [sram_clock_pins] {
    lappend pins [get_pins [join $pin /]]
  }
  return $pins
}

# Middle arrivals of a list of pins in one scene
proc clock_middles {pins scene} {
  return [lmap pin $pins {lindex [clock_arrival $pin $scene] 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register mean, register spread, SRAM spread and the SRAM lead in one scene
proc clock_tree_figures {clock scene} {
  set registers [lsort -real [clock_middles [register_clock_pins $clock] $scene]]
  set srams [lsort -real [clock_middles [sram_clock_sta_pins] $scene]]
  set register_mean [mean $registers]
  set all [lsort -real [concat $registers $srams]]
  return [dict create scene $scene registers [llength $registers] register_mean $register_mean \
            register_min [lindex $registers 0] register_max [lindex $registers end] \
            sram_min [lindex $srams 0] sram_max [lindex $srams end] sram_mean [mean $srams] \
            sram_lead [expr {$register_mean - [mean $srams]}] \
            skew [expr {[lindex $all end] - [lindex $all 0]}]]
}

proc report_clock_tree {label clock scenes} {
  set lines {}
  foreach scene $scenes {
    set figures [clock_tree_figures $clock $scene]
    dict with figures {
      lappend lines [format "cts: %s %s: %d registers %.1f to %.1f ps, mean %.1f ps; SRAMs %.1f to %.1f ps, %.1f ps ahead of the mean; skew %.1f ps" \
                       $label $scene $registers $register_min $register_max $register_mean $sram_min $sram_max \
                       $sram_lead $skew]
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

# Group the SRAM clock pins by the channel that they face, west to east
proc sram_pin_groups {pins gap} {
  set located {}
  foreach pin $pins {
    lappend located [list {*}[pin_location [sram_iterm $pin]] $pin]
  }
  set groups {}
  set group {}
  set last_x {}
  foreach entry [lsort -real -index 0 $located] {
    if {$last_x ne "" && [lindex $entry 0] - $last_x > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
    set last_x [lindex $entry 0]
  }
  lappend groups $group
  return $groups
}

proc centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [mean $xs] [mean $ys]]
}

# Mean arrival of each group of SRAM clock pins
proc group_arrivals {groups scene} {
  set arrivals {}
  foreach group $groups {
    lappend arrivals [mean [clock_middles [lmap pin $group {get_pins $pin}] $scene]]
  }
  return $arrivals
}

# Wire parasitics that the branch is tuned on: placement estimates before
# routing, the extraction once routed. A resized cell keeps its extracted
# wires, so only estimates are made again.
set branch_parasitics placement

proc refresh_branch_parasitics {} {
  if {$::branch_parasitics eq "placement"} {
    estimate_parasitics -placement
  }
}

# Try each cell on one branch instance, or each pair of cells on two, and
# keep the choice that leaves the fewest groups outside the window of allowed
# arrivals, and of those the one whose groups' mean lies nearest the aim.
# Returns the choice and the latest group's arrival.
proc size_branch_cells {inst_names cells groups scene aim window} {
  set choices [lmap cell $cells {list $cell}]
  if {[llength $inst_names] == 2} {
    set choices {}
    foreach first $cells {
      foreach second $cells {
        lappend choices [list $first $second]
      }
    }
  }
  set best {}
  foreach choice $choices {
    foreach inst_name $inst_names cell $choice {
      replace_cell $inst_name $cell
    }
    refresh_branch_parasitics
    set arrivals [group_arrivals $groups $scene]
    set score [list [groups_outside $arrivals $window] [expr {abs([mean $arrivals] - $aim)}]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 2] ||
        ([lindex $score 0] == [lindex $best 2] && [lindex $score 1] < [lindex $best 3])} {
      set best [list $choice [tcl::mathfunc::max {*}$arrivals] {*}$score]
    }
  }
  foreach inst_name $inst_names cell [lindex $best 0] {
    replace_cell $inst_name $cell
  }
  refresh_branch_parasitics
  return [lrange $best 0 1]
}

proc groups_outside {arrivals window} {
  set count 0
  foreach arrival $arrivals {
    if {$arrival < [lindex $window 0] || $arrival > [lindex $window 1]} {
      incr count
    }
  }
  return $count
}

# Put one more buffer in front of a branch instance
proc add_branch_stage {head name location} {
  set inst [insert_buffer -buffer_cell [lindex $::sram_branch_buffers 0] -load_pins [list "$head/A"] \
              -location $location -buffer_name $name -net_name $name]
  return [$inst getName]
}

proc branch_instances {pattern} {
  set names {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# SRAM clock pins grouped by the leaf that drives them, with the leaf names
proc branch_groups {} {
  set groups [dict create]
  foreach pin [sram_clock_pins] {
    set net [[sram_iterm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend groups [[$iterm getInst] getName] [join $pin /]
      }
    }
  }
  return $groups
}

proc inst_location {inst_name} {
  set box [[[block] findInst $inst_name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

# Register mean, aimed arrival and the band of arrivals that the SRAM branch may take
proc branch_window {clock scene} {
  global sram_branch_lead_min sram_branch_lead_aim sram_branch_lead_max
  set register_mean [mean [clock_middles [register_clock_pins $clock] $scene]]
  return [list $register_mean [expr {$register_mean - $sram_branch_lead_aim}] \
            [list [expr {$register_mean - $sram_branch_lead_max}] [expr {$register_mean - $sram_branch_lead_min}]]]
}

# Lead of each SRAM channel over the register mean
proc sram_branch_leads {clock scene} {
  lassign [branch_window $clock $scene] register_mean
  return [lmap arrival [group_arrivals [dict values [branch_groups]] $scene] {expr {$register_mean - $arrival}}]
}

proc leads_in_band {leads} {
  return [expr {[tcl::mathfunc::min {*}$leads] >= $::sram_branch_lead_min &&
                [tcl::mathfunc::max {*}$leads] <= $::sram_branch_lead_max}]
}

# Resize the two delay stages nearest the clock port while a channel lies
# outside the band. They delay every channel alike, in finer steps than a leaf.
proc resize_branch_delay {stages groups scene aim window label} {
  if {[llength $stages] == 0 || [groups_outside [group_arrivals $groups $scene] $window] == 0} {
    return
  }
  set sized [lrange $stages 0 [expr {min(1, [llength $stages] - 1)}]]
  lassign [size_branch_cells $sized $::sram_branch_buffers $groups $scene $aim $window] cells
  puts [format "cts: SRAM branch delay stages %s %s to %s, channels at %s ps" [join $sized ", "] $label \
          [join $cells ", "] [join [lmap arrival [group_arrivals $groups $scene] {format %.1f $arrival}] ", "]]
}

# Bring the latest channel into the band by the delay stages beside the
# trunk, then each channel by its own leaf and delay stages, and resize the
# common stages before and after the leaves whenever a channel lies outside
# the band. Every step judges all channels against the one band, so that a
# branch that the trim leaves unchanged is in its band.
proc tune_sram_branch {clock scene} {
  global sram_branch_buffers sram_branch_leaf
  lassign [branch_window $clock $scene] register_mean aim window
  set trunk [lindex [branch_instances sram_clk_trunk*] 0]
  set groups [dict values [branch_groups]]
  set added {}

  # Common delay in front of the trunk
  set arrival [tcl::mathfunc::max {*}[group_arrivals $groups $scene]]
  set stages [branch_instances sram_clk_delay*]
  for {set stage [llength $stages]} {$arrival < [lindex $window 0]} {incr stage} {
    if {$stage == 16} {
      error "cts: the SRAM branch reached 16 delay stages"
    }
    set head [lindex [concat $stages [list $trunk]] 0]
    set new [add_branch_stage $head sram_clk_delay$stage [inst_location $trunk]]
    lappend added $new
    set stages [concat [list $new] $stages]
    refresh_branch_parasitics
    set sized [lrange $stages 0 [expr {min(1, [llength $stages] - 1)}]]
    lassign [size_branch_cells $sized $sram_branch_buffers $groups $scene $aim $window] cells arrival
    puts [format "cts: SRAM branch delay stages %s are %s, latest channel at %.1f ps" \
            [join $sized ", "] [join $cells ", "] $arrival]
  }
  resize_branch_delay $stages $groups $scene $aim $window resized

  # Each channel at its leaf, twice, since the leaves share the trunk
  set cells $::sram_branch_leaf_cells
  foreach pass {1 2} {
    dict for {leaf group} [branch_groups] {
      set head $leaf
      lassign [size_branch_cells [list $head] $cells [list $group] $scene $aim $window] cell arrival
      set stage 0
      while {$arrival < [lindex $window 0] && $stage < 4} {
        set name [regsub {[0-9]+$} $leaf {}]_delay${pass}_$stage
        set head [add_branch_stage $head $name [inst_location $leaf]]
        lappend added $head
        refresh_branch_parasitics

        # Size the new stage and the leaf together. One stage of the smallest
        # buffer adds about 19 ps, more than the band is wide, so a stage
        # sized alone can carry a channel from just before the band to past it.
        lassign [size_branch_cells [list $head $leaf] $cells [list $group] $scene $aim $window] cell arrival
        incr stage
      }
      puts [format "cts: SRAM leaf %s, pass %d: %d pins at %.1f ps" $leaf $pass [llength $group] $arrival]
    }
  }
  resize_branch_delay $stages $groups $scene $aim $window "resized again"

  # Lead of each channel over the register mean
  set leads [sram_branch_leads $clock $scene]
  puts [format "cts: SRAM channels lead the register mean by %s ps" [join [lmap lead $leads {format %.1f $lead}] ", "]]
  return [list [leads_in_band $leads] $added]
}

# Hang the SRAM clock pins on their own branch from the clock port: a strong
# feeder beside the port drives the long wire to the trunk between the
# channels, delay stages stand beside the trunk on short wires, and a leaf
# buffer drives the pins of each channel. Weak cells on the long wires made
# the estimate 30 ps slower than the extraction, so only strong cells drive them.
proc build_sram_branch {clock scene} {
  global sram_branch_leaf sram_branch_strong

  lassign [branch_window $clock $scene] register_mean aim window
  puts [format "cts: register mean %.1f ps at %s, SRAM branch aimed at %.1f ps" $register_mean $scene $aim]

  # Connect the SRAM pins to the clock port for the time being
  set port [[block] findBTerm $clock]
  set pins [sram_clock_pins]
  foreach pin $pins {
    [sram_iterm $pin] connect [$port getNet]
  }

  # Leaf buffers beside the pins of each channel
  set leaves {}
  set index 0
  foreach group [sram_pin_groups $pins 20.0] {
    set loads [lmap entry $group {join [lindex $entry 2] /}]
    set location [centre $group]
    set inst [insert_buffer -buffer_cell $sram_branch_leaf -load_pins $loads \
                -location $location -buffer_name sram_clk_leaf$index -net_name sram_clk_leaf$index]
    lappend leaves [list {*}$location [$inst getName]]
    incr index
  }

  # Trunk between the leaves, and the feeder beside the port
  set loads [lmap leaf $leaves {string cat [lindex $leaf 2] /A}]
  set trunk [insert_buffer -buffer_cell $sram_branch_strong -load_pins $loads \
               -location [centre $leaves] -buffer_name sram_clk_trunk -net_name sram_clk_trunk]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_location [list [expr {[microns [$port_box xMin]] - 4.0}] [microns [$port_box yMin]]]
  insert_buffer -buffer_cell $sram_branch_strong -load_pins [list "[$trunk getName]/A"] \
    -location $port_location -buffer_name sram_clk_feed -net_name sram_clk_feed

  # Delay stages and leaves to the aim
  estimate_parasitics -placement
  lassign [tune_sram_branch $clock $scene] inside
  if {!$inside} {
    error "cts: the SRAM branch misses its band of $::sram_branch_lead_min to $::sram_branch_lead_max ps ahead of the register mean"
  }

  # Keep the branch as built through every later repair
  set branch [branch_instances sram_clk_*]
  set_dont_touch $branch
  puts [format "cts: SRAM branch of %d cells" [llength $branch]]
  return $branch
}

# Registers at the ends of paths from a list of pins or ports whose hold
# slack before the tree, with ideal clocks, is below a bound
proc short_path_registers {from slack_max} {
  set registers {}
  foreach path_end [find_timing_paths -from $from -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $slack_max] {
    set name [get_full_name [get_property $path_end endpoint]]
    set inst [[block] findInst [regsub {/[^/]+$} $name {}]]
    if {$inst ne "NULL" && [regsub {^.*/} $name {}] eq "D" && ![is_sram $inst] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  return [lsort -unique $registers]
}

# Clock pins of the registers that take the listed input ports over short
# paths, and of the registers that take those over short paths in turn,
# since an earlier launch would cost those links hold. A register behind a
# clock gate gives the gate's own clock pin, so that the gate moves with its
# registers.
proc port_register_pins {patterns slack_max follow_slack_max} {
  if {[llength $patterns] == 0} {
    puts "cts: no port registers are clocked ahead of the tree"
    return {}
  }
  set registers [short_path_registers [get_ports $patterns] $slack_max]
  set launch_pins [lmap inst $registers {get_pins [iterm_name [$inst findITerm CLK]]}]
  set followers [short_path_registers $launch_pins $follow_slack_max]
  set pins [dict create]
  foreach inst [lsort -unique [concat $registers $followers]] {
    set clock_pin [$inst findITerm CLK]
    set gate [clock_gate_above $clock_pin]
    if {$gate eq ""} {
      error "cts: no clock gate or port above [$inst getName]"
    }
    set gate_inst [[block] findInst $gate]
    if {$gate_inst ne "NULL"} {
      set clock_pin [$gate_inst findITerm CLK]
    }
    dict set pins [iterm_name $clock_pin] $clock_pin
  }
  puts "cts: [dict size $pins] clock pins of [llength $registers] port registers, [llength $followers] registers after them and their gates"
  return [dict values $pins]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output $other
      }
    }
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [iterm_name $iterm]
    } elseif {$output ne ""} {
      lappend pins {*}[registers_below [$output getNet]]
    }
  }
  return $pins
}

# Hang the port registers on a branch of their own from the clock port: a
# root buffer beside their centre, a tree below it, and delay stages in front
# of the root that bring the registers' mean to the aimed lead over the mean
# of the whole tree
proc build_port_branch {clock scene clock_pins} {
  global port_branch_lead_aim port_branch_lead_min port_branch_lead_max port_branch_root

  set register_mean [mean [clock_middles [register_clock_pins $clock] $scene]]
  set aim [expr {$register_mean - $port_branch_lead_aim}]
  set window [list [expr {$register_mean - $port_branch_lead_max}] [expr {$register_mean - $port_branch_lead_min}]]

  # Root buffer and the tree below it
  set port [[block] findBTerm $clock]
  foreach iterm $clock_pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [$port getNet]
  }
  set location [centre [lmap iterm $clock_pins {pin_location $iterm}]]
  set root [insert_buffer -buffer_cell $port_branch_root -load_pins [lmap iterm $clock_pins {iterm_name $iterm}] \
              -location $location -buffer_name port_clk_root -net_name port_clk_root]
  set root_net [[$root findITerm Y] getNet]

  # Trees below the moved clock gates first, then the one below the root
  set gated_nets {}
  foreach iterm $clock_pins {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  if {[llength $gated_nets] > 0} {
    clock_tree_synthesis -clk_nets $gated_nets -buf_list $::clock_buffers \
      -sink_clustering_size $::clock_cluster_size -sink_clustering_max_diameter $::clock_cluster_diameter {*}[tool_cts_options]
  }
  clock_tree_synthesis -clk_nets [list [$root_net getName]] -buf_list $::clock_buffers \
    -sink_clustering_size $::clock_cluster_size -sink_clustering_max_diameter $::clock_cluster_diameter {*}[tool_cts_options]
  estimate_parasitics -placement

  # Delay stages in front of the root, the last two sized to the aim
  set registers [registers_below $root_net]
  set groups [list $registers]
  set arrival [mean [clock_middles [lmap pin $registers {get_pins $pin}] $scene]]
  puts [format "cts: port branch of %d registers at %.1f ps, aimed at %.1f ps" [llength $registers] $arrival $aim]
  set stages {}
  set head [$root getName]
  for {set stage 0} {$arrival < [lindex $window 0]} {incr stage} {
    if {$stage == 8} {
      error "cts: the port branch reached 8 delay stages"
    }
    set head [add_branch_stage $head port_clk_delay$stage $location]
    set stages [concat [list $head] $stages]
    refresh_branch_parasitics
    set sized [lrange $stages 0 [expr {min(1, [llength $stages] - 1)}]]
    lassign [size_branch_cells $sized $::sram_branch_buffers $groups $scene $aim $window] cells arrival
    puts [format "cts: port branch delay stages %s are %s, registers at %.1f ps" [join $sized ", "] [join $cells ", "] $arrival]
  }
  set lead [expr {$register_mean - $arrival}]
  puts [format "cts: port branch leads the register mean by %.1f ps" $lead]
  if {$arrival < [lindex $window 0] || $arrival > [lindex $window 1]} {
    error "cts: the port branch misses the window of $port_branch_lead_min to $port_branch_lead_max ps ahead of the register mean"
  }
  set branch [branch_instances port_clk_*]
  set_dont_touch $branch
  return $branch
}

# Lock-up latches of the scan chains, each with the flop that feeds it. The
# tree builder gave every latch a leaf of its own, which widened the slice's
# tree from 22 to 34 ps of skew, so the latches are taken off before the tree
# is built and then put on the leaf of the flop whose bit they hold.
# The flop behind a latch's D, through any buffers that repair put between
proc latch_source {latch} {
  set net [[$latch findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [clock_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc detach_lockup_latches {} {
  set lockups {}
  foreach inst [[block] getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} {
      continue
    }
    set source [latch_source $inst]
    if {$source eq ""} {
      error "cts: the lock-up latch [$inst getName] is not fed by a flop"
    }
    [$inst findITerm CLK] disconnect
    lappend lockups [list $inst $source]
  }
  puts "cts: took [llength $lockups] lock-up latches off the tree"
  return $lockups
}

proc attach_lockup_latches {lockups} {
  foreach lockup $lockups {
    lassign $lockup latch flop
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "cts: [$flop getName] has no clock for its lock-up latch"
    }
    [$latch findITerm CLK] connect $net
  }
  puts "cts: put [llength $lockups] lock-up latches on the leaves of their flops"
}
