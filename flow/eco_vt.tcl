source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# Swaps keep each footprint, so no wire moves. This session only decides them
# and writes the list, and the final report's hook applies it, because
# extraction re-encodes the wires and drops the router's patch shapes in the
# session that writes the database. Margins are in ps above the flow's own
# extraction. The setup margin covers the pointer loop, which lost 12 ps
# between the tree and routing in the four-lane macro (r32) and so reaches the
# ECO with less than the 20 ps that it needs against run-to-run spread.

set eco_setup_margin 20
set eco_hold_margin 3
set eco_slvt_ceiling 0.20
set eco_rounds 6
set eco_swaps {}

proc eco_replace {inst master} {
  global eco_swaps
  replace_cell $inst $master
  lappend eco_swaps [list [[sta::sta_to_db_inst $inst] getName] $master]
}

# PARASITICS
# Each corner reads the extracted parasitics, as sign-off does. The final report
# propagates the clocks only after this hook, so it is done here first.
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

# Paths are read to instance names before any cell is replaced, since a
# replacement frees the timing graph that the path objects point into.
proc eco_path_insts {path_ends} {
  set names {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne ""} {
        lappend names [get_full_name $inst]
      }
    }
  }
  return [lsort -unique $names]
}

proc eco_twin {master from to} {
  if {![string match "*_ASAP7_75t_$from" $master]} {
    return ""
  }
  set twin [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

proc eco_slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $total}]
}

proc eco_worst {kind corner} {
  set ends [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

puts "ECO start: setup [eco_worst max slow] ps at slow, hold [eco_worst min fast] ps at fast,\
  SLVT [format %.1f [expr {100 * [eco_slvt_share]}]]%"

# CLOCK SLEW
# The clock slew limit stands at TT, which this session does not load. On the
# tree's BUFx12 leaves, slews at SS run about 1.39 times those at TT (r09's
# worst leaf read 85.9 ps at SS and 62.0 ps at TT), so a leaf whose sinks pass
# 75 ps at SS, about 54 ps at TT, gets an SLVT driver.
set eco_clock_slew 75
set eco_clock_drivers {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $eco_clock_slew} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend eco_clock_drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
set eco_clock_swaps 0
foreach name [lsort -unique $eco_clock_drivers] {
  set inst [get_cells $name]
  set twin [eco_twin [get_property $inst ref_name] L SL]
  if {$twin ne ""} {
    eco_replace $inst $twin
    puts "ECO $name $twin"
    incr eco_clock_swaps
  }
}
puts "ECO clock slew: [llength [lsort -unique $eco_clock_drivers]] leaf drivers over $eco_clock_slew ps at SS, $eco_clock_swaps to SLVT"

# DATA SLEW
# Each net with a load pin over 90% of the 320 ps transition limit at SS gets
# the SLVT twin of its driver, which keeps the footprint, and the hold rounds
# below leave that driver alone. Placement had put a NAND2x1 85 um from its ten
# result FIFO loads, which read 335 ps at sign-off, and 299.8 ps with the
# SLVT twin (r58).
set ::eco_max_slew 288
set eco_kept {}
set eco_slew_drivers {}
foreach net [get_nets -hierarchical *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set over 0
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::eco_max_slew} {
      set over 1
      break
    }
  }
  if {!$over} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend eco_slew_drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
set eco_slew_swaps 0
foreach name [lsort -unique $eco_slew_drivers] {
  set inst [get_cells $name]
  set twin [eco_twin [get_property $inst ref_name] L SL]
  if {$twin ne ""} {
    eco_replace $inst $twin
    puts "ECO $name $twin"
    incr eco_slew_swaps
  }
  lappend eco_kept $name
}
puts "ECO data slew: [llength [lsort -unique $eco_slew_drivers]] drivers with a load over $::eco_max_slew ps at SS,\
  $eco_slew_swaps to SLVT"

# SETUP
set eco_faster 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_margin \
    -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $ends] == 0 || [eco_slvt_share] > $eco_slvt_ceiling} {
    break
  }
  set count [llength $ends]
  set swaps 0
  foreach name [eco_path_insts $ends] {
    set inst [get_cells $name]
    set twin [eco_twin [get_property $inst ref_name] L SL]
    if {$twin ne ""} {
      eco_replace $inst $twin
      puts "ECO $name $twin"
      incr swaps
    }
  }
  puts "ECO setup round $round: $count endpoints under $eco_setup_margin ps, $swaps cells to SLVT"
  incr eco_faster $swaps
  if {$swaps == 0} {
    break
  }
}

