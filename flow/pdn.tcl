# ============================================================================
# pdn.tcl: taps and the power grid from M1 to M9
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

set block [design_block]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 runs only under the M9 straps, as narrow columns centred on them, so the
# chip keeps M7 for its own wires over the row. Offsets place strap centres.
# The M8 and M9 straps are both supply pins, for the chip to join on either.
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_offset  [expr {$m9_pitch / 4}]
set m7_spacing [expr {$m9_spacing + $m9_width - $m7_width}]

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m9_pitch -offset $m9_offset -spacing $m7_spacing
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -spacing $m9_spacing

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------

# Each memory draws 6.2 mW at full rate. Denser M5 straps over it take that
# current from the M4 supply pins up to the core M6 straps.
define_pdn_grid -name memory -macro -cells [list $hist_master $fft_master] -halo $macro_halo -grid_over_pg_pins

add_pdn_stripe -grid memory -layer M5 -width $m5_width -pitch $memory_m5_pitch -offset [expr {$memory_m5_pitch / 4}]

add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

set report [open [file join $report_dir pdn.rpt] w]
foreach name {VDD VSS} {
  set shapes [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr shapes [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer [lsort [dict keys $shapes]] {
    puts $report [format "%-4s %-3s %6d shapes" $name $layer [dict get $shapes $layer]]
  }
}
close $report

save_stage pdn
