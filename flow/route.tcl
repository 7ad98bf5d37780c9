# ============================================================================
# route.tcl: global and detailed routing on M2 to M6
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

open_corner_stage cts_repair placement

# M7 stays free for the chip's wires over the row, and the tree's upper
# levels and trunk take M5 and M6 only.
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage, since detailed routing would not close on it.
set congestion_map [file join $report_dir route_congestion.rpt]
tee -file [file join $report_dir route_global.rpt] \
  "global_route -verbose -congestion_report_file $congestion_map"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage route_global_before

global_route -start_incremental
repair_design
repair_timing -setup \
  -setup_margin $setup_margin \
  -max_utilization $repair_utilization
repair_timing -hold \
  -hold_margin $hold_margin \
  -max_buffer_percent $hold_buffer_limit \
  -max_utilization $repair_utilization
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $congestion_map

estimate_parasitics -global_routing
report_stage route_global_after

# Detailed routing pays only when setup is nearly met on the global routes.
set setup_slack [worst_slack -max -corner SS]
if {$setup_slack < -$route_setup_reach} {
  error [format "setup misses by %.1f ps on global routes, more than %.0f ps" [expr {-$setup_slack}] $route_setup_reach]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report [file join $report_dir route_drc.rpt]
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations \
  -or_seed $route_seed \
  -output_drc $drc_report \
  -verbose 1

# The database is written before extraction, which drops the router's
# patches.
save_stage route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

load_parasitics extracted
report_stage route
report_routing route $drc_report
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir route_setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir route_hold_$corner.rpt]
}
