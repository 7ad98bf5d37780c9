# ============================================================================
# cts_repair.tcl: setup and hold repair on the clock tree
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

open_corner_stage cts placement

set_routing_layers -signal $signal_layers -clock $clock_tree_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port meets a buffer first. The asynchronous resets go straight to
# their synchronizers and are the ports that can lack one. Repair would
# take such a buffer out again, so it is kept. A port net that placement kept
# from repair stays kept on both sides of its new buffer.
foreach bterm [[design_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  set buffered [expr {[llength $cells] > 0}]
  foreach cell $cells {
    if {![string match {BUF*} $cell]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name [string map {[ _ ] {}} [$bterm getName]]_port \
      -net_name [string map {[ _ ] {}} [$bterm getName]]_port]
    set_dont_touch $buffer
    if {$kept} {
      foreach iterm [[[design_block] findInst [get_full_name $buffer]] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both, each corner with the
# port budgets that its own tree gives.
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

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_stage cts_repair
report_design_area >> [file join $report_dir cts_repair.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir cts_repair_limits.rpt]
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir cts_repair_setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir cts_repair_hold_$corner.rpt]
}

save_stage cts_repair
