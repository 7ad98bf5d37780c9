# =============================================================================
# shift.sdc: scan shift mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The functional core period in ps, which bounds resets and crossings in
# chn.sdc. A speed grade sets its own before it reads this file.
if {![info exists core_period]} {
  set core_period 889
}

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Hold scan_en high so that every flop loads its scan input and every clock
# gate stays open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] chn.sdc]
