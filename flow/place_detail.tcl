# ============================================================================
# place_detail.tcl: legal placement and the first timing report
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage place_repair

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area                                         > [file join $report_dir place_detail.rpt]
report_worst_slack -max                                   >> [file join $report_dir place_detail.rpt]
report_worst_slack -min                                   >> [file join $report_dir place_detail.rpt]
report_tns                                                >> [file join $report_dir place_detail.rpt]
report_check_types -max_slew -max_capacitance -max_fanout >> [file join $report_dir place_detail.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded                              > [file join $report_dir place_detail_setup.rpt]
report_checks -path_delay min -group_path_count 10         > [file join $report_dir place_detail_hold.rpt]

# Flavours and the early drop estimate, at the slow corner with each memory
# at its full-rate power. The platform gives M8 and M9 no resistance.
set flavours [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [[design_block] getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt] && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
    dict incr flavours $vt
    incr cells
  }
}
set report [open [file join $report_dir place_detail.rpt] a]
dict for {vt count} $flavours {
  puts $report [format "%-4s %6d cells %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $report

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach macro [concat [macros_of $hist_master] [macros_of $fft_master]] {
  set_pdnsim_inst_power -inst [$macro getName] -power $memory_power
}
set ir_report [file join $report_dir place_detail_ir.rpt]
set vdd_map   [file join $report_dir place_detail_vdd.csv]
set vss_map   [file join $report_dir place_detail_vss.csv]
tee -quiet -file $ir_report "analyze_power_grid -net VDD -source_type STRAPS -voltage_file $vdd_map"
tee -quiet -append -file $ir_report "analyze_power_grid -net VSS -source_type STRAPS -voltage_file $vss_map"

save_stage place_detail
