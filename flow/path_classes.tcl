# ============================================================================
# path_classes.tcl: worst setup paths of a stage at SS
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set stage      $::env(PATH_STAGE)
set parasitics $::env(PATH_PARASITICS)
set count      $::env(PATH_COUNT)

open_corner_stage $stage $parasitics

set fields {-path_delay max -corner SS -format full -fields {input_pins fanout} -digits 1}

report_checks {*}$fields -group_path_count $count -endpoint_path_count 1 \
  > [file join $report_dir paths_$stage.rpt]

# Worst path of each class that need not be among the worst endpoints
set memories [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
set enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend enables [get_pins [get_full_name $gate]/ENA]
}

set others [file join $report_dir paths_${stage}_classes.rpt]
report_checks {*}$fields -from [all_inputs]   >  $others
report_checks {*}$fields -to   [all_outputs]  >> $others
report_checks {*}$fields -from $memories      >> $others
report_checks {*}$fields -to   $memories      >> $others
report_checks {*}$fields -to   $enables       >> $others
