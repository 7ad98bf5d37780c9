# ============================================================================
# check_floorplan.tcl: placed block against floorplan and scan targets
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common.tcl]

open_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place_detail"}]
read_module_paths $::env(NETLIST) $design_top

set block [design_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

proc read_setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    error "no match for $pattern in $file"
  }
  return $value
}

set limits_file       [file join $root signoff chn.limits.toml]
set package_file      [file join $root rtl chn_pkg.sv]
set top_signal_layer  [read_setting $limits_file {^top_layer\s*=\s*"(\w+)"}]
set top_supply_layer  [read_setting $limits_file {^top_supply_layer\s*=\s*"(\w+)"}]
set scan_chain_target [read_setting $package_file {SCAN_CHAINS\s*=\s*(\d+)}]

set utilization_target    [expr {100.0 * $target_utilization}]
set utilization_tolerance [expr {100.0 * $utilization_margin}]
set aspect_target         1.5
set aspect_tolerance      0.01
set tap_reach             30.0
set hold_strip_least      4.9
set enable_port_fanout    32

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux - 1e-6 && $blx < $aux - 1e-6 && $aly < $buy - 1e-6 && $bly < $auy - 1e-6}]
}

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die  die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy

set macros [concat [macros_of $hist_master] [macros_of $fft_master]]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
result outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
  [format "%.3f x %.3f um, width over height %.3f" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $aspect]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [master_area $master]}]
}
set utilization [expr {100.0 * $used / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]

# A fixed block keeps its start's placement, where the target was judged, and
# its own figure includes the tree and repair cells of the routed start.
set fixed_block [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED)}]
if {$fixed_block} {
  puts [format "SKIP  %-22s %.1f %% of the routed core, judged on the start's placement" utilization $utilization]
} else {
  result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f %% of the core, target %.0f %%" $utilization $utilization_target]
}

set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# History banks face the channel between their columns: the west column is
# mirrored, the east column is not and holds the extra bank of an odd count.
set banks [macros_of $hist_master]
set channel_mid 0.0
foreach bank $banks {
  set channel_mid [expr {$channel_mid + [microns [lindex [$bank getLocation] 0]] / [llength $banks]}]
}
set west_count 0
set east_count 0
set wrong {}
foreach bank $banks {
  set x [microns [lindex [$bank getLocation] 0]]
  if {$x < $channel_mid} {
    incr west_count
    set expected MY
  } else {
    incr east_count
    set expected R0
  }
  if {[$bank getOrient] ne $expected} {
    lappend wrong "[$bank getName] [$bank getOrient]"
  }
}
result bank_orientation [expr {[llength $wrong] == 0 && $east_count - $west_count in {0 1}}] \
  "$west_count west, $east_count east [join $wrong {, }]"

# The FFT macro faces west, where its first stage needs room clear of the
# east history column.
set fft [lindex [macros_of $fft_master] 0]
lassign [box_um [$fft getBBox]] lx ly ux uy
set column_edge 0.0
foreach bank $banks {
  set column_edge [expr {max($column_edge, [microns [[$bank getBBox] xMax]])}]
}
set first_stage [expr {$lx - $column_edge}]
result fft_macro [expr {[$fft getOrient] eq "R0" && $first_stage >= $row_piece_min}] \
  [format "%s at %.2f %.2f, %.1f um of first-stage room to the west" [$fft getOrient] $lx $ly $first_stage]

