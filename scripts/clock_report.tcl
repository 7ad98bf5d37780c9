# ============================================================================
# clock_report.tcl: clock latency, skew and port register windows
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow corners.tcl]

set database $::env(CLOCK_DATABASE)
set corner   $::env(CLOCK_CORNER)

# Limits, in ps
set insertion_limit   350.0
set skew_limit         80.0
set west_east_limit    40.0
set port_window_limit  20.0

read_corner_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed database is extracted. One that is only placed gets estimates,
# which is enough to judge a tree before routing.
set routed 0
foreach net [[design_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set parasitics [expr {$routed ? "extracted" : "placement"}]
load_parasitics $parasitics

# ----------------------------------------------------------------------------
# Register latencies
# ----------------------------------------------------------------------------

# Each register's latency is taken midway between its early and late arrival,
# as the port budgets take it. Macros and clock gates are no sinks.
set latency [dict create]
set late    [dict create]
foreach clock {clk ring_clk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    set early_arrival [get_property $pin arrival_min_rise]
    set late_arrival  [get_property $pin arrival_max_rise]
    dict set latency $clock [get_full_name $cell] [expr {($early_arrival + $late_arrival) / 2.0}]
    dict set late $clock [get_full_name $cell] $late_arrival
  }
}

proc cell_names {cells} {
  return [lmap cell $cells {get_full_name $cell}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Port registers
set west_core  [cell_names [get_fanout -from [get_ports bus_in*]   -endpoints_only -only_cells]]
set west_ring  [cell_names [get_fanout -from [get_ports ring_in*]  -endpoints_only -only_cells]]
set east_core  [cell_names [get_fanin  -to   [get_ports bus_out*]  -startpoints_only -only_cells]]
set east_ring  [cell_names [get_fanin  -to   [get_ports ring_out*] -startpoints_only -only_cells]]
set north_core [cell_names [get_fanin  -to   [get_ports out_*]     -startpoints_only -only_cells]]

set port_groups [list \
  west_bus  clk      $west_core \
  east_bus  clk      $east_core \
  north_out clk      $north_core \
  west_ring ring_clk $west_ring \
  east_ring ring_clk $east_ring]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set passed 0
set failed 0
set lines {}

proc result {name ok detail} {
  global passed failed lines
  if {$ok} {
    incr passed
    lappend lines [format "PASS  %-28s %s" $name $detail]
  } else {
    incr failed
    lappend lines [format "FAIL  %-28s %s" $name $detail]
  }
}

set table {}
lappend table [format "%-10s %8s %9s %9s %9s %9s" group registers mean min max late_max]

set clock_mean [dict create]
foreach clock {clk ring_clk} {
  if {![dict exists $latency $clock]} {
    result "$clock tree" 0 "no register is clocked"
    continue
  }
  set values [dict values [dict get $latency $clock]]
  set average [mean $values]
  dict set clock_mean $clock $average
  set lowest  [tcl::mathfunc::min {*}$values]
  set highest [tcl::mathfunc::max {*}$values]
  set insertion [tcl::mathfunc::max {*}[dict values [dict get $late $clock]]]
  lappend table [format "%-10s %8d %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] $average $lowest $highest $insertion]

  if {$corner eq "SS"} {
    result "$clock insertion delay" [expr {$insertion <= $insertion_limit}] \
      [format "%.1f ps, limit %.0f" $insertion $insertion_limit]
  }
  set skew [expr {$highest - $lowest}]
  result "$clock skew" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.0f" $skew $skew_limit]
}

# Each port register against the mean of its clock
set group_values [dict create]
foreach {group clock names} $port_groups {
  if {![dict exists $clock_mean $clock]} {
    continue
  }
  set values {}
  set worst_name ""
  set worst_offset 0.0
  foreach name $names {
    if {![dict exists $latency $clock $name]} {
      result "$group register" 0 "$name is not clocked by $clock"
      continue
    }
    set value [dict get $latency $clock $name]
    lappend values $value
    set offset [expr {abs($value - [dict get $clock_mean $clock])}]
    if {$offset >= $worst_offset} {
      set worst_offset $offset
      set worst_name $name
    }
  }
  if {[llength $values] == 0} {
    result "$group registers" 0 "none found"
    continue
  }
  dict set group_values $group $values
  lappend table [format "%-10s %8d %9.1f %9.1f %9.1f" $group [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  result "$group against $clock mean" [expr {$worst_offset <= $port_window_limit}] \
    [format "%.1f ps at %s, limit %.0f" $worst_offset $worst_name $port_window_limit]
}

# West against east, the widest gap between any two across the seam
foreach {west east} {west_bus east_bus west_ring east_ring} {
  if {![dict exists $group_values $west] || ![dict exists $group_values $east]} {
    result "$west against $east" 0 "a group is missing"
    continue
  }
  set west_values [dict get $group_values $west]
  set east_values [dict get $group_values $east]
  set gap [expr {max([tcl::mathfunc::max {*}$west_values] - [tcl::mathfunc::min {*}$east_values],
                     [tcl::mathfunc::max {*}$east_values] - [tcl::mathfunc::min {*}$west_values])}]
  result "$west against $east" [expr {$gap <= $west_east_limit}] [format "%.1f ps, limit %.0f" $gap $west_east_limit]
}

# Register file clock pins, against the mean of the registers
set memory_table {}
lappend memory_table [format "%-40s %9s %9s" "register file pin" latency offset]
foreach macro [concat [macros_of $hist_master] [macros_of $fft_master]] {
  foreach name $memory_clock_pins {
    set pin [get_pins [$macro getName]/$name]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    set value [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    lappend memory_table [format "%-40s %9.1f %9.1f" [get_full_name $pin] $value \
      [expr {$value - [dict get $clock_mean $clock]}]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report_file [file join $report_dir clock_$corner.rpt]
set report [open $report_file w]
puts $report "[file tail $database] at $corner with $parasitics parasitics, latencies in ps"
puts $report ""
puts $report [join $table \n]
puts $report ""
puts $report [join $memory_table \n]
puts $report ""
puts $report [join $lines \n]
puts $report ""
puts $report "$passed passed, $failed failed"
close $report

puts [exec cat $report_file]
if {$failed > 0} {
  exit 1
}
