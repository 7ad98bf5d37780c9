# ============================================================================
# patch_netlist.tcl: flat connection list of a synthesized netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(PATCH_NETLIST)
link_design $design_top

# One line per port and per signal pin: kind, owner, pin, direction, net
set table [open $::env(PATCH_TABLE) w]
foreach bterm [[design_block] getBTerms] {
  set net [$bterm getNet]
  puts $table [join [list port [$bterm getName] - [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}
foreach inst [[design_block] getInsts] {
  set master [$inst getMaster]
  puts $table [join [list cell [$inst getName] [$master getName]] \t]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $table [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
  }
}
close $table