# Pins lie on M4 tracks when the corner is on a multiple of the M4 pitch.
set off_grid {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] lx ly ux uy
  set sites [expr {($lx - $core_lx) / 0.054}]
  set rows  [expr {($ly - $core_ly) / 0.27}]
  set track [expr {$ly / 0.048}]
  if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6 || abs($track - round($track)) > 1e-6
      || $lx < $core_lx || $ux > $core_ux || $ly < $core_ly || $uy > $core_uy
      || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend off_grid [$macro getName]
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [overlaps [box_um [$first getBBox]] [box_um [$second getBBox]]]} {
      lappend off_grid "[$first getName] on [$second getName]"
    }
  }
}
result macro_grid [expr {[llength $off_grid] == 0}] "[llength $macros] macros [join [lrange $off_grid 0 3] {, }]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_faults 0
set strip_faults 0
set blockages [$block getBlockages]
foreach macro $macros {
  lassign [box_um [$macro getBBox]] lx ly ux uy
  set halo [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
  foreach inst $cells {
    if {[overlaps [box_um [$inst getBBox]] $halo]} {
      incr halo_faults
    }
  }

  # The hold strip lies along the pin edge, which the orientation gives.
  if {[$macro getOrient] eq "MY"} {
    set edge $ux
  } else {
    set edge $lx
  }
  set found 0
  foreach blockage $blockages {
    lassign [box_um [$blockage getBBox]] blx bly bux buy
    if {[$blockage isSoft] && $bux - $blx >= $hold_strip_least && $bly <= $ly + 1e-6 && $buy >= $uy - 1e-6
        && (abs($blx - $edge) <= $macro_halo + 1e-6 || abs($bux - $edge) <= $macro_halo + 1e-6)} {
      set found 1
    }
  }
  if {!$found} {
    incr strip_faults
  }
}
result macro_halo [expr {$halo_faults == 0}] "$halo_faults cells inside a $macro_halo um halo"
result hold_strips [expr {$strip_faults == 0}] "[expr {[llength $macros] - $strip_faults}] of [llength $macros] pin edges keep a strip"

# Every cell has a tap within reach on each of its two wells, and a well is
# shared with the row on that side.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taps [dict create]
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set row [expr {[lindex [$inst getLocation] 1] / $row_height}]
    dict lappend taps $row [microns [lindex [$inst getLocation] 0]]
  }
}
proc nearest_tap {row x} {
  global taps
  set best 1e9
  if {[dict exists $taps $row]} {
    foreach tap [dict get $taps $row] {
      set best [expr {min($best, abs($tap - $x))}]
    }
  }
  return $best
}
set far 0
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set row [expr {[lindex [$inst getLocation] 1] / $row_height}]
  set x [microns [lindex [$inst getLocation] 0]]
  set below [expr {min([nearest_tap $row $x], [nearest_tap [expr {$row - 1}] $x])}]
  set above [expr {min([nearest_tap $row $x], [nearest_tap [expr {$row + 1}] $x])}]
  if {$below > $tap_reach || $above > $tap_reach} {
    incr far
  }
}
result taps [expr {$far == 0}] "$far cells beyond $tap_reach um of a tap"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_shape {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] {*}[box_um $box]]
}

proc edge_of {shape} {
  global die_lx die_ly die_ux die_uy
  lassign $shape layer lx ly ux uy
  if {abs($lx - $die_lx) < 1e-6} { return west }
  if {abs($ux - $die_ux) < 1e-6} { return east }
  if {abs($uy - $die_uy) < 1e-6} { return north }
  if {abs($ly - $die_ly) < 1e-6} { return south }
  return none
}

proc on_track {layer axis value} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [expr {[dbu $value] in $tracks}]
}

set side_faults {}
foreach {edge bases layers} [list \
    west  $west_ports  $edge_pin_layers \
    east  $east_ports  $edge_pin_layers \
    north $north_ports [list $north_pin_layer] \
    south $south_ports [list $south_pin_layer]] {
  foreach bterm [ports_in_order $bases] {
    set shape [pin_shape $bterm]
    if {[edge_of $shape] ne $edge || [lindex $shape 0] ni $layers} {
      lappend side_faults "[$bterm getName] [edge_of $shape] [lindex $shape 0]"
    }
  }
}
foreach bterm [ports_in_order $south_ports] {
  lassign [pin_shape $bterm] layer lx
  if {$lx > $die_lx + ($die_ux - $die_lx) / 4} {
    lappend side_faults "[$bterm getName] [format %.1f $lx] um from the south-west corner"
  }
}
set port_count [llength [$block getBTerms]]
result pin_sides [expr {[llength $side_faults] == 0}] "$port_count ports [join [lrange $side_faults 0 4] {, }]"

