# ============================================================================
# check_utilization.tcl: cells, taps and macros over the core area
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set database  $::env(CHECK_DB)
set target    [expr {100.0 * $target_utilization}]
set tolerance [expr {100.0 * $utilization_margin}]

read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {width height} {
  global dbu
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Fill and decap take no share, as in the sign-off figure.
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getType] {
    CORE_SPACER  { continue }
    CORE_WELLTAP { set kind taps }
    default      { set kind [expr {[$master isBlock] ? "macros" : "cells"}] }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [area_um2 [$master getWidth] [$master getHeight]]}]
}

set core [$block getCoreArea]
set core_area [area_um2 [$core dx] [$core dy]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

dict for {kind area} $areas {
  puts [format "%-7s %10.1f um2" $kind $area]
}
puts [format "%-7s %10.1f um2" core $core_area]

if {$core_area <= 0.0} {
  puts "FAIL utilization: $database has no core area"
  exit 1
}

set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
set figure [format "%.1f %% of the core, target %.0f %% within %.0f points" $utilization $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
  puts "PASS utilization: $figure"
} else {
  puts "FAIL utilization: $figure"
  exit 1
}
