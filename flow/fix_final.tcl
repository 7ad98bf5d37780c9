# ============================================================================
# fix_final.tcl: fixed block with the scratch block's routes
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set final_dir $::env(FINAL_DIR)

read_corner_libraries $timing_corners
read_db [file join $layout_dir fix_edit.odb]
set block [design_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Routes of the fix's nets
# ----------------------------------------------------------------------------

# The scratch block's DEF holds the fix's nets alone as regular nets. Each
# routing statement is encoded into the net's wire as it stands, so the
# block keeps its own database and only these nets gain wires.
set file [open [file join $layout_dir fix_routed.def]]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end   [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
  error "the scratch block's DEF has no NETS section"
}
set entries [lrange [split [string map [list "\n    - " "\x01"] [string range $text $start $end]] "\x01"] 1 end]

set file [open [file join $layout_dir fix_nets.txt]]
set wanted [lsort [split [string trim [read $file]] "\n"]]
close $file
if {[lsort [lmap entry $entries {lindex $entry 0}]] ne $wanted} {
  error "the scratch block routes other nets than the fix's list"
}

foreach entry $entries {
  set name [lindex $entry 0]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "net $name is not in the block or already has wires"
  }
  set at [string first "+ ROUTED" $entry]
  if {$at < 0} {
    error "net $name was not routed"
  }
  set routing [string trimright [string trim [string range $entry [expr {$at + 8}] end]] " ;"]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach statement [split [string map [list " NEW " "\x01"] [regsub -all {\s+} $routing " "]] "\x01"] {
    set words [string trim $statement]
    set layer [$tech findLayer [lindex $words 0]]
    if {$layer eq "NULL" || [lindex $words 1] eq "TAPER"} {
      error "net $name: statement '$words' not understood"
    }
    $encoder newPath $layer ROUTED
    set words [lrange $words 1 end]
    while {[llength $words] > 0} {
      set word [lindex $words 0]
      if {$word eq "("} {
        lassign [lrange $words 1 3] x_next y_next close
        if {$close ne ")"} {
          error "net $name: point with an extension in '$statement'"
        }
        if {$x_next ne "*"} {
          set x $x_next
        }
        if {$y_next ne "*"} {
          set y $y_next
        }
        $encoder addPoint $x $y
        set words [lrange $words 4 end]
      } elseif {$word eq "RECT"} {
        $encoder addRect {*}[lrange $words 2 5]
        set words [lrange $words 7 end]
      } else {
        set via [$tech findVia $word]
        if {$via eq "NULL"} {
          error "net $name: no technology via $word"
        }
        $encoder addTechVia $via
        set words [lrange $words 1 end]
      }
    }
  }
  $encoder end
}

check_placement -verbose
write_db [file join $layout_dir fix.odb]

# ----------------------------------------------------------------------------
# Timing and save
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
load_parasitics extracted

file mkdir $final_dir
write_db      [file join $final_dir $design_top.odb]
write_def     [file join $final_dir $design_top.def]
write_verilog -remove_cells $filler_masters [file join $final_dir $design_top.v]

report_stage fix
report_routing fix [file join $report_dir fix_drc.rpt]
