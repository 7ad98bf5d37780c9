# ============================================================================
# views_spef.tcl: parasitics of one corner
# ============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $view_source

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the three corners get the same
# wire values and differ in their cells alone.
set spef [view_file ${design_top}_$corner.spef]

if {[block_is_routed]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} else {
  puts "warning: the block has no routed wires, so its parasitics are estimated from the placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}
