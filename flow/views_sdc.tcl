# ============================================================================
# views_sdc.tcl: constraints of one mode after the clock tree
# ============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set mode $::env(VIEW_MODE)
read_corner_libraries ss
read_db $view_source
read_spef [view_file ${design_top}_ss.spef]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# With the tree built, port budgets count from the register nearest the mean
# clock arrival, and the written file names that register's clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_sdc [view_file ${design_top}_$mode.sdc]
