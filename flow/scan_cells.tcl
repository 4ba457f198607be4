# Scan flop twins

# A flop with a scan twin of the same drive and flavour; flops with an asynchronous set or reset have none
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_${suffix}]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Asynchronous set and reset pins of the kit's flops
proc has_async_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {SETN RESETN SET RESET}} {
      return 1
    }
  }
  return 0
}

# Net of a port, made if the port has none yet
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set input [clock_input [$driver getInst]]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate above a clock pin, or the clock port for an ungated pin,
# found by walking back through buffers and inverters
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [clock_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The pin through which a cell passes a clock: CLK of a gate, or the one input of a buffer
proc clock_input {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# A synchronizer's first stage, or any flop that captures another domain, has a flop
# of that domain in the logic cone of its D input
proc first_stage {flop domain} {
  set frontier [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set source [clock_port [$inst findITerm CLK]]
        if {$source ne "" && $source ne $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}
