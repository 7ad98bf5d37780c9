# ============================================================================
# cts.tcl: clock trunk, balanced trees and memory clocks
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

open_corner_stage place_detail placement

set block [design_block]
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

# The unit fences served placement. Tree and repair buffers join no fence and
# would be pushed out of every unit, so the fences go now.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the register files on a tree of their own,
# clocked well before the registers that they talk to. Their clock pins leave
# the clock nets now and join the register tree once it is built.
set memory_clocks {}
foreach macro [concat [macros_of $hist_master] [macros_of $fft_master]] {
  foreach pin $memory_clock_pins {
    set iterm [$macro findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$macro getName] has no clock pin $pin"
    }
    lappend memory_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# SLVT buffers carry the clock from its pin at the south-west corner to a
# root at the centre of the core, one step at a time.
set core [$block getCoreArea]
set root_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2.0}]
set root_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]

set pin_box [[lindex [[$block findBTerm $core_clock] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [$pin_box yMax]]

set reach [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set steps [expr {max(1, int(ceil($reach / $trunk_step)))}]

# Each new buffer goes between the last one and the loads, which stay on
# the same net, so the segments are read off the chain once it stands.
set load_net $core_clock
set trunk    {}
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$pin_x + ($root_x - $pin_x) * $step / $steps}]
  set y [expr {$pin_y + ($root_y - $pin_y) * $step / $steps}]
  set buffer [insert_buffer -net $load_net -buffer_cell $trunk_buffer -location [list $x $y] \
    -buffer_name clock_trunk_$step -net_name clock_trunk_$step]
  set inst [$block findInst [get_full_name $buffer]]
  lappend trunk $inst
  set load_net [[[$inst findITerm Y] getNet] getName]
}
set trunk_nets [lmap inst $trunk {[[$inst findITerm A] getNet] getName}]
[$block findNet $load_net] rename clock_root

detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# Wide wire at double spacing on the trunk, which runs on M5 and M6. The
# kit's width tables skip double width on both layers, and the router draws
# such a rule at the least width, so the trunk takes the next width they list.
create_ndr -name $trunk_rule -width [list M1:M4 *1 {*}$trunk_widths M7:Pad *1] -spacing {M5:M6 *2}
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net $net
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The core tree is balanced from the trunk's root, so the west and east port
# registers hang on mirrored branches. Gated branches are balanced with it.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter
set_propagated_clock [all_clocks]

proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]}]
}

# A gate with a handful of registers may be left with no buffer behind it.
# Each such gate gets one, so that every gated branch is a tree.
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      insert_buffer -net [$net getName] -buffer_cell $small_tree_buffer \
        -buffer_name [$inst getName]_tree -net_name [$inst getName]_tree
      break
    }
  }
}

detailed_placement

# ----------------------------------------------------------------------------
# Memory clocks on the register tree
# ----------------------------------------------------------------------------

# A register file clock pin loads a net more than a whole leaf of registers
# does. Each one gets a buffer of its own, fed from the net one level above the register leaf of
# its branch (ungated or behind its gate) that stands nearest to the pin, so
# that it is clocked with the registers that talk to it.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[is_register_clock $iterm]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set hung {}
foreach entry $memory_clocks {
  lassign $entry pin net_name
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set leaves [tree_leaves [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    error "no register leaf below $net_name for $name"
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [[driver_of $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[[driver_of $nearest] findITerm A] getNet]
  $pin connect $feed
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $name] \
    -location [list [microns $pin_x] [microns $pin_y]] \
    -buffer_name memory_clock -net_name memory_clock
  lappend hung [list $name [$feed getName]]
}

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The port budgets follow the tree from here on.
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_cts -out_file [file join $report_dir cts_tree.rpt]
set report [open [file join $report_dir cts_memory.rpt] w]
puts $report [format "%-44s %s" pin feed]
foreach entry $hung {
  puts $report [format "%-44s %s" {*}$entry]
}
close $report

foreach corner $timing_corners {
  tee -quiet -file [file join $report_dir cts_latency_$corner.rpt] "report_clock_latency -corner $corner"
}
report_stage cts

save_stage cts
