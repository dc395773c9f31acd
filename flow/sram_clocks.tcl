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
# Each SRAM clock pin joins the leaf net of the nearest ungated register of its
# own clock, which stands in its lane's channel beside it, and no two SRAMs
# share a leaf. In r17 both SRAMs of lane 0 joined one leaf of 12 registers,
# and that leaf's slew passed the limit at TT; lane 1's shared one too.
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
  lassign [$inst getLocation] x y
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
  $pin connect $best
  lappend used_leaves [$best getName]
  utl::info FLW 924 "[[$pin getInst] getName] clocked from [$best getName],\
    [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away."
}
