# ============================================================================
# place_global.tcl: timing and routability driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap

# Every endpoint must be clocked and constrained before placement is worth
# running, and the timer reports nothing when they are.
set setup_report [file join $report_dir place_global_setup_check.rpt]
tee -quiet -file $setup_report {check_setup -verbose -no_clock -unconstrained_endpoints}
if {[file size $setup_report] > 0} {
  error "unclocked or unconstrained endpoints, listed in $setup_report"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The placer's own buffers and sizes are not kept, because the repair stage
# buffers and sizes the stitched placement again. Kept, they added about a
# thousand cells and no slack.
global_placement \
  -timing_driven \
  -routability_driven \
  -keep_resize_below_overflow 0 \
  -density $place_density

# ----------------------------------------------------------------------------
# North port registers
# ----------------------------------------------------------------------------

# The placer pulls a north port register towards its input logic, and in one
# run left the out_chan registers 37 um below their pins. Setup repair then
# split that slow port net with an inverter pair. Each register is moved under
# its pin, three rows deep in pin order, and detailed placement legalizes it.
set row_height [[[lindex [[design_block] getRows] 0] getSite] getHeight]
set core_top [[[design_block] getCoreArea] yMax]
set index 0
foreach bterm [ports_in_order $north_ports] {
  set register [driver_of [$bterm getNet]]
  if {$register eq "" || ![string match {SDF*} [[$register getMaster] getName]]} {
    error "[$bterm getName] is not driven by its register"
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [[$register getMaster] getWidth]) / 2}]
  set y [expr {$core_top - (1 + $index % 3) * $row_height}]
  $register setLocation $x $y
  incr index
}
puts "port registers: $index moved under their north pins"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage place_global
