# ============================================================================
# corners.tcl: slow and fast corners after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Settings after placement
# ----------------------------------------------------------------------------

set timing_corners      {SS FF}
set finish_thread_count 8

# Clock tree, distances in um and times in ps
set trunk_buffer        BUFx24_ASAP7_75t_SL
set trunk_step          70.0
set clock_tree_layers   M5-M6
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_sink_cluster  24
set clock_sink_diameter 30
set small_tree_buffer   BUFx4_ASAP7_75t_SL
set trunk_rule          clock_trunk
set trunk_widths        {M5 0.120 M6 0.160}
set memory_clock_pins   {rclk wclk}
set memory_clock_buffer BUFx8_ASAP7_75t_SL

# Repair, margins in ps and limits in percent. Hold keeps a few ps in hand
# for the row, whose flat timing reads hold worse than the block alone.
set port_buffer         BUFx4_ASAP7_75t_L
set setup_margin        5
set hold_margin         8
set hold_buffer_limit   30
set repair_utilization  72

# Routing, setup reach in ps
set route_setup_reach   45
set route_iterations    64
set route_seed          7
set filler_masters      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

set_thread_count $finish_thread_count

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

proc read_corner_libraries {corners} {
  global platform_dir vt_flavors hist_master fft_master

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$hist_master.lef
  read_lef $platform_dir/lef/$fft_master.lef

  define_corners {*}$corners

  # The register files have a typical view alone, which every corner shares.
  set lib_dir $platform_dir/lib/NLDM
  foreach corner $corners {
    foreach vt {LVT SLVT RVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/$hist_master.lib
    read_liberty -corner $corner $lib_dir/$fft_master.lib
  }
}

# Parasitics come before the constraints, whose port budgets are taken from
# the mean clock arrival once the tree stands. Timing the design once also
# brings out the fast RVT library's warnings of arcs that the slow one lacks,
# which the constraint check would otherwise take for its own.
proc open_corner_stage {name parasitics} {
  global layout_dir timing_corners platform_dir

  read_corner_libraries $timing_corners
  read_db [file join $layout_dir $name.odb]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  load_parasitics $parasitics
  report_worst_slack -max

  set ::clock_tree_built [expr {$name ne "place_detail"}]
  read_timing_setup
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  load_parasitics $parasitics
}

proc load_parasitics {kind} {
  global platform_dir report_dir

  switch $kind {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      {
      set spef [file join $report_dir extracted.spef]
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
    }
    default        { error "no parasitics of kind $kind" }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {name} {
  global report_dir timing_corners

  set report [open [file join $report_dir $name.rpt] w]
  puts $report [format "%-8s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $timing_corners {
    puts $report [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }

  # Cells by flavour, without taps and fillers
  set flavours [dict create L 0 SL 0 R 0]
  set cells 0
  set area 0.0
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr flavours $vt
    }
    incr cells
    set area [expr {$area + [master_area $master]}]
  }
  puts $report ""
  puts $report [format "%-8s %8d cells %10.1f um2" all $cells $area]
  dict for {vt count} $flavours {
    puts $report [format "%-8s %8d cells %9.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  close $report
}

proc report_routing {name drc_report} {
  global report_dir

  set violations 0
  set file [open $drc_report]
  while {[gets $file line] >= 0} {
    if {[string match {violation type*} $line]} {
      incr violations
    }
  }
  close $file

  set length 0
  foreach net [[design_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }

  set report [open [file join $report_dir $name.rpt] a]
  puts $report ""
  puts $report [format "%-18s %10d" "router violations" $violations]
  puts $report [format "%-18s %10.0f um" "signal wire" [microns $length]]
  close $report
}
