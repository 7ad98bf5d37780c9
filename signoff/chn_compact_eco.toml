# =============================================================================
# chn_compact_eco.toml: sign-off of the metal-only fix of the compact block
# =============================================================================

include = ["signoff/chn_compact.limits.toml", "signoff/common.toml"]
name    = "chn_compact-eco"
design  = "build/fix/design.json"

# The twice-patched copy is synthesized anew, and the fixed layout is proved
# against that netlist.
[files]
synth = "build/fix/synth/chn.v"
def   = "build/fix/final/chn.def"
gds   = "build/fix/final/chn.gds"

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

# The fix starts from the routed database of release 1.3 and reconnects spare
# gates, so every cell, fill included, keeps its master and place, and the
# clock tree, ports and pins stay as they were.
[frozen]
start  = "build/compact/final/chn.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only fix of release 1.4 made on the routed block of release 1.3"

# Size of the fix. It reconnects three spare cells of one group and adds,
# removes, moves and resizes none. Eight nets change their connections and
# are routed again: the three nets that the spares' outputs drive, the four
# that gain or lose a spare's input (the STATUS decode, the pending state,
# the read select and the OA21's former B input) and the group's tie net,
# which loses the three spares' inputs. No other net may change.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 8

# -----------------------------------------------------------------------------
# Faults of the change
# -----------------------------------------------------------------------------

# Faults of the new bit are planted in the twice-patched copy, and the bench
# run of the pending flag must catch each one.
[[fault]]
patch = "eco/status/faults/request_only.patch"
fails = "bench"

[[fault]]
patch = "eco/status/faults/bit_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/status/faults/inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/status/faults/one_cycle_late.patch"
fails = "bench"
