# ============================================================================
# common.tcl: libraries, stage files and design queries
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set layout_dir   $::env(LAYOUT_DIR)
set report_dir   [file join $layout_dir reports]
file mkdir $report_dir

set_thread_count $thread_count
set stage_start [clock milliseconds]

# ----------------------------------------------------------------------------
# Libraries and stages
# ----------------------------------------------------------------------------

proc read_libraries {} {
  global platform_dir vt_flavors hist_master fft_master

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$hist_master.lef
  read_lef $platform_dir/lef/$fft_master.lef

  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/$hist_master.lib
  read_liberty $lib_dir/$fft_master.lib
}

proc read_timing_setup {} {
  global platform_dir dont_use_cells

  # The timer only warns of a constraint that matches nothing, and the flow
  # stops on it instead.
  tee -quiet -variable messages "read_sdc $::env(SDC_FUNC)"
  if {[regexp -nocase {warning|error} $messages]} {
    error "the constraints do not read cleanly:\n$messages"
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells

  # The platform prices clock wires at 51 ohm/um, and the tree will run on
  # M5 at 19 ohm/um.
  set_wire_rc -clock -layer M5
}

proc open_stage {name} {
  global layout_dir

  read_libraries
  read_db [file join $layout_dir $name.odb]
  read_timing_setup
}

proc save_stage {name} {
  global layout_dir report_dir stage_start

  write_db [file join $layout_dir $name.odb]
  write_def [file join $layout_dir $name.def]

  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set report [open [file join $report_dir ${name}_time.rpt] w]
  puts $report [format "%-14s %8.1f s" $name $seconds]
  close $report
}

# ----------------------------------------------------------------------------
# Design queries
# ----------------------------------------------------------------------------

proc design_block {} {
  return [ord::get_db_block]
}

# Synthesis keeps the units and wrappers as modules, and the netlist is linked
# flat, so the module of each instance is read from the netlist itself.
proc read_module_paths {netlist top} {
  global module_of_path

  set file [open $netlist]
  set module ""
  set children [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
      dict set children $module {}
    } elseif {[regexp {^\s+(\S+)\s+(\\\S+|\S+)\s*\($} $line -> type name]} {
      dict lappend children $module [list $type [string trimleft $name \\]]
    }
  }
  close $file

  set module_of_path [dict create]
  set pending [list [list "" $top]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item path module
    foreach child [dict get $children $module] {
      lassign $child type name
      if {[dict exists $children $type]} {
        set child_path [string trimleft "$path/$name" /]
        dict set module_of_path $child_path $type
        lappend pending [list $child_path $type]
      }
    }
  }
}

# Copies of a kept module carry a suffix (hist_ram$1), so a unit matches its
# own name and any copy of it.
proc module_is {name units} {
  foreach unit $units {
    if {$name eq $unit || [string match "${unit}\$*" $name]} {
      return 1
    }
  }
  return 0
}

proc inside_units {inst units} {
  global module_of_path

  set levels [lrange [split [string map {\\ ""} [$inst getName]] /] 0 end-1]
  while {[llength $levels] > 0} {
    set path [join $levels /]
    if {[dict exists $module_of_path $path] && [module_is [dict get $module_of_path $path] $units]} {
      return 1
    }
    set levels [lrange $levels 0 end-1]
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A clock pin is traced back through buffers, inverters and clock gates to the
# port that drives it. A flop on a tied clock has none.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_flop {master} {
  return [string match {DFF*} [$master getName]]
}

# Each plain flop maps onto the scan flop of the same edge and drive. Every
# ASAP7 scan flop has only QN, so a flop with Q gets an inverter at D.
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $name -> edge negated drive vt]} {
    return ""
  }
  set drive [expr {min($drive, 4)}]
  return [list SDF${edge}x${drive}_ASAP7_75t_$vt [expr {$negated eq ""}]]
}

proc scan_candidates {} {
  global synchronizer_modules

  set flops {}
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [scan_twin $master] eq ""} {
      continue
    }
    if {[inside_units $inst $synchronizer_modules]} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] eq ""} {
      continue
    }
    lappend flops $inst
  }
  return $flops
}

proc master_area {master} {
  set dbu [[design_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc macros_of {master_name} {
  set named {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

proc bus_ports {base} {
  set bits {}
  foreach bterm [[design_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $bterm]
    } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

proc ports_in_order {bases} {
  set ordered {}
  foreach base $bases {
    lappend ordered {*}[bus_ports $base]
  }
  return $ordered
}

proc microns {value} {
  return [expr {double($value) / [[design_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[design_block] getDbUnitsPerMicron])}]
}
