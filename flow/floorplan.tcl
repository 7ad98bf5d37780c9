# ============================================================================
# floorplan.tcl: outline, macros, pins and placement regions
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_module_paths $::env(NETLIST) $design_top
read_timing_setup

set block [design_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Placed area of each cell
# ----------------------------------------------------------------------------

# Each flop is counted at the size of its scan twin, with the inverter that a
# flop with Q gets, so that the outline fits the design after the scan swap.
set inverter_area [master_area [$db findMaster INVx1_ASAP7_75t_L]]
set placed_area [dict create]
set macro_area 0.0
set cell_area  0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  dict set placed_area $inst [master_area $master]
}

foreach flop [scan_candidates] {
  lassign [scan_twin [$flop getMaster]] twin needs_inverter
  set area [expr {[master_area [$db findMaster $twin]] + $needs_inverter * $inverter_area}]
  dict set placed_area $flop $area
}

foreach area [dict values $placed_area] {
  set cell_area [expr {$cell_area + $area}]
}

# Spare gates join after global placement, so their share is counted now.
set spare_area [expr {$spare_share * $cell_area}]
set cell_area  [expr {$cell_area + $spare_area}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die grows in steps of whole sites and pairs of rows, with its width on
# the M1, M3 and M5 pitches, until cells, taps and macros fill the target
# share of the core less what placement repair will add. A configuration
# that takes a released place in the row gives its outline instead.
set tap_area [master_area [$db findMaster $tap_master]]
set die_height [expr {$die_step_y * floor(sqrt(($cell_area + $macro_area) / $target_utilization / $aspect_ratio) / $die_step_y)}]

while {1} {
  if {[llength $fixed_die] == 2} {
    lassign $fixed_die die_width die_height
  } else {
    set die_width [expr {$die_step_x * round($aspect_ratio * $die_height / $die_step_x)}]
  }
  set core_width  [expr {$die_width - 2 * $core_margin_x}]
  set core_height [expr {$die_height - 2 * $core_margin_y}]
  set rows        [expr {round($core_height / 0.27)}]
  set taps        [expr {$rows * (2 + ceil($core_width / $tap_distance))}]
  set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
  if {[llength $fixed_die] == 2 || $utilization <= $target_utilization - $repair_allowance} {
    break
  }
  set die_height [expr {$die_height + $die_step_y}]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core      [$block getCoreArea]
set core_lx   [microns [$core xMin]]
set core_ly   [microns [$core yMin]]
set core_ux   [microns [$core xMax]]
set core_uy   [microns [$core yMax]]
set core_mid  [expr {($core_ly + $core_uy) / 2}]

# ----------------------------------------------------------------------------
# Unit areas
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Port registers are found from the pins, since every port is registered with
# at most a buffer or inverter between the pin and its flop. Those buffers
# and inverters go with the register. An input is followed to its loads and
# an output back to its driver.
proc port_registers {bases} {
  set found {}
  foreach bterm [ports_in_order $bases] {
    set net [$bterm getNet]
    set towards_loads [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $towards_loads} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop [$inst getMaster]]} {
          lappend found $inst
        } elseif {[is_buffer $inst]} {
          lappend found $inst
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
              set next [$other getNet]
            }
          }
        }
      }
      set net $next
    }
  }
  return [lsort -unique $found]
}

set east_registers [port_registers $east_ports]
set west_registers [port_registers $west_ports]
set north_registers [port_registers $north_ports]

set unit_members [dict create west {} east {} channel {} fft {} back_end {}]
set unit_area    [dict create west 0.0 east 0.0 channel 0.0 fft 0.0 back_end 0.0]

proc add_member {unit inst} {
  global unit_members unit_area placed_area
  dict lappend unit_members $unit $inst
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $placed_area $inst]}]
}

