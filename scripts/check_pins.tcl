# ============================================================================
# check_pins.tcl: east pins against their west partners in the abstract
# ============================================================================

if {[llength $argv] != 1} {
  puts "FAIL pin_pairing: usage is check_pins.tcl ABSTRACT.lef"
  exit 1
}
set lef_file [lindex $argv 0]

# Each east port and its west partner, by name
set partners {
  {^bus_out\[(\d+)\]$}       bus_out       bus_in
  {^bus_in\[(\d+)\]$}        bus_out       bus_in
  {^ring_out_valid$}         ring_out_valid ring_in_valid
  {^ring_in_valid$}          ring_out_valid ring_in_valid
  {^ring_out_data\[(\d+)\]$} ring_out_data  ring_in_data
  {^ring_in_data\[(\d+)\]$}  ring_out_data  ring_in_data
}

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

if {[catch {open $lef_file} handle]} {
  puts "FAIL pin_pairing: $handle"
  exit 1
}

set die_width ""
set pins [dict create]
set pin ""
set layer ""
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE  { set die_width [lindex $words 1] }
    PIN   { set pin [lindex $words 1] }
    OBS   { set pin "" }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin ne ""} {
        dict lappend pins $pin [list $layer {*}[lrange $words 1 4]]
      }
    }
  }
}
close $handle

if {$die_width eq "" || [dict size $pins] == 0} {
  puts "FAIL pin_pairing: no macro size or pins found in $lef_file"
  exit 1
}

# A pin is one shape on the die edge. Its track is the centre line across
# the edge, and its edge is the side that the shape touches.
proc pin_place {name} {
  global pins die_width
  if {![dict exists $pins $name]} {
    return ""
  }
  set shapes [dict get $pins $name]
  if {[llength $shapes] != 1} {
    return ""
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  if {$x1 == 0} {
    set edge west
  } elseif {$x2 == $die_width} {
    set edge east
  } else {
    set edge inside
  }
  return [list $edge $layer [format %.4f [expr {($y1 + $y2) / 2.0}]] [format %.4f [expr {$y2 - $y1}]]]
}

# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

# Pairs are named from both sides, so a pin whose partner is missing counts
# as a miss.
set pairs {}
foreach name [dict keys $pins] {
  foreach {pattern east_base west_base} $partners {
    if {[regexp $pattern $name -> index]} {
      set suffix [expr {$index eq "" ? "" : "\[$index\]"}]
      lappend pairs [list $east_base$suffix $west_base$suffix]
    }
  }
}

set paired 0
set misses {}
foreach pair [lsort -unique -dictionary $pairs] {
  lassign $pair east_name west_name
  set east [pin_place $east_name]
  set west [pin_place $west_name]
  if {$east eq "" || $west eq ""} {
    lappend misses "$east_name or $west_name is missing or has more than one shape"
  } elseif {[lindex $east 0] ne "east" || [lindex $west 0] ne "west"} {
    lappend misses "$east_name is on the [lindex $east 0] edge and $west_name on the [lindex $west 0] edge"
  } elseif {[lrange $east 1 end] ne [lrange $west 1 end]} {
    lappend misses "$east_name ([lrange $east 1 end]) against $west_name ([lrange $west 1 end])"
  } else {
    incr paired
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach miss $misses {
  puts "miss $miss"
}
set total [expr {$paired + [llength $misses]}]
if {$total == 0} {
  puts "FAIL pin_pairing: no east pin of the row bus or ring found in $lef_file"
  exit 1
}
set figure "$paired of $total east pins on the layer and track of their west partner"
if {[llength $misses] == 0} {
  puts "PASS pin_pairing: $figure"
} else {
  puts "FAIL pin_pairing: $figure"
  exit 1
}
