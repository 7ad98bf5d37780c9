# ============================================================================
# port_registers.tcl: gates between ports and their registers
# ============================================================================

# Every port but the clocks and the scan ports meets its register with at most
# one buffer between them. The west inputs may add plain buffers behind their
# port buffer, which hold repair places to meet their zero minimum delay.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_plain_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc port_fault {bterm delay_allowed} {
  upvar 1 hold_delays hold_delays
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [driver_of $net]
    if {$driver ne "" && [is_plain_buffer $driver]} {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![is_register $driver]} {
      return "[$bterm getName] driven by [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]"
    }
    return ""
  }
  set buffers 0
  set loads [input_loads $net]
  while {[llength $loads] == 1 && [is_plain_buffer [[lindex $loads 0] getInst]] && $buffers < 16} {
    incr buffers
    set loads [input_loads [[[[lindex $loads 0] getInst] findITerm Y] getNet]]
  }
  if {$buffers > 1 && !$delay_allowed} {
    return "[$bterm getName] passes $buffers buffers"
  }
  incr hold_delays [expr {max(0, $buffers - 1)}]
  if {[llength $loads] == 0} {
    return "[$bterm getName] reaches no register"
  }
  foreach iterm $loads {
    if {![is_register [$iterm getInst]] || [[$iterm getMTerm] getName] ne "D"} {
      return "[$bterm getName] reaches [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Returns the number of ports judged, their faults and the hold buffers met.
proc port_register_faults {} {
  global west_ports east_ports north_ports south_ports
  set faults {}
  set ports 0
  set hold_delays 0
  set delay_ports [ports_in_order $west_ports]
  foreach bterm [ports_in_order [concat $west_ports $east_ports $north_ports $south_ports]] {
    if {[regexp {^(clk|ring_clk|scan_)} [$bterm getName]]} {
      continue
    }
    incr ports
    set fault [port_fault $bterm [expr {$bterm in $delay_ports}]]
    if {$fault ne ""} {
      lappend faults $fault
    }
  }
  return [list $ports $faults $hold_delays]
}
