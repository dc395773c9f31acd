# The last setup misses of the routed database are mended by moving cells on
# the failing paths from LVT to SLVT, and the last hold misses by moving SLVT
# cells on those paths back to LVT. Each twin has the same footprint and pins
# and differs only in its implant layer, so no wire moves and no routing is
# redone. Margins are in ps above the flow's own extraction.
set eco_setup_margin 5
set eco_hold_margin 3
set eco_slvt_ceiling 0.20
set eco_rounds 6

# PARASITICS
# Each corner reads the extracted parasitics, as sign-off does. The final report
# propagates the clocks only after this hook, so it is done here first.
set_propagated_clock [all_clocks]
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
      replace_cell $inst $twin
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
set eco_kept {}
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
    replace_cell $inst $twin
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set through [find_timing_paths -path_delay max -scenes slow -through $outputs]
    if {[llength $through] && [get_property [lindex $through 0] slack] < $eco_setup_margin} {
      replace_cell $inst $master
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

puts "ECO end: setup [eco_worst max slow] ps at slow, hold [eco_worst min fast] ps at fast,\
  $eco_faster cells to SLVT, $eco_slower to LVT, SLVT [format %.1f [expr {100 * [eco_slvt_share]}]]%"
file delete $eco_spef
