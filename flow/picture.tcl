# ============================================================================
# picture.tcl: pictures of the placed block, its density and congestion
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_def [file join $layout_dir place_detail.def]

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

set plain [list \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false}]

save_image -width 1200 {*}$plain \
  [file join $layout_dir place_detail.png]

save_image -width 600 {*}$plain \
  -display_option [list "Heat Maps/Placement Density" true] \
  [file join $layout_dir place_detail_density.png]

save_image -width 600 {*}$plain \
  -display_option {Instances/* false} \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  [file join $layout_dir place_detail_congestion.png]
