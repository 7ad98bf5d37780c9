# ============================================================================
# liberty_arcs.tcl: port timing of the block or of its Liberty view
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow views_common.tcl]

set role     $::env(ARC_ROLE)
set corner   $::env(VIEW_CORNER)
set out_file $::env(ARC_FILE)
set work_dir [file dirname $out_file]
file mkdir $work_dir

# Input slew in ps and output load in fF of each point, off the table steps
set points {
  {20 2.0}
  {60 10.0}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Both sides are timed under the same model constraints. The view stands in a
# wrapper whose ports carry the same names, and takes every line of the
# constraints that names no inner pin or library cell of the block. Its ports
# are timed from the clock of their arcs with no external delay.
proc read_constraint_lines {file} {
  set handle [open $file]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  return [split $text \n]
}

proc view_ports {cell_name} {
  set buses [dict create]
  set scalars {}
  foreach pin [get_lib_pins */$cell_name/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
      dict set buses $base [list $direction $width]
    } else {
      lappend scalars [list $name $direction]
    }
  }
  set ports {}
  dict for {base entry} $buses {
    lappend ports [list $base [lindex $entry 0] [lindex $entry 1]]
  }
  foreach entry $scalars {
    lappend ports [list {*}$entry 0]
  }
  return $ports
}

proc write_wrapper {file cell_name ports} {
  set handle [open $file w]
  puts $handle "module ${cell_name}_view ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction width
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $handle "  $direction $range$name;"
  }
  puts $handle "  $cell_name u_view ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $handle "endmodule"
  close $handle
}

if {$role eq "block"} {
  read_corner_libraries $corner
  read_db $view_source
  read_sdc [view_file ${design_top}_model.sdc]
} else {
  read_liberty [view_file ${design_top}_$corner.lib]
  set wrapper [file join $work_dir ${design_top}_view_$corner.v]
  write_wrapper $wrapper $design_top [view_ports $design_top]
  read_verilog $wrapper
  link_design ${design_top}_view

  set sdc [file join $work_dir ${design_top}_view_$corner.sdc]
  set handle [open $sdc w]
  foreach line [read_constraint_lines [view_file ${design_top}_model.sdc]] {
    if {[regexp {^set_(input|output)_delay|get_pins|get_lib_cells} $line]} {
      continue
    }
    puts $handle $line
  }
  close $handle
  read_sdc $sdc

  # Each port takes the clock of its arcs, found from the view itself
  set input_clock  [dict create]
  set output_clock [dict create]
  foreach arc_set [[lindex [get_lib_cells */$design_top] 0] timing_arc_sets] {
    set from [[$arc_set from] name]
    set to   [[$arc_set to] name]
    foreach clock [all_clocks] {
      if {[get_full_name [lindex [get_property $clock sources] 0]] ne $from} {
        continue
      }
      switch -- [$arc_set role] {
        setup - hold - recovery - removal { dict set input_clock $to [get_name $clock] }
        "Reg Clk to Q"                    { dict set output_clock $to [get_name $clock] }
      }
    }
  }
  dict for {port clock_name} $input_clock {
    set_input_delay 0 -clock $clock_name [get_ports $port]
  }
  dict for {port clock_name} $output_clock {
    set_output_delay 0 -clock $clock_name [get_ports $port]
  }
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# An input is measured as the latest and earliest arrival that meet setup and
# hold, an output as its early and late arrival. Both are free of the port
# delays, so the two sides compare directly.
proc port_figures {point} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set slack [get_property $port slack_max_$edge]
        if {$slack ne "INF"} {
          lappend lines [list $point $name setup $edge [expr {[get_property $port arrival_max_$edge] + $slack}]]
        }
        set slack [get_property $port slack_min_$edge]
        if {$slack ne "INF"} {
          lappend lines [list $point $name hold $edge [expr {[get_property $port arrival_min_$edge] - $slack}]]
        }
      } else {
        foreach side {max min} label {late early} {
          set arrival [get_property $port arrival_${side}_$edge]
          if {$arrival ne "INF" && $arrival ne "-INF"} {
            lappend lines [list $point $name $label $edge $arrival]
          }
        }
      }
    }
  }
  return $lines
}

# The clock pins carry pulse width, period and clock tree arcs. The block
# gives them from its registers, the view from its tables at the input slew.
proc clock_sources {} {
  set sources [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_name $clock] [get_full_name $source]
    }
  }
  return $sources
}