foreach inst [dict keys $placed_area] {
  if {$inst in $east_registers} {
    add_member east $inst
  } elseif {$inst in $west_registers || [inside_units $inst $west_modules]} {
    add_member west $inst
  } elseif {[inside_units $inst $channel_modules]} {
    add_member channel $inst
  } elseif {[inside_units $inst $fft_modules]} {
    add_member fft $inst
  } elseif {$inst in $north_registers || [inside_units $inst $back_end_modules]} {
    add_member back_end $inst
  }
}

proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

# The channel between the history columns holds the history addressing,
# the coefficients and the multipliers over the full core height, beside a
# halo and a hold strip along each column.
set channel_width [snap_up [expr {[dict get $unit_area channel] / ($core_height * $channel_density) + 2 * ($macro_halo + $hold_strip)}] 0.054]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macro corners sit on sites and rows, and on a multiple of the M4 pitch so
# that the macro pins lie on M4 tracks. That grid repeats every 2.16 um.
proc snap_macro_y {y {least -1e9}} {
  global core_ly
  set row [expr {round(($y - $core_ly) / 0.27)}]
  for {set step 0} {$step < 16} {incr step} {
    foreach candidate [list [expr {$row + $step}] [expr {$row - $step}]] {
      set value [expr {$core_ly + 0.27 * $candidate}]
      if {$value >= $least - 1e-6 && abs($value / 0.048 - round($value / 0.048)) < 1e-6} {
        return $value
      }
    }
  }
  error "no row near $y um puts the macro pins on M4 tracks"
}

proc snap_macro_x {x} {
  global core_lx
  return [expr {$core_lx + 0.054 * round(($x - $core_lx) / 0.054)}]
}

set banks [macros_of $hist_master]
set ffts  [macros_of $fft_master]
if {[llength $banks] == 0 || [llength $ffts] != 1} {
  error "expected history banks of $hist_master and one $fft_master, found [llength $banks] and [llength $ffts]"
}
set fft [lindex $ffts 0]

set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set fft_width   [microns [[$fft getMaster] getWidth]]
set fft_height  [microns [[$fft getMaster] getHeight]]

# With an odd bank count the east column takes the extra bank.
set west_count   [expr {[llength $banks] / 2}]
set west_banks   [lrange $banks 0 [expr {$west_count - 1}]]
set east_banks   [lrange $banks $west_count end]

# Packed fences count the keep-outs inside the channel, the halo and hold
# strip beside each column, over the height of the columns alone instead of
# the full height of the core.
if {$channel_free_area} {
  set keepout_area 0.0
  foreach count [list [llength $west_banks] [llength $east_banks]] {
    set column_height [expr {$count * $bank_height}]
    set keepout_area [expr {$keepout_area + $macro_halo * ($column_height + 2 * $macro_halo) + $hold_strip * $column_height}]
  }
  set channel_width [snap_up [expr {([dict get $unit_area channel] / $channel_density + $keepout_area) / $core_height}] 0.054]
}

set west_column_x [snap_macro_x [expr {$core_lx + max($strip_width, $row_piece_min) + $macro_halo}]]
set east_column_x [snap_macro_x [expr {$west_column_x + $bank_width + $channel_width}]]

proc place_column {banks x orientation} {
  global bank_height core_mid
  set y [snap_macro_y [expr {$core_mid - [llength $banks] * $bank_height / 2}]]
  foreach bank $banks {
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
    set y [snap_macro_y [expr {$y + $bank_height}] [expr {$y + $bank_height}]]
  }
}

place_column $west_banks $west_column_x MY
place_column $east_banks $east_column_x R0

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------

# The strips hold the port registers beside the pin band, so they are centred
# on it, never shorter than it, and as tall as their area needs.
set band_height [expr {[llength [ports_in_order $west_ports]] * $edge_pin_pitch}]

proc strip_box {lx area} {
  global strip_width strip_density band_height core_ly core_uy core_mid
  set height [expr {min($core_uy - $core_ly, max($band_height, $area / ($strip_width * $strip_density)))}]
  set ly [expr {$core_ly + 0.27 * floor(($core_mid - $height / 2 - $core_ly) / 0.27)}]
  set ly [expr {max($core_ly, $ly)}]
  set uy [expr {min($core_uy, $ly + [snap_up $height 0.27])}]
  return [list $lx $ly [expr {$lx + $strip_width}] $uy]
}

