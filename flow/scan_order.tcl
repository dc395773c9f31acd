source $::env(FLOW_DIR)/geometry.tcl

namespace eval bugle {
  # The flop that drives a scan input, through buffers and inverters, or the
  # scan_in buffer that starts the chain.
  proc scan_source {flop} {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match scan_in_buffer_* [$inst getName]]} {
        return $inst
      }
      if {![regexp {^(BUF|HB|INV)} $master]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Mean clock arrival over a set of flops' clock pins, in ps.
  proc mean_latency {flops} {
    set sum 0.0
    foreach flop $flops {
      set pin [get_pins [string map {\\ {}} [$flop getName]]/CLK]
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $flops]}]
  }
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# CHAINS AS STITCHED
# Each chain is followed from its scan_in buffer through the scan inputs that
# placement stitched.
set successor {}
set chain_starts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [bugle::scan_source $inst]
  if {$source eq ""} {
    utl::error FLW 941 "No scan source for [$inst getName]."
  }
  if {[string match scan_in_buffer_* [$source getName]]} {
    dict set chain_starts [$source getName] $inst
  } else {
    dict set successor [$source getName] $inst
  }
}

# NEW ORDER
# A link between two flops of one clock leaf needs almost no hold repair, and a
# link between leaves needs buffers wherever its capture clock arrives later
# than its launch clock. In r49, 5,938 links between leaves took 4,617 hold
# buffers and 4,080 links within a leaf took 328. Each chain therefore takes
# its flops leaf by leaf, with the leaves in the order in which the placed
# chain first reached them, so the chain keeps its path across the core. Each
# run of four neighbouring leaves is taken in falling clock latency, so that
# most links between leaves launch later than they capture. Within a leaf the
# walk goes to the nearest flop not yet taken.
set leaf_run 4
set total_links 0
set leaf_links 0
for {set chain 0} {$chain < 8} {incr chain} {
  set start_name "scan_in_buffer_$chain"
  set buffer [$block findInst $start_name]
  set order {}
  set flop [dict get $chain_starts $start_name]
  while {1} {
    lappend order $flop
    if {![dict exists $successor [$flop getName]]} {
      break
    }
    set flop [dict get $successor [$flop getName]]
  }

  set leaves {}
  foreach flop $order {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaf_names [dict keys $leaves]

  set latencies {}
  foreach name $leaf_names {
    dict set latencies $name [bugle::mean_latency [dict get $leaves $name]]
  }
  set chain_mean [bugle::mean_latency $order]

  set sorted {}
  set runs [expr {([llength $leaf_names] + $leaf_run - 1) / $leaf_run}]
  for {set index 0} {$index < $runs} {incr index} {
    set run {}
    foreach name [lrange $leaf_names [expr {$index * $leaf_run}] [expr {($index + 1) * $leaf_run - 1}]] {
      lappend run [list $name [dict get $latencies $name]]
    }
    set run [lmap entry [lsort -real -decreasing -index 1 $run] {lindex $entry 0}]

    # The first and last flops of a chain are port registers of scan_in and
    # scan_out, whose clocks must stay near the mean arrival. The first run
    # starts, and the last run ends, with its leaf nearest the chain's mean.
    if {[llength $run] > 1 && ($index == 0 || $index == $runs - 1)} {
      set nearest [lindex $run 0]
      foreach name $run {
        if {abs([dict get $latencies $name] - $chain_mean) < abs([dict get $latencies $nearest] - $chain_mean)} {
          set nearest $name
        }
      }
      set run [lsearch -all -inline -exact -not $run $nearest]
      if {$index == $runs - 1} {
        lappend run $nearest
      } else {
        set run [linsert $run 0 $nearest]
      }
    }
    lappend sorted {*}$run
  }

  set new_order {}
  lassign [$buffer getLocation] x y
  foreach name $sorted {
    set left [dict get $leaves $name]
    while {[llength $left]} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach flop $left {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new_order $flop
      lassign [$flop getLocation] x y
    }
  }

  # A chain that ends on a synchroniser's first stage would put a crossing on
  # the scan output, so such a flop trades places with the one before it.
  set last [expr {[llength $new_order] - 1}]
  if {[bugle::is_first_sync_stage [lindex $new_order $last]]} {
    set new_order [lreplace $new_order [expr {$last - 1}] $last \
      [lindex $new_order $last] [lindex $new_order [expr {$last - 1}]]]
  }

  # RESTITCH
  set previous [[$buffer findITerm Y] getNet]
  set previous_leaf ""
  foreach flop $new_order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne ""} {
      incr total_links
      if {$leaf eq $previous_leaf} {
        incr leaf_links
      }
    }
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
  }
  set gate [$block findInst "scan_out_gate_$chain"]
  set gate_input [$gate findITerm B]
  $gate_input disconnect
  $gate_input connect $previous
  utl::info FLW 942 "Scan chain $chain: [llength $new_order] flops on [llength $leaf_names] clock leaves."
}
utl::info FLW 943 "Scan links within a clock leaf: $leaf_links of $total_links."
