# ============================================================================
# route_picture.tcl: picture of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_def [file join $::env(FINAL_DIR) $design_top.def]

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Fillers hide the rows, and the supply straps above M6 hide the signals.
set routed [list \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false}]

save_image -width 1600 {*}$routed [file join $layout_dir route.png]

# Small copy for the README
save_image -width 560 {*}$routed [file join $layout_dir route_small.png]

save_image -width 1200 {*}$routed \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock true} \
  [file join $layout_dir route_clock.png]
