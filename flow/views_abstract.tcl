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
# M1 to M6 obstructions
# ----------------------------------------------------------------------------

# The block owns M1 to M6 over its whole outline, so each of them is covered
# by one obstruction, cut back from every pin by the layer's spacing so that
# the chip meets the pin from outside the outline. The shapes that the writer
# gives instead leave gaps, and its implant shapes tell the chip nothing.
set signal_layers {M1 M2 M3 M4 M5 M6}
set kept_layers   {M7 M8 M9}

proc subtract_box {rects box} {
  lassign $box bx1 by1 bx2 by2
  set pieces {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
      lappend pieces $rect
      continue
    }
    if {$bx1 > $x1} { lappend pieces [list $x1 $y1 $bx1 $y2] }
    if {$bx2 < $x2} { lappend pieces [list $bx2 $y1 $x2 $y2] }
    set left  [expr {max($x1, $bx1)}]
    set right [expr {min($x2, $bx2)}]
    if {$by1 > $y1} { lappend pieces [list $left $y1 $right $by1] }
    if {$by2 < $y2} { lappend pieces [list $left $by2 $right $y2] }
  }
  return $pieces
}

set die  [$block getDieArea]
set tech [[ord::get_db] getTech]
set cover [dict create]
foreach name $signal_layers {
  dict set cover $name [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}
set pin_count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$name ni $signal_layers} {
        continue
      }
      set space [[$tech findLayer $name] getSpacing]
      set notch [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                      [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      dict set cover $name [subtract_box [dict get $cover $name] $notch]
      incr pin_count
    }
  }
}

proc micron {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set obstruction_lines {}
foreach name $signal_layers {
  lappend obstruction_lines "    LAYER $name ;"
  foreach rect [dict get $cover $name] {
    lappend obstruction_lines "      RECT  [join [lmap value $rect {micron $value}]] ;"
  }
}

# The writer's OBS section keeps its M7 to M9 shapes and loses the rest.
set handle [open [view_file $design_top.lef]]
set lef_lines [split [read -nonewline $handle] \n]
close $handle
set output {}
set section ""
set keep 1
foreach line $lef_lines {
  if {$line eq "  OBS"} {
    set section obs
    lappend output $line {*}$obstruction_lines
    continue
  }
  if {$section eq "obs"} {
    if {$line eq "  END"} {
      set section ""
      lappend output $line
    } elseif {[regexp {^\s+LAYER\s+(\S+)} $line -> name]} {
      set keep [expr {$name in $kept_layers}]
      if {$keep} { lappend output $line }
    } elseif {$keep} {
      lappend output $line
    }
    continue
  }
  lappend output $line
}
if {[lsearch -exact $output "  OBS"] < 0} {
  error "the abstract has no OBS section to cover M1 to M6"
}
set handle [open [view_file $design_top.lef] w]
puts $handle [join $output \n]
close $handle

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

# The chip joins the block's supply on M8 or M9.
set supply_pins [dict create]
foreach name {M8 M9} {
  set count 0
  foreach shape [lef_shapes [view_file $design_top.lef] $name] {
    if {[lindex $shape 0] eq "pin"} {
      incr count
    }
  }
  dict set supply_pins $name $count
  if {$count == 0} {
    lappend problems "no supply pin on $name"
  }
}

set report [open [view_file ${design_top}_lef.rpt] w]
foreach name $signal_layers {
  set area 0.0
  foreach rect [dict get $cover $name] {
    lassign $rect x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
  }
  puts $report [format "%-22s %d rectangles, %.2f %% of the outline" "$name obstruction" \
    [llength [dict get $cover $name]] [expr {100.0 * $area / ([$die dx] * double([$die dy]))}]]
}
puts $report [format "%-22s %d" "signal pin shapes" $pin_count]
puts $report [format "%-22s %d" "M8 supply pin shapes" [dict get $supply_pins M8]]
puts $report [format "%-22s %d" "M9 supply pin shapes" [dict get $supply_pins M9]]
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
  error "the abstract does not match the grid:\n[join $problems \n]"
}
