# ============================================================================
# final.tcl: filled layout, netlist and final reports
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

open_corner_stage eco extracted

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers carry no metal but the rails, so they go in after routing. Decap
# cells are left out because their M1 would meet the router's wires.
filler_placement $filler_masters
global_connect
check_placement -verbose

# Supply pins of every cell
set unconnected 0
foreach inst [[design_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage final

write_db      [file join $final_dir $design_top.odb]
write_def     [file join $final_dir $design_top.def]
write_verilog -remove_cells $filler_masters [file join $final_dir $design_top.v]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir final_limits.rpt]
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir final_setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir final_hold_$corner.rpt]
}

if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}