proc block_clock_figures {point} {
  set lines {}
  dict for {clock_name port} [clock_sources] {
    set clock [lindex [get_clocks $clock_name] 0]
    set period [expr {1e12 * [sta::find_clk_min_period $clock 0]}]
    lappend lines [list $point $port period rise $period]
    lappend lines [list $point $port period fall $period]
  }

  # Each register's pulse width check, moved to the clock pin by the
  # distortion of the tree, which its slack holds.
  set sources [clock_sources]
  dict for {key slack} [least_pulse_slack] {
    lassign $key clock_name edge
    set half [expr {[get_property [lindex [get_clocks $clock_name] 0] period] / 2.0}]
    lappend lines [list $point [dict get $sources $clock_name] width $edge [expr {$half - $slack}]]
  }
  return $lines
}

# The view's clock tree arcs carry no derate, which the chip applies to them,
# so the block's tree is measured with its derates taken off.
proc block_tree_figures {point} {
  set lines {}
  dict for {clock_name port} [clock_sources] {
    set clock [lindex [get_clocks $clock_name] 0]
    set pins  [all_registers -clock_pins -clock $clock_name]
    foreach edge {rise fall} edge_time [lmap time [$clock waveform] {sta::time_sta_ui $time}] {
      set latest   [expr {[tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_$edge}]] - $edge_time}]
      set earliest [expr {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_$edge}]] - $edge_time}]
      lappend lines [list $point $port tree_max $edge $latest]
      lappend lines [list $point $port tree_min $edge $earliest]
    }
  }
  return $lines
}

# Tables of the clock pins, read from the view: {pin type table} to the
# indices and values of a one-dimensional or scalar table.
proc view_clock_tables {file} {
  set handle [open $file]
  set indices [dict create]
  set tables  [dict create]
  set template ""
  set pin ""
  set type ""
  set table ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      continue
    }
    if {$template ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> index]} {
      dict set indices $template [split $index ,]
      set template ""
      continue
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set clock_pin 0
      continue
    }
    if {[regexp {^\s*clock : true;} $line]} {
      set clock_pin 1
      continue
    }
    if {$pin eq "" || !$clock_pin} {
      continue
    }
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      continue
    }
    if {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table table_template]} {
      continue
    }
    if {$table ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
      set index [expr {$table_template eq "scalar" ? {0} : [dict get $indices $table_template]}]
      dict set tables [list $pin $type $table] [list $index [split $values ,]]
      set table ""
    }
  }
  close $handle
  return $tables
}

proc table_value {table slew} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc view_clock_figures {point slew tables} {
  set names {
    min_pulse_width     rise_constraint width    rise
    min_pulse_width     fall_constraint width    fall
    minimum_period      rise_constraint period   rise
    minimum_period      fall_constraint period   fall
    max_clock_tree_path cell_rise       tree_max rise
    max_clock_tree_path cell_fall       tree_max fall
    min_clock_tree_path cell_rise       tree_min rise
    min_clock_tree_path cell_fall       tree_min fall
  }
  set lines {}
  dict for {key table} $tables {
    lassign $key pin type table_name
    foreach {known_type known_table label edge} $names {
      if {$type eq $known_type && $table_name eq $known_table} {
        lappend lines [list $point $pin $label $edge [table_value $table $slew]]
      }
    }
  }
  return $lines
}

set results {}
if {$role eq "view"} {
  set tables [view_clock_tables [view_file ${design_top}_$corner.lib]]
}
foreach point $points {
  lassign $point slew load
  set name "${slew}ps_${load}fF"
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]
  if {$role eq "block"} {
    read_spef [view_file ${design_top}_$corner.spef]
    lappend results {*}[block_clock_figures $name]
  } else {
    lappend results {*}[view_clock_figures $name $slew $tables]
  }
  lappend results {*}[port_figures $name]
}

if {$role eq "block"} {
  unset_timing_derate
  foreach point $points {
    lassign $point slew load
    set_input_transition $slew [all_inputs]
    lappend results {*}[block_tree_figures "${slew}ps_${load}fF"]
  }
}

set handle [open $out_file w]
foreach line $results {
  puts $handle [join $line \t]
}
close $handle
puts "[llength $results] figures written to $out_file"
