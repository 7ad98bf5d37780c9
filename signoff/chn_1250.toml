# =============================================================================
# chn_1250.toml: sign-off of the 1.25 GHz speed grade
# =============================================================================

include = ["signoff/chn_1250.limits.toml", "signoff/common.toml"]
design  = "build/grade/design.json"

# The grade is built in a folder of its own from release 1.1's RTL.
[files]
synth = "build/grade/synth/chn.v"
def   = "build/grade/final/chn.def"
gds   = "build/grade/final/chn.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The grade's constraint files set the 800 ps core period and read the
# 1.125 GHz block's for the rest.
[[mode]]
name = "func"
sdc  = ["constraints/func_1250.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1250.sdc"]

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The grade takes release 1.1's place in the row, so its ports, pins, pin
# order and outline are those of the routed block of release 1.1. Placement
# and clock tree are its own.
[frozen]
start  = "build/eco/final/chn.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "speed grade of release 1.1 for the same place in the row"
