# ============================================================================
# views_liberty.tcl: Liberty timing model of one corner
# ============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $view_source

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The model constraints are the functional ones without set_driving_cell.
# The model writer counts an input's driving cell into every arc, which the
# chip would then count a second time.
read_sdc [view_file ${design_top}_model.sdc]

# Loads in the constraints are timed right only after the parasitics are
# read, so the file comes after them.
read_spef [view_file ${design_top}_$corner.spef]

write_timing_model \
  -library_name ${design_top}_$corner \
  -cell_name    $design_top \
  [view_file ${design_top}_$corner.lib]

# ----------------------------------------------------------------------------
# Pulse width
# ----------------------------------------------------------------------------

# The model writer takes the pulse width at a clock pin without the credit
# for the part of the tree that both edges of a pulse share, which overstates
# it by about 20 ps at SS. Each clock's pulse width tables are written again
# from the block's own pulse width checks, at every input slew of their
# template, as the port pulse width that leaves the tightest register with no
# slack.
set lib_file [view_file ${design_top}_$corner.lib]
set handle [open $lib_file]
set text [read $handle]
close $handle

set width_tables {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  if {![regexp -indices "pin\\(\"$port\"\\) \\\{" $text pin_start]} {
    error "the view has no pin $port"
  }
  set from [lindex $pin_start 1]
  if {![regexp -start $from -indices {timing_type : min_pulse_width;} $text type_at]} {
    error "the view gives $port no pulse width"
  }
  foreach side {rise fall} {
    set pattern "${side}_constraint\\((\\w+)\\) \\\{\\s*values\\(\"(\[^\"\]*)\"\\)"
    if {![regexp -start [lindex $type_at 1] -indices $pattern $text whole template_at values_at]} {
      error "the view gives $port no $side pulse width table"
    }
    set template [string range $text {*}$template_at]
    if {![regexp "lu_table_template\\($template\\) \\\{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews]} {
      error "the view has no template $template"
    }
    lappend width_tables [list [get_name $clock] $port $side [split $slews ,] $values_at]
  }
}

set slews [lsort -unique -real [concat {*}[lmap table $width_tables {lindex $table 3}]]]
set widths [dict create]
foreach slew $slews {
  foreach clock [all_clocks] {
    set_input_transition $slew [get_property $clock sources]
  }
  dict set widths $slew [least_pulse_slack]
}

# Tables are replaced from the end of the file backwards, so that the
# positions found above stay valid.
foreach table [lsort -decreasing -integer -index {4 0} $width_tables] {
  lassign $table clock_name port side table_slews values_at
  set half [expr {[get_property [lindex [get_clocks $clock_name] 0] period] / 2.0}]
  set values {}
  foreach slew $table_slews {
    set least [dict get $widths $slew]
    if {![dict exists $least [list $clock_name $side]]} {
      error "no register of $clock_name has a pulse width check"
    }
    lappend values [format %.2f [expr {$half - [dict get $least [list $clock_name $side]]}]]
  }
  set text [string replace $text {*}$values_at [join $values ,]]
  puts [format "pulse width %-8s %-4s %s" $clock_name $side [join $values ,]]
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# The model writer gives the area of the cells inside, and the chip places
# the block by its outline, so the cell takes the die area. The cell header
# comes before every pulse width table, so it is replaced last.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set area_pattern [format {cell \("%s"\) \{\s*area : ([\d.]+);} $design_top]
if {![regexp -indices $area_pattern $text -> area_at]} {
  error "the view gives $design_top no area"
}
set text [string replace $text {*}$area_at $die_area]
puts "area $die_area um2"

set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
