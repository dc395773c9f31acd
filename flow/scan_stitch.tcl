source $::env(FLOW_DIR)/geometry.tcl

namespace eval bugle {
  # The clock port behind a clock pin's net, through clock gates and buffers.
  proc clock_port {net} {
    variable clock_ports
    set start $net
    while {![dict exists $clock_ports $net]} {
      set port ""
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
      if {$port ne ""} {
        dict set clock_ports $net $port
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        dict set clock_ports $net ""
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      set net [$input getNet]
    }
    set port [dict get $clock_ports $net]
    dict set clock_ports $start $port
    return $port
  }

  # Snake order through a set of flops: rows of bins upwards or downwards, with the
  # direction along x turning at every bin.
  proc snake {flops upwards bin} {
    set keyed {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      lappend keyed [list [expr {$y / $bin}] $x $flop]
    }
    set order {}
    set bins [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    if {!$upwards} {
      set bins [lreverse $bins]
    }
    set eastwards 1
    foreach row $bins {
      set members [lsearch -all -inline -index 0 -integer $keyed $row]
      set members [lsort -integer -index 1 [expr {$eastwards ? "-increasing" : "-decreasing"}] $members]
      foreach entry $members {
        lappend order [lindex $entry 2]
      }
      set eastwards [expr {!$eastwards}]
    }
    return $order
  }

  # Flops behind one clock gate follow each other, so that only the link into
  # each group crosses from one gated clock to another. Each group is walked
  # in rows, upwards or downwards and from either end of its snake, whichever
  # starts nearest the flop before it: a result FIFO entry is one tall column,
  # and walking every entry the same way linked each entry's last flop at the
  # south edge to the next entry's first at the north edge, 107 um away (r35).
  proc group_by_gate {order upwards row} {
    set groups {}
    foreach flop $order {
      set gate [gate_of $flop]
      if {$gate ne ""} {
        dict lappend groups $gate $flop
      }
    }
    set grouped {}
    set done {}
    foreach flop $order {
      set gate [gate_of $flop]
      if {$gate eq ""} {
        lappend grouped $flop
      } elseif {![dict exists $done $gate]} {
        set walk [snake [dict get $groups $gate] $upwards $row]
        if {[llength $grouped]} {
          set previous [lindex $grouped end]
          set nearest [distance $previous [lindex $walk 0]]
          set other [snake [dict get $groups $gate] [expr {!$upwards}] $row]
          foreach candidate [list [lreverse $walk] $other [lreverse $other]] {
            set length [distance $previous [lindex $candidate 0]]
            if {$length < $nearest} {
              set walk $candidate
              set nearest $length
            }
          }
        }
        lappend grouped {*}$walk
        dict set done $gate 1
      }
    }
    return $grouped
  }

  # Manhattan distance between two instances' origins, in database units.
  proc distance {a b} {
    lassign [$a getLocation] xa ya
    lassign [$b getLocation] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
  }

  # The clock net of a flop whose clock comes straight from a clock gate.
  proc gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    return [$net getName]
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm scan_en] getNet]
set bugle::clock_ports {}

# FLOPS BY CLOCK
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [bugle::clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    clk {lappend core_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {utl::error FLW 931 "[$inst getName] is clocked from '$port', which has no scan chain."}
  }
}

# CHAIN ORDER
# The clk flops are cut into seven bands of equal count from west to east. Each
# chain runs north through the western half of its band and back south through the
# eastern half, so that it starts and ends near its pins on the south edge.
set bin [expr {round(5.4 * $scale)}]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < 7} {incr chain} {
  set band [lrange $by_x [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
  set half [expr {[llength $band] / 2}]
  set north [bugle::snake [lrange $band 0 [expr {$half - 1}]] 1 $bin]
  set south [bugle::snake [lrange $band $half end] 0 $bin]
  if {$::env(BUGLE_SCAN_BY_GATE)} {
    set north [bugle::group_by_gate $north 1 $row]
    set south [bugle::group_by_gate $south 0 $row]
  }
  lappend chains [concat $north $south]
}
set half [expr {[llength $ring_flops] / 2}]
set ring_by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $ring_flops]
lappend chains [concat [bugle::snake [lrange $ring_by_x 0 [expr {$half - 1}]] 1 $bin] \
  [bugle::snake [lrange $ring_by_x $half end] 0 $bin]]

# A chain that ends on a synchroniser's first stage would put a crossing on the
# scan output, so such a flop trades places with the one before it.
set checked {}
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  if {[bugle::is_first_sync_stage [lindex $order $last]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
  }
  lappend checked $order
}
set chains $checked

# STITCH
# The flow buffered the ports before the chains existed, so each scan_in gets its
# input buffer here, next to its pin. Hold repair can then lengthen the path to a
# first flop whose clock arrives after the ports' mean.
set core [$block getCoreArea]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED

  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # scan_out is held low outside shift by an AND with scan_en, next to its pin.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  # An output buffer stands between the gate and the pin, so that the port sees a
  # buffer and not logic.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$gate findITerm A] connect $enable_net
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $gated_net
  [$out_buffer findITerm A] connect $gated_net
  [$out_buffer findITerm Y] connect $out_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  foreach cell [list $gate $out_buffer] {
    $cell setLocation [$pin_box xMin] [$core yMin]
    $cell setPlacementStatus PLACED
  }

  set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  utl::info FLW 932 "Scan chain $chain on $clock: [llength $order] flops."
}

# Supply pins of the new gates
global_connect

