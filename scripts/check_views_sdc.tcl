# ============================================================================
# check_views_sdc.tcl: endpoints left untimed by a mode's view
# ============================================================================

set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set lib_dir  [file join $::env(PLATFORM_DIR) lib NLDM]

# ----------------------------------------------------------------------------
# Views and kit libraries
# ----------------------------------------------------------------------------

# The session reads what the chip team gets: the netlist, the SS parasitics,
# the mode's constraints and the kit's SS libraries.
set libraries {}
foreach vt {LVT SLVT RVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib

set netlist [file join $view_dir chn.v]
set spef    [file join $view_dir chn_ss.spef]
set sdc     [file join $view_dir chn_$mode.sdc]

foreach file [list {*}$libraries $netlist $spef $sdc] {
  if {![file isfile $file]} {
    puts "FAIL sdc_views: $mode, $file is missing"
    exit 1
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design chn
read_spef $spef
read_sdc $sdc

if {[llength [all_clocks]] == 0} {
  puts "FAIL sdc_views: $mode, $sdc defines no clock"
  exit 1
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}

set lines [lsearch -all -inline -not -regexp [split $report \n] {^\s*$}]
set endpoints {}
set count 0
if {[llength $lines] > 0} {
  if {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]} {
    puts "FAIL sdc_views: $mode, unparsed line in the report: [lindex $lines 0]"
    exit 1
  }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      puts "FAIL sdc_views: $mode, unparsed line in the report: $line"
      exit 1
    }
    lappend endpoints $name
  }
}
if {[llength $endpoints] != $count} {
  puts "FAIL sdc_views: $mode, the report counts $count unconstrained endpoints and lists [llength $endpoints]"
  exit 1
}

# A clock gate's test pin that only scan_en reaches has no budget once the
# view stops holding scan_en, so it is counted apart. The verdict rests on
# the other endpoints.
proc driving_port {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      return [expr {[llength $ports] == 1 ? [get_name $ports] : ""}]
    }
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $drivers]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

set test_pins 0
set others    {}
foreach name $endpoints {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] == 1 && [get_property [get_cells -of_objects $pin] is_clock_gate]
      && [driving_port $pin] eq "scan_en"} {
    incr test_pins
  } else {
    lappend others $name
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set figure [format "%s, %d unconstrained endpoints, %d of them clock gate test pins reached from scan_en alone" \
  $mode $count $test_pins]
if {[llength $others] == 0} {
  puts "PASS sdc_views: $figure"
} else {
  puts "FAIL sdc_views: $figure, such as [join [lrange $others 0 2] {, }]"
  exit 1
}
