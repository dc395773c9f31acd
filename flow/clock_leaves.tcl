# LEAF DRIVERS BY LOAD
# The tree is built with BUFx6f leaves, which draw about a third of a BUFx12's
# internal power (r53), and clusters of up to 20 sinks. A leaf whose wire is
# long for that drive is sized up here, one size at a time, until every sink
# sees at most BUGLE_LEAF_SLEW ps of clock slew at the slow corner on its
# global route. In r53 the leaf of the xld_ capture registers reached 102 ps
# at SS and put them 51.5 ps from the mean arrival.
set leaf_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set slew_limit $::env(BUGLE_LEAF_SLEW)
set block [ord::get_db_block]
set db [ord::get_db]

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A leaf drives registers, SRAM clock pins or clock gates. It can also drive
# the tree builder's dummy loads, which are buffers.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The tree's M5 estimate read 54.8 ps on a leaf that global routing put at
# 121 ps, and the platform's own clock wire estimate missed leaves that
# global routing took around an SRAM (r53). The tree is therefore routed
# globally here with the flow's layers, the leaves are sized on that route,
# and the placement estimate is set again afterwards.
source $::env(FASTROUTE_TCL)
global_route
estimate_parasitics -global_routing
set resized 0
set leaves 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set size [lsearch -exact $leaf_sizes $master]
  if {$size < 0} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![drives_registers $net]} {
    continue
  }
  incr leaves
  set slew [worst_sink_slew $net]
  while {$slew > $slew_limit && $size < [llength $leaf_sizes] - 1} {
    incr size
    $inst swapMaster [$db findMaster [lindex $leaf_sizes $size]]
    estimate_parasitics -global_routing
    set previous $slew
    set slew [worst_sink_slew $net]

    # A wire that limits the slew by its own resistance gains little from a
    # larger driver, which then only costs power.
    if {$slew > 0.9 * $previous} {
      incr size -1
      $inst swapMaster [$db findMaster [lindex $leaf_sizes $size]]
      estimate_parasitics -global_routing
      set slew $previous
      break
    }
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    utl::info FLW 991 "[$inst getName]: $master to [[$inst getMaster] getName], [format %.1f $slew] ps."
  }
}
detailed_placement
set_wire_rc -clock -layer M5
estimate_parasitics -placement
utl::info FLW 992 "Clock leaves sized for $slew_limit ps: $resized of $leaves leaf drivers."
