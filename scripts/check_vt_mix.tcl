# ============================================================================
# check_vt_mix.tcl: share of SLVT cells in the layout
# ============================================================================

set database $::env(CHECK_DB)
set limit    32.0

read_db $database

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# A cell is a placed standard cell with a function, ties included. Taps, fill
# and decap are physical only, and the register files have no flavour.
set flavours [dict create L 0 SL 0 R 0]
set unknown {}
set cells 0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr flavours $flavour
  incr cells
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

dict for {flavour count} $flavours {
  puts [format "%-4s %7d cells %6.1f %%" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}

if {[llength $unknown] > 0} {
  puts "FAIL vt_mix: no flavour in the names of [llength $unknown] cells, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL vt_mix: $database holds no standard cells"
  exit 1
}

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
set figure [format "SLVT %.1f %% of %d cells (%d), limit %.0f %%" $share $cells [dict get $flavours SL] $limit]
if {$share <= $limit} {
  puts "PASS vt_mix: $figure"
} else {
  puts "FAIL vt_mix: $figure"
  exit 1
}
