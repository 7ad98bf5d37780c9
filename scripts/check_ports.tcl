# ============================================================================
# check_ports.tcl: routed ports against their registers
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common.tcl]
source [file join $root scripts port_registers.tcl]

read_db $::env(CHECK_DB)

lassign [port_register_faults] ports faults hold_delays
set figure "[expr {$ports - [llength $faults]}] of $ports ports meet their register through at most a port buffer, $hold_delays hold buffers behind west inputs"
if {$ports == 0} {
  puts "FAIL port_registers: no port found in $::env(CHECK_DB)"
  exit 1
} elseif {[llength $faults] == 0} {
  puts "PASS port_registers: $figure"
} else {
  puts "FAIL port_registers: $figure; [join [lrange $faults 0 4] {, }]"
  exit 1
}
