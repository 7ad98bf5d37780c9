# ============================================================================
# fix_paths.tcl: timing of the fix's nets before and after
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

# PATH_STAGE names a database in the layout folder, and SDC_FUNC the mode's
# constraints. Each net of the fix that the database holds is timed through.
set stage $::env(PATH_STAGE)
set mode  $::env(PATH_MODE)
open_corner_stage $stage extracted

set block [design_block]
set names {}
set file [open [file join $layout_dir fix_nets.txt]]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $file

set report [open [file join $report_dir fix_paths_${stage}_$mode.rpt] w]
puts $report [format "%-26s %-6s %12s %12s" net corner "setup ps" "hold ps"]
foreach name $names {
  if {[$block findNet $name] eq "NULL" || [string match {spare_*_low} $name]} {
    continue
  }
  set net [get_nets $name]
  foreach corner $timing_corners {
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -corner $corner -through $net -path_delay $delay] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $report [format "%-26s %-6s %12s %12s" $name $corner {*}$slacks]
  }
}
close $report

foreach corner $timing_corners {
  report_checks -corner $corner -through [get_nets [lsearch -all -inline -not -glob $names {spare_*}]] \
    -path_delay max -format full_clock_expanded > [file join $report_dir fix_paths_${stage}_${mode}_setup_$corner.rpt]
  report_checks -corner $corner -through [get_nets [lsearch -all -inline -not -glob $names {spare_*}]] \
    -path_delay min -format full_clock_expanded > [file join $report_dir fix_paths_${stage}_${mode}_hold_$corner.rpt]
}
