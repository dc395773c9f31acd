namespace eval bugle {
  # Whether a leaf net hangs from the root net through buffers alone.
  proc buffered_from {net root} {
    while {$net ne $root} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return 0
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
      }
      set net [[$inst findITerm A] getNet]
    }
    return 1
  }
}

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the ungated register leaf of its own clock nearest
# to it, and no two SRAMs share a leaf. In r17 both SRAMs of lane 0 joined one
# leaf of 12 registers, and that leaf's slew passed the limit at TT. With a
# driver of its own, the nearest leaf is the one whose driver stands nearest:
# with leaves of up to 20 sinks, the leaf of the nearest register was driven
# from up to 30 um away and its SRAM pin saw 66.6 ps of clock slew at the
# typical corner on its global route (r53).
set own_driver $::env(BUGLE_SRAM_DRIVER)
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {$own_driver} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [$inst getLocation] x y
  }
  lappend leaves [list $x $y $net]
}
set used_leaves {}

foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  set root [$block findNet $root_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf x y net
    if {[lsearch -exact $used_leaves [$net getName]] >= 0} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [bugle::buffered_from $net $root]} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 923 "No register leaf of $root_name near SRAM [[$pin getInst] getName]."
  }
  lappend used_leaves [$best getName]
  if {!$own_driver} {
    $pin connect $best
    utl::info FLW 924 "[[$pin getInst] getName] clocked from [$best getName],\
      [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away."
    continue
  }

  # OWN LEAF DRIVER
  # The SRAM pin stands in its channel, up to 23 um from the nearest leaf
  # driver, and on a shared BUFx6f leaf its long branch read 98 ps of clock
  # slew at SS on the global route (r53). Each SRAM therefore gets its own
  # driver beside its pin, a sibling of the chosen leaf's driver on the same
  # parent net, so it keeps the leaf's number of tree levels.
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set index [llength $used_leaves]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] "sram_clock_buffer_$index"]
  set branch [odb::dbNet_create $block "sram_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 924 "[[$pin getInst] getName] clocked from its own driver beside the SRAM on the parent of\
    [$best getName], whose driver stands [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away."
}
if {$own_driver} {
  global_connect
  detailed_placement
}