set west_pins [ports_in_order $west_ports]
set east_pins [ports_in_order $east_ports]
set pair_faults {}
if {[llength $west_pins] != [llength $east_pins]} {
  lappend pair_faults "[llength $west_pins] west against [llength $east_pins] east"
}
foreach west $west_pins east $east_pins {
  if {$west eq "" || $east eq ""} {
    continue
  }
  lassign [pin_shape $west] west_layer wlx wly wux wuy
  lassign [pin_shape $east] east_layer elx ely eux euy
  set west_y [expr {($wly + $wuy) / 2}]
  set east_y [expr {($ely + $euy) / 2}]
  if {$west_layer ne $east_layer || abs($west_y - $east_y) > 1e-6 || ![on_track $west_layer y $west_y]} {
    lappend pair_faults "[$west getName] $west_layer [format %.3f $west_y] against [$east getName] $east_layer [format %.3f $east_y]"
  }
}
result pin_pairs [expr {[llength $pair_faults] == 0}] "[llength $west_pins] pairs [join [lrange $pair_faults 0 3] {, }]"

source [file join $root scripts port_registers.tcl]
lassign [port_register_faults] register_ports register_faults hold_delays
result port_registers [expr {[llength $register_faults] == 0}] \
  "[expr {$register_ports - [llength $register_faults]}] of $register_ports ports meet their register directly, $hold_delays hold buffers on west inputs [join [lrange $register_faults 0 4] {, }]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is walked from its scan output back along SI to its scan input.
set scan_inputs  [ports_in_order scan_in]
set scan_outputs [ports_in_order scan_out]
set on_chain [dict create]
set chain_faults {}
set index 0
foreach scan_input $scan_inputs scan_output $scan_outputs {
  set length 0
  set clocks {}
  set net [$scan_output getNet]
  set flop ""
  set walked 0
  while {$net ne "NULL" && $walked < 100000} {
    incr walked
    if {[llength [$net getBTerms]] > 0 && [$net getBTerms] eq [list $scan_input]} {
      break
    }
    set inst [driver_of $net]
    if {$inst eq ""} {
      lappend chain_faults "[$scan_output getName] stops at [$net getName]"
      break
    }
    if {[string match {SDF*} [[$inst getMaster] getName]]} {
      if {$flop eq ""} {
        set last $inst
      }
      set flop $inst
      incr length
      dict set on_chain $inst $index
      lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(CK)?INV} [[$inst getMaster] getName]]} {
      # Setup repair may split a functional net that also feeds a scan input
      # with an inverter pair, and synthesis may take a clock inverter for
      # one.
      set net [[$inst findITerm A] getNet]
    } else {
      lappend chain_faults "[$scan_output getName] passes [$inst getName]"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$index == [llength $scan_inputs] - 1 ? $ring_clock : $core_clock}]
  if {$clocks ne [list $expected]} {
    lappend chain_faults "chain $index clocked by [join $clocks { and }]"
  }
  if {$length > 0 && [inside_units $last $synchronizer_modules]} {
    lappend chain_faults "chain $index ends on synchronizer [$last getName]"
  }
  puts [format "      chain %d %-9s %6d flops" $index $expected $length]
  incr index
}
result chain_count [expr {[llength $scan_inputs] == $scan_chain_target && [llength $scan_outputs] == $scan_chain_target}] \
  "[llength $scan_inputs] chains, target $scan_chain_target"

# A flop on a tied clock can hold no scan data, and is listed apart.
set missing 0
set plain {}
set unclocked {}
set spare_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match {SDF*} $name] && ![dict exists $on_chain $inst]} {
    incr missing
  }
  if {[string match {DFF*} $name] && ![inside_units $inst $synchronizer_modules]} {
    if {[string match {spare_*} [$inst getName]]} {
      lappend spare_flops [$inst getName]
    } elseif {[clock_port [[$inst findITerm CLK] getNet]] eq ""} {
      lappend unclocked [$inst getName]
    } else {
      lappend plain [$inst getName]
    }
  }
}
if {$missing > 0} {
  lappend chain_faults "$missing scan flops on no chain"
}
if {[llength $plain] > 0} {
  lappend chain_faults "plain flops outside synchronizers: [join [lrange $plain 0 3] {, }]"
}
if {[llength $unclocked] > 0} {
  lappend chain_faults "[llength $unclocked] flops on a tied clock, such as [lindex $unclocked 0]"
}
result chains [expr {[llength $chain_faults] == 0}] \
  "[dict size $on_chain] flops on chains, [llength $spare_flops] spare flops apart [join [lrange $chain_faults 0 3] {; }]"

