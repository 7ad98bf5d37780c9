# ============================================================================
# spare_gates.tcl: spare gate groups for metal-only fixes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch

set block [design_block]
set db    [ord::get_db]

if {$spare_share <= 0.0} {
  puts "spare gates: none in configuration $layout_config"
  save_stage spare_gates
  exit
}

# ----------------------------------------------------------------------------
# Group count
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set group_masters {}
set group_area [master_area [$db findMaster $spare_tie]]
foreach name $spare_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  lappend group_masters $master
  set group_area [expr {$group_area + [master_area $master]}]
}

set core    [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set width   [expr {$core_ux - $core_lx}]
set height  [expr {$core_uy - $core_ly}]

# Groups stand at the centres of a grid of equal cells, as square as the
# core allows and nearest the share in number, and the grid grows until the
# corner of every cell lies within reach of its centre.
set groups  [expr {int(ceil($spare_share * $cell_area / $group_area))}]
set columns [expr {max(1, round(sqrt($groups * $width / $height)))}]
set lines   [expr {max(1, round(double($groups) / $columns))}]
while {hypot($width / $columns / 2.0, $height / $lines / 2.0) > $spare_reach} {
  if {$width / $columns >= $height / $lines} {
    incr columns
  } else {
    incr lines
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A group never lands on a memory, its halo or its hold strip. Such a centre
# moves to the nearest point that stands clear of every keep-out by a margin,
# searched on rings of growing radius.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set clearance 1.0

proc is_clear {x y} {
  global blocked clearance core_lx core_ly core_ux core_uy
  if {$x < $core_lx + $clearance || $x > $core_ux - $clearance || $y < $core_ly + $clearance || $y > $core_uy - $clearance} {
    return 0
  }
  foreach box $blocked {
    lassign $box lx ly ux uy
    if {$x > $lx - $clearance && $x < $ux + $clearance && $y > $ly - $clearance && $y < $uy + $clearance} {
      return 0
    }
  }
  return 1
}

proc clear_of_keepouts {x y} {
  if {[is_clear $x $y]} {
    return [list $x $y]
  }
  for {set radius 0.5} {$radius <= 30.0} {set radius [expr {$radius + 0.5}]} {
    set steps [expr {max(8, int(ceil(2 * 3.14159265 * $radius / 0.5)))}]
    for {set step 0} {$step < $steps} {incr step} {
      set angle [expr {2 * 3.14159265 * $step / $steps}]
      set candidate_x [expr {$x + $radius * cos($angle)}]
      set candidate_y [expr {$y + $radius * sin($angle)}]
      if {[is_clear $candidate_x $candidate_y]} {
        return [list $candidate_x $candidate_y]
      }
    }
  }
  error "no place clear of the keep-outs within 30 um of $x $y"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group stands in one row, its cells side by side from its centre. All
# inputs are tied low through the group's tie cell, and outputs stay free.
# The flop takes the core clock, so that a fix can use it without a new
# clock wire.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_net  [[$block findBTerm $core_clock] getNet]
set group_width 0
foreach master [concat [list [$db findMaster $spare_tie]] $group_masters] {
  incr group_width [$master getWidth]
}

proc short_name {master} {
  return [string tolower [lindex [split [$master getName] _] 0]]
}

set placed {}
set index 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_lx + ($column + 0.5) * $width / $columns}]
    set y [expr {$core_ly + ($line + 0.5) * $height / $lines}]
    lassign [clear_of_keepouts $x $y] x y

    set name [format spare_%02d $index]
    set left [expr {[dbu $x] - $group_width / 2}]
    set left [expr {[$core xMin] + $site_width * round(double($left - [$core xMin]) / $site_width)}]
    set row  [expr {round(double([dbu $y] - [$core yMin]) / $row_height)}]
    set bottom [expr {[$core yMin] + $row * $row_height}]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set counts [dict create]
    foreach master $group_masters {
      set kind [short_name $master]
      dict incr counts $kind
      if {[dict get $counts $kind] > 1} {
        append kind _[dict get $counts $kind]
      }
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm isOutputSignal]} {
          continue
        }
        if {[$iterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }

    set cursor $left
    foreach inst $members {
      $inst setLocation $cursor $bottom
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }
    $tie_net setDoNotTouch 1
    lappend placed [list $name $x $y $members]
    incr index
  }
}

global_connect

# ----------------------------------------------------------------------------
# Fences and legalization
# ----------------------------------------------------------------------------

# A group inside a unit's fence joins that fence, or legalization would push
# it out. Every spare is kept from repair and resizing, and the tree builder
# still takes the marked flops as sinks.
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach group $placed {
  lassign $group name x y members
  foreach fence $fences {
    lassign $fence region lx ly ux uy
    if {[dbu $x] >= $lx && [dbu $x] < $ux && [dbu $y] >= $ly && [dbu $y] < $uy} {
      foreach inst $members {
        $region addInst $inst
      }
      break
    }
  }
  foreach inst $members {
    $inst setDoNotTouch 1
  }
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open [file join $report_dir spare_gates.rpt] w]
puts $report [format "%-24s %10.1f um2" "Standard-cell area" $cell_area]
puts $report [format "%-24s %10.3f um2 in %d cells" "Group" $group_area [expr {[llength $group_masters] + 1}]]
puts $report [format "%-24s %10d on %d x %d" "Groups" [llength $placed] $columns $lines]
puts $report [format "%-24s %10.1f um2, %.2f %%" "Spare area" [expr {[llength $placed] * $group_area}] \
  [expr {100.0 * [llength $placed] * $group_area / $cell_area}]]
puts $report [format "%-24s %10.2f um" "Grid reach" [expr {hypot($width / $columns / 2.0, $height / $lines / 2.0)}]]
foreach group $placed {
  lassign $group name x y members
  set lx 1e12
  set ly 1e12
  set ux -1e12
  set uy -1e12
  foreach inst $members {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
  }
  puts $report [format "%-10s %8.2f %8.2f  box %8.2f %8.2f %8.2f %8.2f" $name $x $y \
    [microns $lx] [microns $ly] [microns $ux] [microns $uy]]
}
close $report

save_stage spare_gates
