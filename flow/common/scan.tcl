set ::scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_masters]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# the net that an input port reaches behind its port buffers
proc net_behind_buffers {net} {
  while {$net ne "NULL"} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set next [[output_iterm [[lindex $loads 0] getInst]] getNet]
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return $net
}

# the port that clocks a register, traced through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } else {
      set net [[input_iterm $source] getNet]
    }
  }
  return ""
}

# a synchronizer's first stage samples a foreign clock, an unclocked input or a constant
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  if {[[$source getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    return 1
  }
  if {[$source findITerm CLK] ne "NULL" && [$source findITerm GCLK] eq "NULL"} {
    return [expr {[clock_root $source] ne [clock_root $inst]}]
  }
  return 0
}
