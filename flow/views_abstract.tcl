# ============================================================================
# views_abstract.tcl: LEF abstract and netlist of the block
# ============================================================================

source [file join [file dirname [info script]] views_common.tcl]

read_db $view_source

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

write_abstract_lef [view_file $design_top.lef]

# Taps, fill and decap have no function, and no simulation or timing model
# of the chip needs them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [view_file $design_top.v]

# ----------------------------------------------------------------------------
# M7 obstructions
# ----------------------------------------------------------------------------

# The chip routes M7 over the row, so the abstract may block M7 only in the
# via columns that the grid drops under the M9 straps.
proc supply_spans {layer_name} {
  global dbu
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
      }
    }
  }
  return $spans
}

proc lef_shapes {file macro_layer} {
  set handle [open $file]
  set section ""
  set layer ""
  set shapes {}
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN     { set section pin }
      OBS     { set section obs }
      LAYER   { set layer [lindex $words 1] }
      RECT {
        if {$layer eq $macro_layer} {
          lappend shapes [list $section {*}[lrange $words 1 4]]
        }
      }
    }
  }
  close $handle
  return $shapes
}

set m9_spans [supply_spans M9]
set m7_spans [supply_spans M7]
set shapes   [lef_shapes [view_file $design_top.lef] M7]
set die      [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

set problems {}
set blocked 0.0
foreach shape $shapes {
  lassign $shape section x1 y1 x2 y2
  if {$section ne "obs"} {
    lappend problems "a pin shape on M7 at x $x1 to $x2"
    continue
  }
  set under_strap 0
  foreach span $m9_spans {
    lassign $span left right
    if {$x1 >= $left - 1e-6 && $x2 <= $right + 1e-6} {
      set under_strap 1
    }
  }
  if {!$under_strap} {
    lappend problems "an M7 obstruction at x $x1 to $x2 outside every M9 strap"
  }
  set blocked [expr {$blocked + $x2 - $x1}]
}

foreach span $m7_spans {
  lassign $span left right
  set shown 0
  foreach shape $shapes {
    lassign $shape section x1 y1 x2 y2
    if {$x1 <= $left + 1e-6 && $x2 >= $right - 1e-6} {
      set shown 1
    }
  }
  if {!$shown} {
    lappend problems "the M7 strap at x $left to $right is missing from the abstract"
  }
}

set report [open [view_file ${design_top}_lef.rpt] w]
puts $report [format "%-22s %d" "M9 supply straps" [llength $m9_spans]]
puts $report [format "%-22s %d" "M7 supply columns" [llength $m7_spans]]
puts $report [format "%-22s %d" "M7 obstructions" [llength $shapes]]
puts $report [format "%-22s %.3f of %.3f um" "M7 width blocked" $blocked $die_width]
puts $report [format "%-22s %.1f %%" "M7 width free" [expr {100.0 * (1.0 - $blocked / $die_width)}]]
foreach problem $problems {
  puts $report "error: $problem"
}
close $report

if {[llength $problems] > 0} {
  error "the abstract blocks M7 beyond the via columns:\n[join $problems \n]"
}
