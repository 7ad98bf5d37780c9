# =============================================================================
# func_1250.sdc: functional mode of the 1.25 GHz speed grade
# =============================================================================

# The grade runs the core clock at 800 ps. Uncertainty, port budgets and the
# ring clock stay as in the functional mode of the 1.125 GHz block.
set core_period 800
source [file join [file dirname [info script]] func.sdc]
