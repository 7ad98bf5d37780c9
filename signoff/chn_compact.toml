# =============================================================================
# chn_compact.toml: sign-off of the compact block
# =============================================================================

include = ["signoff/chn_compact.limits.toml", "signoff/common.toml"]
design  = "build/eco/design.json"

# The compact block lays out release 1.1's synthesized netlist in a folder of
# its own.
[files]
synth = "build/eco/synth/chn.v"
def   = "build/compact/final/chn.def"
gds   = "build/compact/final/chn.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The compact block keeps release 1.1's ports and their order along each
# edge. Its outline is smaller by design, so the pin shapes move with the
# edges, and placement and clock tree are its own.
[frozen]
start  = "build/eco/final/chn.def"
keep   = ["ports", "pin_order"]
reason = "compact block of release 1.1, whose outline and pin positions change by design"
