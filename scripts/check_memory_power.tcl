# ============================================================================
# check_memory_power.tcl: register-file power from the sign-off report
# ============================================================================

if {[llength $argv] < 2} {
  puts "FAIL memory_power: usage is check_memory_power.tcl INSTANCES.tsv MASTER..."
  exit 1
}
set table_file [lindex $argv 0]
set masters    [lrange $argv 1 end]
set least_mw   2.0

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# One row an instance: name, cell, internal, switching, leakage and total
# power, in watts.
if {[catch {open $table_file} handle]} {
  puts "FAIL memory_power: $handle"
  exit 1
}
set header [split [gets $handle] \t]
if {[lindex $header 1] ne "cell" || [lindex $header 5] ne "total_w"} {
  puts "FAIL memory_power: $table_file does not start with the instance table header"
  exit 1
}

set found [dict create]
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    puts "FAIL memory_power: line $line_number of $table_file cannot be read"
    exit 1
  }
  lassign $fields instance cell
  if {$cell in $masters} {
    dict set found $instance [list $cell [expr {1e3 * [lindex $fields 5]}]]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set low {}
set lowest ""
dict for {instance entry} $found {
  lassign $entry cell power
  puts [format "%-40s %-20s %8.3f mW" $instance $cell $power]
  if {$power < $least_mw} {
    lappend low $instance
  }
  if {$lowest eq "" || $power < $lowest} {
    set lowest $power
  }
}

foreach master $masters {
  set count 0
  dict for {instance entry} $found {
    incr count [expr {[lindex $entry 0] eq $master}]
  }
  if {$count == 0} {
    puts "FAIL memory_power: no instance of $master in $table_file"
    exit 1
  }
}

set figure [format "lowest %.3f mW over %d register files, least %.0f mW" $lowest [dict size $found] $least_mw]
if {[llength $low] == 0} {
  puts "PASS memory_power: $figure"
} else {
  puts "FAIL memory_power: $figure, below it: [join $low {, }]"
  exit 1
}
