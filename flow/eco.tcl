# ============================================================================
# eco.tcl: last timing repairs on the routed block
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

open_corner_stage route extracted

set block [design_block]
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

report_stage eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Masters and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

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

# New, resized and moved cells lose the wires of their nets, which the
# router then draws again around the rest.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set drc_report [file join $report_dir eco_drc.rpt]
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations \
  -or_seed $route_seed \
  -output_drc $drc_report \
  -verbose 1

save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

load_parasitics extracted
report_stage eco
report_routing eco $drc_report

set report [open [file join $report_dir eco.rpt] a]
puts $report [format "%-18s %10d" "changed cells" $changed]
puts $report [format "%-18s %10d" "rerouted nets" [dict size $touched]]
close $report

foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir eco_setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir eco_hold_$corner.rpt]
}
