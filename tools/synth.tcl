# =============================================================================
# synth.tcl: gatesyn run at the slow corner
# =============================================================================

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

read_liberty $::env(SYNTH_LIBS)

# DFFHQx4 has no scan twin, and scan flops go in after the floorplan. The
# fractional drives are barred as in the layout's repair.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# Registers keep their RTL names and polarity, constant and equal ones
# included, so that the equivalence and sign-off checks can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(RESET_PORTS)

# Logic is optimised flat, across module borders, and each cell is then put
# back into the module it came from. The floorplan finds a unit's cells by
# that module.
set_keep_hierarchy -all -across

# -----------------------------------------------------------------------------
# Read and constrain
# -----------------------------------------------------------------------------

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

set out $::env(SYNTH_DIR)

synthesize -stages $out/stages

write_netlist $out/$::env(DESIGN_TOP).v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results    > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Cells and area by unit
set counts {}
set areas  {}
foreach cell [get_cells -hierarchical *] {
  set unit top
  regexp {^([^/.]+)[/.]} [get_full_name $cell] -> unit
  set area [get_property $cell area]
  dict incr counts $unit
  dict set  areas  $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
}

set table [open $out/units.txt w]
puts $table [format "%-16s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
  puts $table [format "%-16s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $table
