# =============================================================================
# shift_1250.sdc: scan shift mode of the 1.25 GHz speed grade
# =============================================================================

# Shift runs as in the 1.125 GHz block; only the bounds on resets and
# crossings follow the grade's core period of 800 ps.
set core_period 800
source [file join [file dirname [info script]] shift.sdc]