set enable_loads [llength [[$block findNet scan_en] getITerms]]
result scan_enable_tree [expr {$enable_loads <= $enable_port_fanout}] "$enable_loads loads on the port net"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set setting_top [lindex [split $signal_layers -] 1]
result routing_layers [expr {[$block getMaxRoutingLayer] <= $top_level && $setting_top eq $top_signal_layer}] \
  "signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], settings $signal_layers, limit $top_signal_layer"

# The two supply layers, M8 below the top one, carry the supply pins.
set supply_pin_layers [list [[$tech findRoutingLayer [expr {[[$tech findLayer $top_supply_layer] getRoutingLevel] - 1}]] getName] \
                            $top_supply_layer]

set supply_faults {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply_faults "no $name pin"
    continue
  }
  set pin_layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend pin_layers $layer
      if {$layer ni $supply_pin_layers} {
        lappend supply_faults "$name pin on $layer"
      }
    }
  }
  foreach layer $supply_pin_layers {
    if {$layer ni $pin_layers} {
      lappend supply_faults "no $name pin on $layer"
    }
  }

  # M7 is used only in columns under the top straps of the same net.
  set net [$block findNet $name]
  set tops {}
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq $top_supply_layer} {
        lappend tops [box_um $box]
      } elseif {$layer eq "M7"} {
        lappend columns [box_um $box]
      }
    }
  }
  foreach column $columns {
    lassign $column lx ly ux uy
    set covered 0
    foreach top $tops {
      lassign $top tlx tly tux tuy
      if {$lx >= $tlx - 1e-6 && $ux <= $tux + 1e-6} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend supply_faults "$name M7 at [format %.2f $lx] outside the $top_supply_layer straps"
    }
  }
  foreach macro $macros {
    set iterm [$macro findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      lappend supply_faults "[$macro getName] $name unconnected"
    }
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach name {VDD VSS} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne [$block findNet $name]} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend supply_faults "$floating supply pins off their net"
}
result supply_layers [expr {[llength $supply_faults] == 0}] "pins on [join $supply_pin_layers { and }], M7 under $top_supply_layer only, every supply pin joined [join [lrange $supply_faults 0 3] {, }]"

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

# A group is complete when it holds every cell of the settings' list, each
# input on the group's tie cell and each output free. Its place is the centre
# of its cells, and every point of the core on a 1 um grid must lie within
# reach of one.
set groups [dict create]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# A fixed block may use spare cells. A used cell has an input off the tie
# net or a driven output, and its group no longer counts towards the reach.
set used_cells {}
set used_groups {}
if {$fixed_block} {
  dict for {group members} $groups {
    set tie ""
    foreach inst $members {
      if {[[$inst getMaster] getName] eq $spare_tie} {
        set tie [[$inst findITerm L] getNet]
      }
    }
    foreach inst $members {
      set used 0
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$inst getMaster] getName] eq $spare_tie} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] ? $net ne "NULL" : $net ne $tie} {
          set used 1
        }
        if {$net ne "NULL"} {
          lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
        }
      }
      if {$used} {
        lappend used_cells [list [$inst getName] [[$inst getMaster] getName] $nets]
        if {$group ni $used_groups} {
          lappend used_groups $group
        }
      }
    }
  }
  foreach cell $used_cells {
    puts [format "      used %-20s %-22s %s" {*}[lrange $cell 0 1] [join [lindex $cell 2]]]
  }
}