set west_box [strip_box $core_lx [dict get $unit_area west]]
set east_box [strip_box [expr {$core_ux - $strip_width}] [dict get $unit_area east]]

# The back end takes the north-east corner under the north pins, from the
# east history column to the core edge, or to the east strip where the two
# would meet, and as far south as its area needs.
proc back_end_box {ux} {
  global back_end_density core_uy unit_area east_column_x bank_width macro_halo
  set lx     [snap_macro_x [expr {$east_column_x + $bank_width + $macro_halo}]]
  set height [snap_up [expr {[dict get $unit_area back_end] / ($back_end_density * ($ux - $lx))}] 0.27]
  return [list $lx [expr {$core_uy - $height}] $ux $core_uy]
}

set back_end [back_end_box $core_ux]
if {[lindex $back_end 1] < [lindex $east_box 3]} {
  set back_end [back_end_box [expr {$core_ux - $strip_width}]]
}

# The FFT takes what is left south of the back end, over the same width and
# out to the core edge where the east strip lies higher.
set fft_ux [expr {$core_ux - ([lindex $back_end 1] > [lindex $east_box 1] ? $strip_width : 0)}]
set fft_box [list [lindex $back_end 0] $core_ly $fft_ux [lindex $back_end 1]]

set region_boxes [dict create \
  west     $west_box \
  east     $east_box \
  channel  [list [expr {$west_column_x + $bank_width}] $core_ly $east_column_x $core_uy] \
  fft      $fft_box \
  back_end $back_end]

# ----------------------------------------------------------------------------
# FFT macro
# ----------------------------------------------------------------------------

# The delay line sits in the middle of the area left south of the back end,
# with its pins facing west to the first stage, which gets the room between
# it and the history column.
set fft_x [snap_macro_x [expr {$east_column_x + $bank_width + $macro_halo + max($fft_west_gap, $row_piece_min)}]]
set fft_y [snap_macro_y [expr {($core_ly + [lindex $back_end 1]) / 2 - $fft_height / 2}]]

if {$fft_x + $fft_width + $macro_halo + $row_piece_min > $core_ux - $strip_width
    || $fft_y + $fft_height + $macro_halo > [lindex $back_end 1]} {
  error "the FFT macro finds no room south of the back end and west of the east strip"
}

place_macro -macro_name [$fft getName] -location [list $fft_x $fft_y] -orientation R0 -exact

