# ============================================================================
# check_liberty.tcl: Liberty views against the block's own timing
# ============================================================================

set limit 10.0

if {[llength $argv] == 0 || [llength $argv] % 3 != 0} {
  puts "FAIL liberty_arcs: usage is check_liberty.tcl CORNER BLOCK.tsv VIEW.tsv ..."
  exit 1
}

proc read_figures {file} {
  if {[catch {open $file} handle]} {
    puts "FAIL liberty_arcs: $handle"
    exit 1
  }
  set figures [dict create]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
      puts "FAIL liberty_arcs: line $line_number of $file cannot be read"
      exit 1
    }
    dict set figures [lrange $fields 0 3] [lindex $fields 4]
  }
  close $handle
  if {[dict size $figures] == 0} {
    puts "FAIL liberty_arcs: $file holds no figures"
    exit 1
  }
  return $figures
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set compared 0
set over {}
set missing {}
set worst 0.0
set worst_key ""

foreach {corner block_file view_file} $argv {
  set block [read_figures $block_file]
  set view  [read_figures $view_file]
  set by_kind [dict create]

  foreach key [lsort -unique [concat [dict keys $block] [dict keys $view]]] {
    lassign $key point port kind edge
    if {![dict exists $view $key]} {
      lappend missing "$corner $port $kind $edge at $point: the view has no arc"
      continue
    }
    if {![dict exists $block $key]} {
      lappend missing "$corner $port $kind $edge at $point: the block does not time it"
      continue
    }
    set difference [expr {[dict get $view $key] - [dict get $block $key]}]
    incr compared
    if {abs($difference) > $limit} {
      lappend over [list $difference "$corner $port $kind $edge at $point"]
    }
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_key "$corner $port $kind $edge at $point"
    }
    if {![dict exists $by_kind $kind] || abs($difference) > abs([dict get $by_kind $kind])} {
      dict set by_kind $kind $difference
    }
  }

  dict for {kind difference} $by_kind {
    puts [format "%-3s %-9s worst %+8.2f ps" $corner $kind $difference]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach entry [lrange [lsort -real -decreasing -index 0 [lmap item $over {list [expr {abs([lindex $item 0])}] {*}$item}]] 0 19] {
  puts [format "over %+8.2f ps %s" [lindex $entry 1] [lindex $entry 2]]
}
foreach entry [lrange $missing 0 19] {
  puts "miss $entry"
}

set figure [format "worst %+.2f ps (%s), %d of %d figures over %.0f ps, %d unpaired" \
  $worst $worst_key [llength $over] $compared $limit [llength $missing]]
if {[llength $over] == 0 && [llength $missing] == 0 && $compared > 0} {
  puts "PASS liberty_arcs: $figure"
} else {
  puts "FAIL liberty_arcs: $figure"
  exit 1
}