set expected [lsort [concat [list $spare_tie] $spare_masters]]
set spare_faults {}
set spare_area 0.0
set centres {}
dict for {group members} $groups {
  set masters [lsort [lmap inst $members {[$inst getMaster] getName}]]
  if {$masters ne $expected} {
    lappend spare_faults "group $group holds [llength $members] cells, not the list"
    continue
  }
  if {$group in $used_groups} {
    foreach inst $members {
      set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    }
    continue
  }
  set tie ""
  foreach inst $members {
    if {[[$inst getMaster] getName] eq $spare_tie} {
      set tie [[$inst findITerm L] getNet]
    }
  }
  set lx 1e12
  set ly 1e12
  set ux -1e12
  set uy -1e12
  foreach inst $members {
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    lassign [box_um [$inst getBBox]] ilx ily iux iuy
    set lx [expr {min($lx, $ilx)}]
    set ly [expr {min($ly, $ily)}]
    set ux [expr {max($ux, $iux)}]
    set uy [expr {max($uy, $iuy)}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set is_tie [expr {[[$inst getMaster] getName] eq $spare_tie}]
        if {!$is_tie && [$iterm getNet] ne "NULL"} {
          lappend spare_faults "$pin drives [[$iterm getNet] getName]"
        }
      } elseif {[$iterm getSigType] eq "CLOCK"} {
        if {[clock_port [$iterm getNet]] ne $core_clock} {
          lappend spare_faults "$pin is not on $core_clock"
        }
      } elseif {[$iterm getNet] ne $tie} {
        lappend spare_faults "$pin is not tied"
      }
    }
  }
  lappend centres [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}

set share [expr {$cell_area > 0.0 ? 100.0 * $spare_area / $cell_area : 0.0}]
set farthest 0.0
if {[llength $centres] > 0} {
  for {set y [expr {ceil($core_ly)}]} {$y <= $core_uy} {set y [expr {$y + 1.0}]} {
    for {set x [expr {ceil($core_lx)}]} {$x <= $core_ux} {set x [expr {$x + 1.0}]} {
      set nearest 1e9
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
}

# The planned count is the share in groups, rounded to the nearest whole
# grid as square as the core, which grows until its cells' corners are within
# reach of their centres.
# The count and share were judged on the start's placement, and a routed
# block's cell area includes its tree and repair cells.
if {$spare_share > 0.0 && $fixed_block} {
  if {[llength $centres] == 0} {
    lappend spare_faults "no whole group"
  }
} elseif {$spare_share > 0.0} {
  set group_area [master_area [[ord::get_db] findMaster $spare_tie]]
  foreach name $spare_masters {
    set group_area [expr {$group_area + [master_area [[ord::get_db] findMaster $name]]}]
  }
  set width   [expr {$core_ux - $core_lx}]
  set height  [expr {$core_uy - $core_ly}]
  set wanted  [expr {int(ceil($spare_share * ($cell_area + $spare_area) / $group_area))}]
  set columns [expr {max(1, round(sqrt($wanted * $width / $height)))}]
  set lines   [expr {max(1, round(double($wanted) / $columns))}]
  while {hypot($width / $columns / 2.0, $height / $lines / 2.0) > $spare_reach} {
    if {$width / $columns >= $height / $lines} {
      incr columns
    } else {
      incr lines
    }
  }
  if {[llength $centres] + [llength $used_groups] != $columns * $lines} {
    lappend spare_faults "[llength $centres] whole and [llength $used_groups] used groups against $columns x $lines planned"
  }
  set target [expr {100.0 * $spare_share}]
  if {abs($share - $target) > 0.25 * $target} {
    lappend spare_faults [format "share %.2f %% against %.1f %%" $share $target]
  }
  if {[llength $centres] == 0 || ($farthest > $spare_reach && !$fixed_block)} {
    lappend spare_faults [format "a point %.1f um from the nearest group" $farthest]
  }
} elseif {[dict size $groups] > 0} {
  lappend spare_faults "[dict size $groups] groups where none is planned"
}
result spare_gates [expr {[llength $spare_faults] == 0}] [format "%d groups, %.1f um2, %.2f %% of the cells, farthest point %.1f um, reach %.0f um %s" \
  [llength $centres] $spare_area $share $farthest $spare_reach [join [lrange $spare_faults 0 3] {, }]]
if {$fixed_block} {
  puts [format "      %d spare cells used in %d groups (%s), %d groups whole, farthest point %.1f um from a whole group" \
    [llength $used_cells] [llength $used_groups] [join $used_groups] [llength $centres] $farthest]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