# HOLD
# An SLVT cell goes back to LVT only where every setup path through it keeps the
# setup margin, checked after the swap.
set eco_slower 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes fast -slack_max $eco_hold_margin \
    -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set count [llength $ends]
  set swaps 0
  foreach name [eco_path_insts $ends] {
    if {[lsearch -exact $eco_kept $name] >= 0} {
      continue
    }
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set twin [eco_twin $master SL L]
    if {$twin eq ""} {
      continue
    }
    eco_replace $inst $twin
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set through [find_timing_paths -path_delay max -scenes slow -through $outputs]
    if {[llength $through] && [get_property [lindex $through 0] slack] < $eco_setup_margin} {
      eco_replace $inst $master
      lappend eco_kept $name
      continue
    }
    puts "ECO $name $twin"
    incr swaps
  }
  puts "ECO hold round $round: $count endpoints under $eco_hold_margin ps, $swaps cells to LVT"
  incr eco_slower $swaps
  if {$swaps == 0} {
    break
  }
}

# HOLD BUFFERS
# A hold path with no SLVT cell left gets one of its buffers swapped for the
# hold buffer of the same footprint (BUFx2 for HB2xp67, and so on). Their pins
# differ slightly, so a swap is made only where every via that lands on the
# buffer's pins still lands on the new master's pin, clear of its other M1.
# The hook is sourced inside a procedure, so what the procedures below share
# is global.
set ::eco_hold_twins {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67}
# A hold buffer drives far less than the buffer it replaces, so a swap stands
# only if every pin of its output net stays within 90% of the Liberty's 320 ps
# transition limit at SS (eco_max_slew); the 10% covers the gap between this
# session's extraction and sign-off's. In r18 an unchecked swap left an SRAM
# write-data net of lanes 0 and 1 at 399 ps.
set ::eco_enclosure {9 11}
set ::eco_spacing 18

proc eco_hold_twin {master} {
  global eco_hold_twins
  foreach {buffer delay} $eco_hold_twins {
    foreach vt {L SL} {
      if {$master eq "${buffer}_ASAP7_75t_$vt"} {
        return "${delay}_ASAP7_75t_$vt"
      }
    }
  }
  return ""
}

# Vias of a net that land inside an instance, in the master's own coordinates.
proc eco_pin_vias {inst iterm} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set orient [$inst getOrient]
  set vias {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [[$iterm getNet] getWire]
  set x 0
  set y 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    if {$opcode == 4 || $opcode == 5} {
      lassign [$decoder getPoint] x y
    }
    if {($opcode == 6 || $opcode == 7) && $x >= [$box xMin] && $x <= [$box xMax]
        && $y >= [$box yMin] && $y <= [$box yMax]} {
      set via [$decoder getTechVia]
      if {$via eq "NULL"} {
        set via [$decoder getVia]
      }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      set local_x [expr {$x - [$box xMin]}]
      set local_y [expr {$y - [$box yMin]}]
      if {$orient eq "MX" || $orient eq "R180"} {
        set local_y [expr {$height - $local_y}]
      }
      if {$orient eq "MY" || $orient eq "R180"} {
        set local_x [expr {$width - $local_x}]
      }
      lappend vias [list $local_x $local_y]
    }
  }
  return $vias
}

