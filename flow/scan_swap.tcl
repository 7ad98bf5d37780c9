# ============================================================================
# scan_swap.tcl: plain flops to scan flops, synchronizers aside
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage pdn
read_module_paths $::env(NETLIST) $design_top

set block [design_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flop replaces the flop under the same name and region. Until the
# chains are stitched, SI takes the flop's own QN, which leaves placement
# free of a tie net that would span every flop.
set swapped [dict create]
set inverted 0

foreach flop [scan_candidates] {
  lassign [scan_twin [$flop getMaster]] twin needs_inverter
  set name   [$flop getName]
  set region [$flop getRegion]
  set nets   [dict create]
  foreach iterm [$flop getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }

  if {$needs_inverter} {
    set output [dict get $nets Q]
    set data   [odb::dbNet_create $block ${name}_d_n]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] ${name}_d_inv]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $data
    incr inverted
  } else {
    set output [dict get $nets QN]
    set data   [dict get $nets D]
  }

  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm CLK] connect [dict get $nets CLK]
  [$scan_flop findITerm QN]  connect $output
  [$scan_flop findITerm SE]  connect $scan_enable
  [$scan_flop findITerm SI]  connect $output

  dict incr swapped $twin
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set remaining {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    lappend remaining "[$inst getName] [[$inst getMaster] getName]"
  }
}

set report [open [file join $report_dir scan_swap.rpt] w]
dict for {twin count} $swapped {
  puts $report [format "%-24s %6d" $twin $count]
}
puts $report [format "%-24s %6d" "Inverters at D" $inverted]
puts $report "Flops kept as they are:"
foreach line $remaining {
  puts $report "  $line"
}
close $report

save_stage scan_swap
