# ============================================================================
# fix_final.tcl: fixed block from the merged routes
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set final_dir $::env(FINAL_DIR)

read_corner_libraries $timing_corners
read_def [file join $layout_dir fix_merged.def]
set block [design_block]

# Don't-touch is not kept in the block's DEF, so the spare cells, used or
# not, and their tie nets are marked again.
set marked 0
foreach inst [$block getInsts] {
  if {[string match {spare_*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "" && [string match {spare_*} [$driver getName]] && [string match {TIELO*} [[$driver getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}
puts "marked $marked spare cells"

set_routing_layers -signal $signal_layers -clock $clock_tree_layers
check_placement -verbose
write_db [file join $layout_dir fix.odb]

# ----------------------------------------------------------------------------
# Timing and save
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
load_parasitics extracted

file mkdir $final_dir
write_db      [file join $final_dir $design_top.odb]
write_def     [file join $final_dir $design_top.def]
write_verilog -remove_cells $filler_masters [file join $final_dir $design_top.v]

report_stage fix
report_routing fix [file join $report_dir fix_drc.rpt]
