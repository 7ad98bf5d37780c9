# ============================================================================
# place_repair.tcl: design rule and setup repair before the clock tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage spare_gates

set_routing_layers -signal $signal_layers -clock $clock_layers

# No repair may put a gate between an output register and its pin. The
# inputs stay open to hold repair: with their minimum delay of zero against
# the mean clock arrival, a port buffer alone misses hold by about 29 ps at FF.
foreach bterm [ports_in_order [concat $east_ports $north_ports]] {
  [$bterm getNet] setDoNotTouch 1
}

# The glue logic of the top level and every new buffer belong to no unit, yet
# placement and repair put some of them inside a fence, and legalization would
# push them out of it, far from their loads. Each joins the region whose box
# holds its centre.
proc join_regions {} {
  set boxes {}
  foreach region [[design_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set joined 0
  foreach inst [[design_block] getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      lassign $box region lx ly ux uy
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_regions: $joined cells joined the region they stand in"
}

# ----------------------------------------------------------------------------
# Slew, capacitance, fanout and long wires
# ----------------------------------------------------------------------------

estimate_parasitics -placement

repair_design \
  -slew_margin     $repair_slew_margin \
  -cap_margin      $repair_cap_margin \
  -max_wire_length $repair_wire_length

join_regions
detailed_placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

estimate_parasitics -placement

repair_timing \
  -setup \
  -setup_margin $repair_setup_margin

join_regions
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area                                         > [file join $report_dir place_repair.rpt]
report_worst_slack -max                                   >> [file join $report_dir place_repair.rpt]
report_tns                                                >> [file join $report_dir place_repair.rpt]
report_check_types -max_slew -max_capacitance -max_fanout >> [file join $report_dir place_repair.rpt]

save_stage place_repair
