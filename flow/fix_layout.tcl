# ============================================================================
# fix_layout.tcl: commit pending flag wired from spare gates
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]


open_corner_stage release extracted
report_stage fix_before

set block [design_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Nets of release 1.3
# ----------------------------------------------------------------------------

# The read data of bit 1 reaches the east ring register through one OA21,
# whose B input is low while a read selects a register whose bit 1 is set.
# Bit 1 of STATUS joins that input, so the long wires after the OA21, which
# run on M5 and M6, keep their connections. Each net is named as synthesis
# left it, and its register fan-in is checked, so that a rebuilt block with
# other names stops here instead of being wired wrongly.
set ring_register {u_ring/east_data_n\[1\]$_DFF_P_}
set fix_nets [dict create \
  status_n    {u_ring/_0030_ {u_ring/pending_address*}} \
  busy_n      {u_ring/_0242_ {u_cdc/commit_req* u_cdc/u_commit_ack_sync/q*}} \
  read_select {u_ring/_0037_ {u_ring/pending_read* u_ring/west_valid* u_ring/valid_before* u_rst_ring/*}} \
  read_data_n {u_ring/_0054_ {}}]

proc fanin_registers {net} {
  set seen [dict create]
  set registers [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver [driver_of $current]
    if {$driver eq ""} {
      continue
    }
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      dict set registers [$driver getName] 1
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [dict keys $registers]
}

proc fix_net {key} {
  global block fix_nets
  lassign [dict get $fix_nets $key] name patterns
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name ($key) is not in the block"
  }
  if {[llength $patterns] == 0} {
    return $net
  }
  set registers [fanin_registers $net]
  foreach register $registers {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ ""} $register]]} {
        set matched 1
      }
    }
    if {!$matched} {
      error "net $name ($key) has $register in its fan-in, outside $patterns"
    }
  }
  foreach pattern $patterns {
    if {[lsearch -glob [string map {\\ ""} $registers] $pattern] < 0} {
      error "net $name ($key) has no register $pattern in its fan-in"
    }
  }
  return $net
}

set status_n    [fix_net status_n]
set busy_n      [fix_net busy_n]
set read_select [fix_net read_select]
set read_data_n [fix_net read_data_n]

# The OA21 whose B input takes the read data must drive the ring register's
# D through the two inverters of the east wire.
set select_gate ""
foreach iterm [$read_data_n getITerms] {
  if {[$iterm isInputSignal]} {
    if {$select_gate ne ""} {
      error "[$read_data_n getName] has more than one load"
    }
    set select_gate [$iterm getInst]
    set select_pin  $iterm
  }
}
if {![string match {OA21x*} [[$select_gate getMaster] getName]] || [[$select_pin getMTerm] getName] ne "B"} {
  error "[$read_data_n getName] does not feed the B input of an OA21"
}
set reached [$block findInst $ring_register]
set net [[$select_gate findITerm Y] getNet]
for {set stage 0} {$stage < 4} {incr stage} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "[$net getName] on the way to $ring_register has [llength $loads] loads"
  }
  set load [lindex $loads 0]
  if {[$load getInst] eq $reached} {
    break
  }
  set net [[[$load getInst] findITerm Y] getNet]
}
if {[$load getInst] ne $reached || [[$load getMTerm] getName] ne "D"} {
  error "the OA21 on [$read_data_n getName] does not reach $ring_register"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is free while every input sits on a tie cell's net and no output
# is connected. Each cell of the fix takes the free spare of its type that
# stands nearest the drivers of its inputs.
proc tie_net {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match {TIELO*} [[$driver getMaster] getName]]}]
}

proc is_free_spare {inst} {
  if {![$inst isDoNotTouch]} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm getSigType] eq "SIGNAL"} {
      if {$net eq "NULL" || ![tie_net $net]} {
        return 0
      }
      incr inputs
    }
  }
  return [expr {$inputs > 0}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

set taken [dict create]
proc nearest_spare {pattern place} {
  global block taken
  lassign $place x y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]] || [dict exists $taken [$inst getName]]} {
      continue
    }
    if {![is_free_spare $inst]} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of type $pattern"
  }
  dict set taken [$best getName] 1
  return $best
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

set touched [dict create]
proc connect_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc new_net {name} {
  global block touched
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the block"
  }
  set net [odb::dbNet_create $block $name]
  dict set touched $name $net
  return $net
}

# B of the OA21 becomes ~(~B | select & status & busy):
#   status_busy = NOR2(status_n, busy_n)
#   read_data   = INV(read_data_n)
#   new B       = AOI21(read_select, status_busy, read_data)
set nor_spare [nearest_spare {NOR2x1_*} [mean_place [list [driver_of $status_n] [driver_of $busy_n]]]]
set inv_spare [nearest_spare {INVx1_*} [mean_place [list [driver_of $read_data_n]]]]
set aoi_spare [nearest_spare {AOI21x1_*} [mean_place [list [driver_of $read_select] $nor_spare $inv_spare]]]
set spares [list $nor_spare $inv_spare $aoi_spare]
set relocked {}

# Spares are kept from repair by don't-touch, which also bars new
# connections, so it is lifted while they are wired and set again.
foreach inst $spares {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 0
      lappend relocked [$iterm getNet]
    }
  }
}

set status_busy [new_net u_ring/fix_status_busy]
set read_data   [new_net u_ring/fix_read_data]
set new_b       [new_net u_ring/fix_read_data_n]

connect_pin $nor_spare A $status_n
connect_pin $nor_spare B $busy_n
connect_pin $nor_spare Y $status_busy
connect_pin $inv_spare A $read_data_n
connect_pin $inv_spare Y $read_data
connect_pin $aoi_spare A1 $read_select
connect_pin $aoi_spare A2 $status_busy
connect_pin $aoi_spare B $read_data
connect_pin $aoi_spare Y $new_b
connect_pin $select_gate B $new_b

foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $relocked] {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# The nets that gained or lost a pin lose their wires, and the router draws
# them in a scratch block where every other net is held as special wiring.
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set listing [open [file join $layout_dir fix_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
  puts $listing $name
}
close $listing

set listing [open [file join $report_dir fix_netlist.txt] w]
foreach inst $spares {
  lassign [centre $inst] x y
  puts $listing [format "spare %-24s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
foreach name [lsort [dict keys $touched]] {
  set pins {}
  foreach iterm [[dict get $touched $name] getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $listing [format "net   %-24s %s" $name [lsort $pins]]
}
close $listing

write_db  [file join $layout_dir fix_edit.odb]
write_def [file join $layout_dir fix_edit.def]