# A via lands when every part of its M1 enclosure that the old pin covered is
# covered by the new pin too, and stays clear when that enclosure keeps the
# spacing to every other M1 shape of the new master.
proc eco_m1_rects {master_name pin_name} {
  set master [[ord::get_db] findMaster $master_name]
  set own {}
  set others {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach rect [$mpin getGeometry] {
        set layer [$rect getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M1"} {
          continue
        }
        set coords [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {[$mterm getName] eq $pin_name} {
          lappend own $coords
        } elseif {[$mterm getSigType] eq "SIGNAL"} {
          lappend others $coords
        }
      }
    }
  }
  foreach rect [$master getObstructions] {
    set layer [$rect getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M1"} {
      lappend others [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return [list $own $others]
}

proc eco_covered {rects x y} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc eco_lands {old_master new_master pin_name point} {
  global eco_enclosure eco_spacing
  set old_pin [lindex [eco_m1_rects $old_master $pin_name] 0]
  lassign [eco_m1_rects $new_master $pin_name] new_pin others
  lassign $point x y
  lassign $eco_enclosure half_x half_y
  for {set dx -$half_x} {$dx <= $half_x} {incr dx} {
    for {set dy -$half_y} {$dy <= $half_y} {incr dy} {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {[eco_covered $old_pin $px $py] && ![eco_covered $new_pin $px $py]} {
        return 0
      }
    }
  }
  foreach rect $others {
    lassign $rect x0 y0 x1 y1
    set gap_x [expr {max($x0 - ($x + $half_x), ($x - $half_x) - $x1)}]
    set gap_y [expr {max($y0 - ($y + $half_y), ($y - $half_y) - $y1)}]
    if {max($gap_x, $gap_y) < $eco_spacing} {
      return 0
    }
  }
  return 1
}

proc eco_fits {inst twin} {
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      return 0
    }
    set pin [[$iterm getMTerm] getName]
    set vias [eco_pin_vias $inst $iterm]
    if {[llength $vias] == 0} {
      return 0
    }
    foreach point $vias {
      if {![eco_lands [[$inst getMaster] getName] $twin $pin $point]} {
        return 0
      }
    }
  }
  return 1
}

set eco_delayed 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes fast -slack_max $eco_hold_margin \
    -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set count [llength $ends]
  set paths {}
  foreach end $ends {
    lappend paths [eco_path_insts [list $end]]
  }
  set swaps 0
  foreach names $paths {
    foreach name $names {
      if {[lsearch -exact $eco_kept $name] >= 0} {
        continue
      }
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set twin [eco_hold_twin $master]
      if {$twin eq "" || ![eco_fits [sta::sta_to_db_inst $inst] $twin]} {
        continue
      }
      eco_replace $inst $twin
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      set slew 0
      foreach pin [concat $outputs [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]] {
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew ne "" && $pin_slew > $slew} {
          set slew $pin_slew
        }
      }
      if {$slew > $::eco_max_slew} {
        eco_replace $inst $master
        lappend eco_kept $name
        continue
      }
      set through [find_timing_paths -path_delay max -scenes slow -through $outputs]
      if {[llength $through] && [get_property [lindex $through 0] slack] < $eco_setup_margin} {
        eco_replace $inst $master
        lappend eco_kept $name
        continue
      }
      puts "ECO $name $twin"
      lappend eco_kept $name
      incr swaps
      break
    }
  }
  puts "ECO hold buffer round $round: $count endpoints under $eco_hold_margin ps, $swaps buffers swapped"
  incr eco_delayed $swaps
  if {$swaps == 0} {
    break
  }
}

puts "ECO end: setup [eco_worst max slow] ps at slow, hold [eco_worst min fast] ps at fast,\
  $eco_clock_swaps clock drivers, $eco_slew_swaps slew drivers and $eco_faster cells to SLVT, $eco_slower to LVT, $eco_delayed hold buffers, SLVT [format %.1f [expr {100 * [eco_slvt_share]}]]%"
file delete $eco_spef

# SWAP LIST
# The list is written in the order of the swaps, so a cell that was swapped
# back ends on its last master.
set list_file [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt w]
foreach swap $eco_swaps {
  puts $list_file $swap
}
close $list_file
puts "ECO list: [llength $eco_swaps] swaps in 6_0_eco_swaps.txt"
