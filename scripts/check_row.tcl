# ============================================================================
# check_row.tcl: seam timing of four abutted instances
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow views_common.tcl]

set corner    $::env(VIEW_CORNER)
set check     $::env(ROW_CHECK)
set work_dir  $::env(ROW_DIR)
set instances {u0 u1 u2 u3}
file mkdir $work_dir

# West inputs of each instance and the east outputs that feed them
set seam_ports {
  bus_in        bus_out
  ring_in_valid ring_out_valid
  ring_in_data  ring_out_data
}

# ----------------------------------------------------------------------------
# Row netlist
# ----------------------------------------------------------------------------

# The row chains each instance's east outputs to the next one's west inputs.
# Every other input is shared, and the north and scan outputs stay open.
proc block_ports {netlist top} {
  set handle [open $netlist]
  set ports {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^module\\s+$top\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction [expr {$msb eq "" ? 0 : $msb - $lsb + 1}]]
    } elseif {$inside && [regexp {^\s*(wire|endmodule|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $handle
  return $ports
}

proc range_of {width} {
  return [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
}

set netlist [view_file $design_top.v]
set ports   [block_ports $netlist $design_top]
if {[llength $ports] == 0} {
  error "no ports of $design_top found in $netlist"
}

set east_of [dict create]
set west_of [dict create]
foreach {west east} $seam_ports {
  dict set east_of $west $east
  dict set west_of $east $west
}

# Seam k joins instance k-1 to instance k, for k from 1 to 3.
set row_ports    {}
set declarations {}
set connections  [dict create]
foreach port $ports {
  lassign $port name direction width
  set range [range_of $width]
  if {[dict exists $west_of $name]} {
    foreach instance $instances index {1 2 3 4} {
      if {$index < 4} {
        set net seam${index}_$name
        lappend declarations "  wire $range$net;"
      } else {
        set net $name
        lappend row_ports $name
        lappend declarations "  output $range$name;"
      }
      dict set connections $instance $name $net
    }
  } elseif {[dict exists $east_of $name]} {
    foreach instance $instances index {0 1 2 3} {
      if {$index > 0} {
        set net seam${index}_[dict get $east_of $name]
      } else {
        set net $name
        lappend row_ports $name
        lappend declarations "  input $range$name;"
      }
      dict set connections $instance $name $net
    }
  } elseif {$direction eq "input"} {
    lappend row_ports $name
    lappend declarations "  input $range$name;"
    foreach instance $instances {
      dict set connections $instance $name $name
    }
  }
}

set row_file [file join $work_dir ${design_top}_row.v]
set handle [open $row_file w]
puts $handle "module ${design_top}_row ([join $row_ports {, }]);"
puts $handle [join $declarations \n]
foreach instance $instances {
  set pins [lmap {pin net} [dict get $connections $instance] {format ".%s(%s)" $pin $net}]
  puts $handle "  $design_top $instance ([join $pins {, }]);"
}
puts $handle "endmodule"
close $handle

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_corner_libraries $corner
read_verilog $netlist
read_verilog $row_file
link_design ${design_top}_row

foreach instance $instances {
  read_spef -path $instance [view_file ${design_top}_$corner.spef]
}

# The seam wires are read from both sides but not joined across the edge, so
# the receiving instance's half of each seam wire is left out.
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The row takes the block's functional constraints that name no inner pin and
# no port budget: clocks, uncertainty, derates, case analysis and drivers.
# The clock net of the row has no wire, so the clock reaches the south-west
# corner of every instance at the same time.
set sdc [file join $work_dir ${design_top}_row.sdc]
set handle [open [view_file ${design_top}_func.sdc]]
set lines [split [string map {"\\\n" " "} [read $handle]] \n]
close $handle
set handle [open $sdc w]
foreach line $lines {
  if {[regexp {^current_design|^set_(input|output)_delay|^set_load|get_pins} $line]} {
    continue
  }
  puts $handle $line
}
close $handle
read_sdc $sdc

# ----------------------------------------------------------------------------
# Seams
# ----------------------------------------------------------------------------

set side [expr {$check eq "setup" ? "max" : "min"}]
set worst ""
set worst_pin ""
set timed 0
set untimed {}
set seam_pins [get_pins -quiet [lmap instance [lrange $instances 1 end] {format "%s/*" $instance}]]
foreach pin $seam_pins {
  set name [get_full_name $pin]
  if {![regexp {^[^/]+/(\w+)(\[\d+\])?$} $name -> port] || ![dict exists $east_of $port]} {
    continue
  }
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    lappend untimed $name
    continue
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  incr timed
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $name
    set worst_end [lindex $ends 0]
  }
}

if {$timed > 0} {
  sta::report_path_end $worst_end
}

set seam_bits 0
foreach port $ports {
  lassign $port name direction width
  if {[dict exists $east_of $name]} {
    incr seam_bits [expr {max($width, 1)}]
  }
}
set seams [expr {$timed + [llength $untimed]}]
set expected [expr {([llength $instances] - 1) * $seam_bits}]
if {$seams != $expected} {
  puts "FAIL row_seams: $seams seam pins found in the row, $expected expected"
  exit 1
}
if {[llength $untimed] > 0} {
  puts "FAIL row_seams: $check at $corner leaves [llength $untimed] of $seams seam pins untimed, such as [lindex $untimed 0]"
  exit 1
}
set figure [format "%s at %s, worst slack %.1f ps into %s over %d seam pins" $check $corner $worst $worst_pin $seams]
if {$worst >= 0} {
  puts "PASS row_seams: $figure"
} else {
  puts "FAIL row_seams: $figure"
  exit 1
}
