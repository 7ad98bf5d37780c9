# ============================================================================
# patch_layout.tcl: changed cones carried into the released routed block
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

# The released routed block is copied in as stage release
set cones     $::env(PATCH_CONES)
set final_dir $::env(FINAL_DIR)

open_corner_stage release extracted
report_stage patch_before

set block [design_block]
set db    [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Cone table
# ----------------------------------------------------------------------------

# Cells of the patched netlist's cones, their pins and the registers they
# feed. A pin names a net inside the cone, a port, or an output of a
# register or memory, which keeps its name in the routed block.
set cone_cells {}
set cone_pins  {}
set cone_ends  {}
set file [open $cones]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell     { lappend cone_cells [lrange $fields 1 end] }
    pin      { lappend cone_pins  [lrange $fields 1 end] }
    endpoint { lappend cone_ends  [lrange $fields 1 end] }
    default  { error "cone table line not understood: $line" }
  }
}
close $file
if {[llength $cone_ends] == 0} {
  error "the cone table names no changed register"
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

# New names keep the unit's path, so that each cell is counted in its unit.
proc unit_path {name} {
  set levels [split [string map {\\ ""} $name] /]
  return [join [lrange $levels 0 end-1] /]
}

set new_insts [dict create]
foreach cell $cone_cells {
  lassign $cell index source master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $source"
  }
  set name [string trimleft "[unit_path $source]/patch_$index" /]
  if {[$block findInst $name] ne "NULL"} {
    error "$name is already in the block"
  }
  dict set new_insts $index [odb::dbInst_create $block $master $name]
}

set new_nets  [dict create]
set leaf_nets [dict create]
set touched   [dict create]
proc cone_net {kind args} {
  global block new_nets leaf_nets touched new_insts

  switch $kind {
    net {
      lassign $args index
      if {![dict exists $new_nets $index]} {
        set net [odb::dbNet_create $block "patch_net_$index"]
        dict set new_nets $index $net
        dict set touched [$net getName] $net
      }
      return [dict get $new_nets $index]
    }
    port {
      lassign $args name
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $name is not in the block"
      }
      set net [$bterm getNet]
    }
    leaf {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "register or memory $name is not in the block"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin in the block ([[$inst getMaster] getName])"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "patch_leaf_[dict size $touched]"]
        $iterm connect $net
      }
    }
    default { error "no net of kind $kind" }
  }
  dict set leaf_nets [$net getName] 1
  dict set touched [$net getName] $net
  return $net
}

foreach pin $cone_pins {
  lassign $pin index pin_name kind
  set inst  [dict get $new_insts $index]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  $iterm connect [cone_net $kind {*}[lrange $pin 3 end]]
}

# ----------------------------------------------------------------------------
# Registers onto their new cones
# ----------------------------------------------------------------------------

# The synthesized register holds D in the same polarity as its scan twin in
# the block, so D moves over as it is.
set old_nets {}
foreach end $cone_ends {
  lassign $end name pin kind
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the block"
  }
  if {![string match {SDF*} [[$inst getMaster] getName]] && ![string match {DFFHQN*} [[$inst getMaster] getName]]} {
    error "$name is a [[$inst getMaster] getName], whose D the patch can't take over"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $kind {*}[lrange $end 3 end]]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A logic cell whose every output has lost its last load is removed, and its
# inputs are looked at in turn. Registers, memories, clock cells, taps and
# ports stay.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  if {[string match {ICG*} [$master getName]] || [string match {*DFF*} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![removable $driver]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    } else {
      $iterm disconnect
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        dict unset touched [$other getName]
        odb::dbNet_destroy $other
      }
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach other $inputs {
    dict set touched $other [$block findNet $other]
    lappend pending $other
  }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells it connects to, which
# for a cell between two new ones settles in a few rounds. Every other cell is
# locked while the legalizer places the new ones.
set places [dict create]
dict for {index inst} $new_insts {
  dict set places $index {}
}
for {set round 0} {$round < 6} {incr round} {
  dict for {index inst} $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        if {[$owner getPlacementStatus] ne "NONE"} {
          lassign [$owner getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set places $index [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                   [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
  dict for {index inst} $new_insts {
    set place [dict get $places $index]
    if {$place ne {}} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
dict for {index inst} $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] connects to no placed cell"
  }
}

set new_names [dict create]
dict for {index inst} $new_insts {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every net that gained or lost a pin is routed again around the rest.
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report [file join $report_dir patch_drc.rpt]
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations \
  -or_seed $route_seed \
  -output_drc $drc_report \
  -verbose 1

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}

save_stage patch
file mkdir $final_dir
write_db      [file join $final_dir $design_top.odb]
write_def     [file join $final_dir $design_top.def]
write_verilog -remove_cells $filler_masters [file join $final_dir $design_top.v]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

load_parasitics extracted
report_stage patch
report_routing patch $drc_report

set report [open [file join $report_dir patch.rpt] a]
puts $report ""
puts $report [format "%-22s %8d" "cells added" [dict size $new_insts]]
puts $report [format "%-22s %8d" "cells removed" [llength $removed]]
puts $report [format "%-22s %8d" "new nets" [dict size $new_nets]]
puts $report [format "%-22s %8d" "nets gaining loads" [dict size $leaf_nets]]
puts $report [format "%-22s %8d" "nets losing loads" [expr {[dict size $touched] - [dict size $new_nets] - [dict size $leaf_nets]}]]
puts $report [format "%-22s %8d" "nets routed again" [dict size $touched]]
close $report

set listing [open [file join $report_dir patch_removed.txt] w]
foreach item [lsort -index 0 $removed] {
  puts $listing [join $item \t]
}
close $listing

foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir patch_setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir patch_hold_$corner.rpt]
}
# Paths through the new cells. Only these can have been changed by the
# patch, so the stage stops if any of them fails, rather than repairing the
# rest of the block.
set cone_pins [get_pins -of_objects [get_cells [dict keys $new_names]]]
set broken {}
set report [open [file join $report_dir patch.rpt] a]
puts $report ""
puts $report [format "%-8s %16s %16s" corner "cone setup ps" "cone hold ps"]
foreach corner $timing_corners {
  set slacks {}
  foreach {delay label} {max setup min hold} {
    report_checks -corner $corner -through $cone_pins -path_delay $delay -group_path_count 5 \
      > [file join $report_dir patch_cone_${label}_$corner.rpt]
    set path [lindex [find_timing_paths -corner $corner -through $cone_pins -path_delay $delay] 0]
    set slack [expr {$path eq "" ? "none" : [get_property $path slack]}]
    if {$slack eq "none"} {
      lappend broken "no $label path through the new cells at $corner"
    } elseif {$slack < 0} {
      lappend broken "$label slack [format %.1f $slack] ps through the new cells at $corner"
    }
    lappend slacks $slack
  }
  puts $report [format "%-8s %16.1f %16.1f" $corner {*}$slacks]
}
close $report
if {[llength $broken] > 0} {
  error "the patch broke timing: [join $broken {; }]"
}
