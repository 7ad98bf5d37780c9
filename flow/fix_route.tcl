# ============================================================================
# fix_route.tcl: routes of the fix in a scratch block
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

# Every net but the fix's own stands in the scratch block as special wiring,
# which the router keeps as it is, so the fix's nets are routed around the
# block's wires. M3 is the lowest top layer that carries them: the fix's
# nets are local to the west strip, and M2 alone has no vertical track.
set fix_top M3
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$hist_master.lef
read_lef $platform_dir/lef/$fft_master.lef
read_def [file join $layout_dir fix_held.def]

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$fix_top
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

set drc_report [file join $report_dir fix_drc.rpt]
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $fix_top \
  -droute_end_iter $route_iterations \
  -or_seed $route_seed \
  -output_drc $drc_report \
  -verbose 1

set violations 0
set file [open $drc_report]
while {[gets $file line] >= 0} {
  if {[string match {violation type*} $line]} {
    incr violations
  }
}
close $file
if {$violations > 0} {
  error "the fix's routes leave $violations router violations"
}
write_def [file join $layout_dir fix_routed.def]
