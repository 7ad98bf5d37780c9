# ============================================================================
# views_sdc.tcl: constraints of one mode after the clock tree
# ============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set mode $::env(VIEW_MODE)
read_corner_libraries ss
read_db $view_source
read_spef [view_file ${design_top}_ss.spef]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# With the tree built, port budgets count from the register nearest the mean
# clock arrival, and the written file names that register's clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Loads of the scan_en tree
set scan_enables {}
set test_pins    {}
set nets [get_nets scan_en]
while {[llength $nets] > 0} {
  set loads [get_pins -quiet -of_objects $nets -filter "direction == input"]
  set nets {}
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $cell is_clock_gate]} {
      lappend test_pins $pin
    } else {
      lappend scan_enables $pin
    }
  }
}

# Where the mode holds the clock gates' test pins at 1, the case value moves
# from scan_en to the scan enables of the flops. The kit's gate has its rising
# clock arc only in a timing group without a condition, which OpenSTA drops
# once the test pin makes the condition of another group true, so it would
# pass no rising edge to the registers behind an open gate. The test pins are
# then reached from scan_en alone, which has no budget.
set gate_values [lmap pin $test_pins {sta::pin_sim_logic_value $pin}]
if {"1" in $gate_values} {
  set values [dict create]
  foreach pin $scan_enables {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} {
      error "[get_full_name $pin] is not held by the case value on scan_en"
    }
    dict lappend values $value $pin
  }
  unset_case_analysis [get_ports scan_en]
  dict for {value pins} $values {
    set_case_analysis $value $pins
  }
  puts "scan_en: case value moved to [llength $scan_enables] scan enables, [llength $test_pins] clock gate test pins left free"
}

write_sdc [view_file ${design_top}_$mode.sdc]
