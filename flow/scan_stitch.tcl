# ============================================================================
# scan_stitch.tcl: scan chains by clock domain and location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage place_global

set block [design_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match {SDFH*} [[$inst getMaster] getName]]} {
    error "[$inst getName] is clocked on the falling edge, which no chain here allows for"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The ring domain has the last chain to itself, and the core domain shares
# the others, cut into groups of equal size from west to east.
set scan_inputs  [ports_in_order scan_in]
set scan_outputs [ports_in_order scan_out]
set chain_count  [llength $scan_inputs]
if {$chain_count < 2 || [llength $scan_outputs] != $chain_count} {
  error "scan ports do not pair up: [llength $scan_inputs] in, [llength $scan_outputs] out"
}
if {[lsort [dict keys $domains]] ne [lsort [list $core_clock $ring_clock]]} {
  error "scan flops are clocked from [dict keys $domains], not from $core_clock and $ring_clock"
}

proc location {inst} {
  return [lmap value [$inst getLocation] {microns $value}]
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc by_x {insts} {
  return [lmap pair [lsort -real -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]] {lindex $pair 1}]
}

# A chain runs north through the west half of its group and back south through
# the east half, in bands that it crosses alternately east and west, so that
# it starts and ends near its south-west pins.
proc chain_order {insts} {
  global chain_band
  set sorted [by_x $insts]
  set half   [expr {[llength $sorted] / 2}]
  set order  {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {1 -1} {
    set bands [dict create]
    foreach inst $part {
      dict lappend bands [expr {int([lindex [location $inst] 1] / $chain_band)}] $inst
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set band [by_x [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      lappend order {*}$band
      set flip [expr {!$flip}]
    }
  }
  return $order
}

set core_flops [by_x [dict get $domains $core_clock]]
set core_count [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_count} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_count}]
  set last  [expr {($chain + 1) * [llength $core_flops] / $core_count - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order [dict get $domains $ring_clock]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [design_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc place_near {inst point} {
  lassign $point x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# Synthesis drives each scan output from a tie, directly or through a buffer,
# and that driver is removed here. Anything else on the port is an error.
proc free_output {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set tie $driver
  if {[string match {BUF*} [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    set tie [driver_of $tie_net]
    odb::dbInst_destroy $driver
  } else {
    set tie_net $net
  }
  if {$tie eq "" || ![string match {TIE*} [[$tie getMaster] getName]]} {
    error "[$net getName] is driven by logic, not by a tie"
  }
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    if {$tie_net ne $net} {
      odb::dbNet_destroy $tie_net
    }
  }
}

set chain_file [open [file join $report_dir scan_chains.txt] w]
set report     [open [file join $report_dir scan_stitch.rpt] w]

foreach chain $chains scan_input $scan_inputs scan_output $scan_outputs {
  set previous [port_net $scan_input]
  set wire 0.0
  set last_location [pin_location $scan_input]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set here [location $flop]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $last_location 0]) + abs([lindex $here 1] - [lindex $last_location 1])}]
    set last_location $here
    puts $chain_file "[$scan_input getName] [$flop getName]"
  }

  # The buffer's name carries no brackets, which parasitic files would escape
  # differently from the netlist.
  set output_net [port_net $scan_output]
  free_output $output_net
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] [string map {[ _ ] {}} [$scan_output getName]]_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  place_near $buffer [pin_location $scan_output]

  set clock [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
  puts $report [format "%-12s %-10s %6d flops %9.1f um" [$scan_input getName] $clock [llength $chain] $wire]
}

close $chain_file

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Loads are cut across their longer spread into as many groups as one buffer
# each needs, and the buffer sits at its group's centre. The buffers of one
# level are the loads of the next, up to the port.
proc split_loads {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set first  [expr {$groups / 2}]
  set cut    [expr {round(double([llength $sorted]) * $first / $groups)}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_loads [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Placement repair may have buffered the enable already. That tree is taken
# down to its sinks first, so that the one built here is the only one. Every
# sink must see the enable itself, through an even count of inverters.
set enable_net [$block findNet scan_en]
set sinks {}
set tree_cells {}
set nets [list [list $enable_net 0]]
while {[llength $nets] > 0} {
  set nets [lassign $nets item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend tree_cells $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match {INV*} $master]}]]
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $tree_cells {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set loads {}
foreach iterm $sinks {
  $iterm connect $enable_net
  lassign [$iterm getAvgXY] found x y
  lappend loads [list $iterm [microns $x] [microns $y]]
}

set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set group_index 0
  foreach group [split_loads $loads [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]] {
    set name scan_en_tree_${level}_$group_index
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] ${name}_buffer]
    set x 0.0
    set y 0.0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + [lindex $load 1] / [llength $group]}]
      set y [expr {$y + [lindex $load 2] / [llength $group]}]
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    place_near $buffer [list $x $y]
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}

global_connect
puts $report [format "%-12s %6d buffers in %d levels for %d sinks, %d removed" scan_en $buffers $level [llength $sinks] [llength $tree_cells]]
close $report

save_stage scan_stitch