foreach macro [concat $banks [list $fft]] {
  $macro setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard halo around every macro, and a soft strip along each pin edge that
# global placement leaves free for the hold buffers of the macro inputs.
proc macro_box {macro} {
  set box [$macro getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc add_blockage {lx ly ux uy soft} {
  set blockage [odb::dbBlockage_create [design_block] [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
  if {$soft} {
    $blockage setSoft
  }
}

foreach macro [concat $banks [list $fft]] {
  lassign [macro_box $macro] lx ly ux uy
  add_blockage [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}] 0

  if {[$macro getOrient] eq "MY"} {
    add_blockage [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + $hold_strip}] $uy 1
  } else {
    add_blockage [expr {$lx - $macro_halo - $hold_strip}] $ly [expr {$lx - $macro_halo}] $uy 1
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc nearest_track {layer_name axis value} {
  set block [design_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$axis eq "y"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [dbu $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [microns $best]
}

# West and east pins share one list of tracks, so every east pin lies on the
# layer and track of its west partner.
set west_pins [ports_in_order $west_ports]
set east_pins [ports_in_order $east_ports]
if {[llength $west_pins] != [llength $east_pins] || [llength $west_pins] == 0} {
  error "[llength $west_pins] west pins against [llength $east_pins] east pins"
}

set pin_count [llength $west_pins]
for {set index 0} {$index < $pin_count} {incr index} {
  set layer [lindex $edge_pin_layers [expr {$index % [llength $edge_pin_layers]}]]
  set y [nearest_track $layer y [expr {$core_mid + ($index - ($pin_count - 1) / 2.0) * $edge_pin_pitch}]]
  place_pin -pin_name [[lindex $west_pins $index] getName] -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [[lindex $east_pins $index] getName] -layer $layer -location [list $die_width $y] -force_to_die_boundary
}

# North outputs sit over the back end, or where a configuration that takes a
# released place in the row centres them.
set north_pins  [ports_in_order $north_ports]
set north_mid   [expr {([lindex $back_end 0] + [lindex $back_end 2]) / 2}]
if {[llength $north_pin_centre] == 1} {
  set north_mid $north_pin_centre
}
set pin_count   [llength $north_pins]
for {set index 0} {$index < $pin_count} {incr index} {
  set x [nearest_track $north_pin_layer x [expr {$north_mid + ($index - ($pin_count - 1) / 2.0) * $north_pin_pitch}]]
  place_pin -pin_name [[lindex $north_pins $index] getName] -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
}

# Clocks, resets and scan enter at the south-west corner, the clock first.
set south_pins [ports_in_order $south_ports]
set index 0
foreach bterm $south_pins {
  set x [nearest_track $south_pin_layer x [expr {$south_pin_offset + $index * $south_pin_pitch}]]
  place_pin -pin_name [$bterm getName] -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
  incr index
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] belongs to no edge"
  }
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# Regions act as fences in placement: members stay inside, others outside.
dict for {unit box} $region_boxes {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  lassign $box lx ly ux uy
  odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
  foreach inst [dict get $unit_members $unit] {
    $region addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Fence fill
# ----------------------------------------------------------------------------

# Global placement fills a fence net of the keep-outs and memories inside it,
# which the report gives for each fence. The 1.25 GHz grade placed its FFT
# fence at 66.5% against a placement density of 62%, so this is no stop.
proc overlap_area {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  set width  [expr {min($aux, $bux) - max($alx, $blx)}]
  set height [expr {min($auy, $buy) - max($aly, $bly)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set fence_fill [dict create]
dict for {unit box} $region_boxes {
  lassign $box lx ly ux uy
  set net_area [expr {($ux - $lx) * ($uy - $ly)}]
  foreach keepout $keepouts {
    set net_area [expr {$net_area - [overlap_area $box $keepout]}]
  }
  set fill [expr {[dict get $unit_area $unit] / $net_area}]
  dict set fence_fill $unit $fill
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open [file join $report_dir floorplan.rpt] w]
puts $report [format "%-24s %10.3f x %.3f um" "Die" $die_width $die_height]
puts $report [format "%-24s %10.3f x %.3f um" "Core" $core_width $core_height]
puts $report [format "%-24s %10.1f um2" "Cell area with scan" [expr {$cell_area - $spare_area}]]
if {$spare_area > 0.0} {
  puts $report [format "%-24s %10.1f um2" "Spare gate share" $spare_area]
  puts $report [format "%-24s %10.1f um2 in %.0f cells" "Tap cells" [expr {$taps * $tap_area}] $taps]
}
puts $report [format "%-24s %10.1f um2" "Macro area" $macro_area]
puts $report [format "%-24s %10.1f %%" "Expected utilization" [expr {100 * $utilization}]]
dict for {unit box} $region_boxes {
  puts $report [format "%-24s %10.1f um2 in %d cells, box %s, %.1f %% net" "Region $unit" [dict get $unit_area $unit] \
    [llength [dict get $unit_members $unit]] [lmap v $box {format %.2f $v}] [expr {100 * [dict get $fence_fill $unit]}]]
}
foreach macro [concat $banks [list $fft]] {
  puts $report [format "%-24s %s %s" [[$macro getMaster] getName] [$macro getOrient] [lmap v [macro_box $macro] {format %.3f $v}]]
}
close $report

save_stage floorplan
