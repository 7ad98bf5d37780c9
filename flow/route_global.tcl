# ============================================================================
# route_global.tcl: global route to judge congestion
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage place_detail

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Overflow is kept and reported, since this stage only judges the placement.
set congestion_map [file join $report_dir route_global_congestion.rpt]
tee -file [file join $report_dir route_global_usage.rpt] \
  "global_route -allow_congestion -verbose -congestion_report_file $congestion_map"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

report_worst_slack -max  > [file join $report_dir route_global.rpt]
report_tns              >> [file join $report_dir route_global.rpt]

save_stage route_global
