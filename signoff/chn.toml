# =============================================================================
# chn.toml: sign-off configuration of the channelizer block
# =============================================================================

include = ["signoff/chn.limits.toml", "signoff/common.toml"]
design  = "design.json"

# The layout is the routed block unless a run names another DEF, such as a
# placed one (-D layout=build/layout/place_detail.def).
[vars]
layout = "build/final/chn.def"

[files]
synth = "build/synth/chn.v"
def   = "$layout"
gds   = "build/final/chn.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
