# ============================================================================
# views_common.tcl: corner libraries and block database for views
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set view_dir     $::env(VIEW_DIR)
set view_source  $::env(VIEW_SOURCE)
set design_top   chn
set memories     {fakeregfile_64x64 fakeregfile_32x46}

set_thread_count 4
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Each session loads one corner alone. With several loaded, a view takes the
# slow corner's clock-to-output into every corner.
proc read_corner_libraries {corner} {
  global platform_dir memories

  set kit_corner [string toupper $corner]
  set lib_dir    $platform_dir/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }

  # The register files have a typical view only, which every corner takes
  # with the wider derate that the constraints give them.
  foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
  }
}

proc view_file {name} {
  global view_dir
  return [file join $view_dir $name]
}

# A block before routing has no wires, and its parasitics are then estimated
# from the placement, so the views can be tried on a placed database.
proc block_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Least pulse width slack of the registers on each clock and edge (rise for
# the high pulse), keyed by clock name and edge
proc least_pulse_slack {} {
  sta::with_output_to_variable report {
    report_check_types -min_pulse_width -format end -max_count 1000000
  }
  set least [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+) \((high|low)\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> pin side slack]} {
      continue
    }
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $found] != 1} {
      error "the pulse width report names $pin, which is no single pin"
    }
    set edge [expr {$side eq "high" ? "rise" : "fall"}]
    foreach clock [get_property $found clocks] {
      set key [list [get_name $clock] $edge]
      if {![dict exists $least $key] || $slack < [dict get $least $key]} {
        dict set least $key $slack
      }
    }
  }
  return $least
}
