# =============================================================================
# func.sdc: functional mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The core period in ps. A speed grade sets its own before it reads this
# file; the bounds on resets and crossings in chn.sdc take it too.
if {![info exists core_period]} {
  set core_period 889
}

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Hold scan_en low so that every flop loads its functional input and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] chn.sdc]
