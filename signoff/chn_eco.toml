# =============================================================================
# chn_eco.toml: sign-off of the functional change on the released layout
# =============================================================================

include = ["signoff/chn.limits.toml", "signoff/common.toml"]
name    = "chn-eco"
design  = "build/eco/design.json"

# The patched copy is synthesized anew, and that netlist is what the routed
# database is proved against.
[files]
synth = "build/eco/synth/chn.v"
def   = "build/eco/final/chn.def"
gds   = "build/eco/final/chn.gds"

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

# The change starts from the routed database of release 1.0. Only the cones
# of the eight restart-mask registers are new, so every start cell keeps its
# place, and the clock tree, ports and pins stay as they were. The cells
# listed are the old cones' gates, which the patch left without a load and
# removed; make rebuilds the same list into build/eco/layout/reports.
[frozen]
start  = "build/final/chn.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional change of release 1.1 made on the routed block of release 1.0"
except = [
  "_2900_", "rebuffer10928", "rebuffer10944", "rebuffer10954", "rebuffer10964",
  "rebuffer10977", "rebuffer10990", "rebuffer11002", "u_regs/_0651_", "u_regs/_0653_",
  "u_regs/_0654_", "u_regs/_0656_", "u_regs/_0657_", "u_regs/_0658_", "u_regs/_0659_",
  "u_regs/_0660_", "u_regs/_0661_", "u_regs/_0662_", "u_regs/_0665_", "u_regs/_0666_",
  "u_regs/_0668_", "u_regs/_0669_", "u_regs/_0670_", "u_regs/_0671_", "u_regs/_0672_",
  "u_regs/_0673_", "u_regs/_0674_", "u_regs/_0677_", "u_regs/_0678_", "u_regs/_0680_",
  "u_regs/_0681_", "u_regs/_0682_", "u_regs/_0683_", "u_regs/_0684_", "u_regs/_0685_",
  "u_regs/_0686_", "u_regs/_0689_", "u_regs/_0690_", "u_regs/_0692_", "u_regs/_0693_",
  "u_regs/_0694_", "u_regs/_0695_", "u_regs/_0696_", "u_regs/_0697_", "u_regs/_0698_",
  "u_regs/_0701_", "u_regs/_0702_", "u_regs/_0704_", "u_regs/_0705_", "u_regs/_0706_",
  "u_regs/_0707_", "u_regs/_0708_", "u_regs/_0709_", "u_regs/_0710_", "u_regs/_0713_",
  "u_regs/_0714_", "u_regs/_0716_", "u_regs/_0717_", "u_regs/_0718_", "u_regs/_0719_",
  "u_regs/_0720_", "u_regs/_0721_", "u_regs/_0722_", "u_regs/_0725_", "u_regs/_0726_",
  "u_regs/_0728_", "u_regs/_0729_", "u_regs/_0730_", "u_regs/_0731_", "u_regs/_0732_",
  "u_regs/_0733_", "u_regs/_0734_", "u_regs/_0737_", "u_regs/_0738_", "u_regs/_0740_",
  "u_regs/_0741_", "u_regs/_0742_", "u_regs/_0743_", "u_regs/_0744_", "u_regs/_0745_",
  "u_regs/_0746_"
]

# Size of the patch. The synthesized cones of the changed registers hold 359
# cells, so no more may be added, and no start cell may move or change size.
# The patch routes 770 nets again: the cones' 359 new nets, 378 nets that
# gain a load and 33 that lose one. The router also redraws neighbours that it
# crosses, for which the bound leaves 30%.
[[goal]]
figure = "cells_added"
max    = 359

[[goal]]
figure = "nets_rerouted"
max    = 1000

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# -----------------------------------------------------------------------------
# Faults of the change
# -----------------------------------------------------------------------------

# The sign-off's draw of mutants holds none in the new comparison, so faults
# of it are planted in the patched copy, and the bench of release 1.1 must
# catch each one.
[[fault]]
patch = "eco/faults/step_high_byte.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/step_enabled_only.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/step_kept_at_reset.patch"
fails = "bench"
