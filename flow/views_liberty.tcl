# ============================================================================
# views_liberty.tcl: Liberty timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $view_source

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The model constraints are the functional ones without set_driving_cell.
# The model writer counts an input's driving cell into every arc, which the
# chip would then count a second time.
read_sdc [view_file ${design_top}_model.sdc]

# Loads in the constraints are timed right only after the parasitics are
# read, so the file comes after them.
read_spef [view_file ${design_top}_$corner.spef]

write_timing_model \
  -library_name ${design_top}_$corner \
  -cell_name    $design_top \
  [view_file ${design_top}_$corner.lib]
