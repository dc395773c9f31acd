foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/constraints/bugle_spmv.sdc

# PARASITICS AND ACTIVITY
# The sign-off run's typical SPEF and the activity of its workload run, so that
# every total here adds up to its power figure.
# A database before routing is timed with placement parasitics instead, for
# trials of the clock tree, and its clock wires are not split from its pins.
set extracted [expr {$::env(POWER_SPEF) ne ""}]
if {$extracted} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set scene [sta::cmd_scene]

namespace eval bugle {
  # A register bank: the instance name without its bit index and the mapper's suffix.
  proc bank_of {name} {
    set name [string map {\\ {}} $name]
    set prefix $::env(BUGLE_PREFIX)
    if {$prefix ne "" && [string first $prefix $name] == 0} {
      set name [string range $name [string length $prefix] end]
    }
    regsub {\$.*$} $name {} name
    regsub {(\[\d+\])+$} $name {} name
    return $name
  }

  proc add {key value} {
    variable sums
    if {![dict exists $sums $key]} {
      dict set sums $key 0.0
    }
    dict set sums $key [expr {[dict get $sums $key] + $value}]
  }
}

# CLOCK NETS
# A clock net is one that odb marks as a clock, from the port to every sink.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# INSTANCE GROUPS
set bugle::sums {}
set banks {}
set flops {}
set tree_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL"} {
    continue
  }
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
  set net [output_net $inst]
  if {[$master isBlock]} {
    set group macro
  } elseif {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
    set group tree
    lappend tree_cells [list $inst $net $internal $switching $leakage]
  } elseif {[$master isSequential]} {
    set group register
    lappend flops [list $inst $sta_inst $internal $switching $leakage]
  } elseif {[regexp {(^|/)hold\d+$} $name]} {
    set group hold
  } else {
    set group logic
  }
  foreach kind {internal switching leakage} {
    bugle::add "$group $kind" [set $kind]
  }
  bugle::add "$group count" 1
}

# CLOCK SPLIT
# A tree cell's switching power is that of the net it drives. The wire's share
# is its own capacitance from the SPEF (the D_NET total, which holds no pin
# capacitance) switched at the driver's toggle rate, and the rest is the pins
# on the net. The clock port's own net is in no cell's figure and is left out.
set wanted {}
foreach entry [expr {$extracted ? $tree_cells : {}}] {
  dict set wanted [string map {\\ {}} [[lindex $entry 1] getName]] 1
}
set spef [open [expr {$extracted ? $::env(POWER_SPEF) : "/dev/null"}]]
set numbers {}
set wire_caps {}
while {[gets $spef line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit_value unit_name]} {
    set farads [expr {$unit_value * [dict get {PF 1e-12 FF 1e-15 NF 1e-9} $unit_name]}]
  } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> number name]} {
    set name [string map {\\ {}} $name]
    if {[dict exists $wanted $name]} {
      dict set numbers $number $name
    }
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> number cap]} {
    if {[dict exists $numbers $number]} {
      dict set wire_caps [dict get $numbers $number] [expr {$cap * $farads}]
    }
  }
}
close $spef

set voltage 0.7
set wire_power 0.0
set pin_power 0.0
foreach entry [expr {$extracted ? $tree_cells : {}}] {
  lassign $entry inst net internal switching leakage
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $wire_caps $name]} {
    utl::error FLW 961 "No parasitics for clock net $name."
  }
  set driver [$net getFirstOutput]
  set pin [get_pins [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  set density [lindex [get_property $pin activity] 0]
  set wire [expr {min($switching, 0.5 * [dict get $wire_caps $name] * $voltage * $voltage * $density)}]
  set wire_power [expr {$wire_power + $wire}]
  set pin_power [expr {$pin_power + $switching - $wire}]
}

# SINK CLOCK PINS
# A register's internal power with every pin but its clock held still is the
# power that its clock pin draws. Every other register pin is held at once,
# after every activity has been read, because reading one after a change
# propagates them all again.
set clock_pin_power 0.0
set held {}
foreach entry $flops {
  lassign $entry inst sta_inst internal switching leakage
  set gated 0
  set clock_net [[$inst findITerm CLK] getNet]
  while {$clock_net ne "NULL"} {
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set clock_net [[[$driver getInst] findITerm A] getNet]
  }
  set data_density 0.0
  set clock_density 0.0
  foreach pin [get_pins -of_objects $sta_inst] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in {Q QN}} {
      set data_density [lindex [get_property $pin activity] 0]
    } elseif {$pin_name eq "CLK"} {
      set clock_density [lindex [get_property $pin activity] 0]
    }
    if {$pin_name ne "CLK"} {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
  dict set flop_data [$inst getName] [list $gated $data_density $clock_density]
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach entry $flops {
  lassign $entry inst sta_inst internal switching leakage
  set clock_internal [expr {min([lindex [sta::instance_power $sta_inst $scene] 0], $internal)}]
  set clock_pin_power [expr {$clock_pin_power + $clock_internal}]
  lassign [dict get $flop_data [$inst getName]] gated data_density clock_density
  dict lappend banks [bugle::bank_of [$inst getName]] \
    [list $clock_internal [expr {$internal + $switching + $leakage}] $gated $data_density $clock_density]
}

# REPORT
set mw 1e3
proc group_total {group} {
  set total 0.0
  foreach kind {internal switching leakage} {
    if {[dict exists $bugle::sums "$group $kind"]} {
      set total [expr {$total + [dict get $bugle::sums "$group $kind"]}]
    }
  }
  return $total
}
set all 0.0
puts [format "%-10s %7s %10s %10s %10s %10s" group cells internal switching leakage "total mW"]
foreach group {macro tree register hold logic} {
  set count [expr {[dict exists $bugle::sums "$group count"] ? [dict get $bugle::sums "$group count"] : 0}]
  set row [list $group $count]
  foreach kind {internal switching leakage} {
    set value [expr {[dict exists $bugle::sums "$group $kind"] ? [dict get $bugle::sums "$group $kind"] : 0.0}]
    lappend row [expr {$value * $mw}]
  }
  lappend row [expr {[group_total $group] * $mw}]
  set all [expr {$all + [group_total $group]}]
  puts [format "%-10s %7.0f %10.3f %10.3f %10.3f %10.3f" {*}$row]
}
set cells_only [expr {$all - [group_total macro]}]
puts [format "total %.3f mW, standard cells %.3f mW, leakage of standard cells %.4f mW" \
  [expr {$all * $mw}] [expr {$cells_only * $mw}] \
  [expr {([dict get $bugle::sums "tree leakage"] + [dict get $bugle::sums "register leakage"] + \
    [dict get $bugle::sums "hold leakage"] + [dict get $bugle::sums "logic leakage"]) * $mw}]]

set tree_own [expr {[dict get $bugle::sums "tree internal"] + [dict get $bugle::sums "tree leakage"]}]
set register_rest [expr {[group_total register] - $clock_pin_power}]
puts "clock split:"
puts [format "  tree buffers and gates (internal, leakage) %8.3f mW" [expr {$tree_own * $mw}]]
if {$extracted} {
  puts [format "  clock wires (switching on wire capacitance) %8.3f mW" [expr {$wire_power * $mw}]]
  puts [format "  sink clock pins (switching on pin capacitance) %8.3f mW" [expr {$pin_power * $mw}]]
} else {
  set pin_power [dict get $bugle::sums "tree switching"]
  puts [format "  clock nets, wires and pins (switching, placement estimate) %8.3f mW" [expr {$pin_power * $mw}]]
}
puts [format "  sink clock pins (registers' internal power) %8.3f mW" [expr {$clock_pin_power * $mw}]]
puts [format "  clock in all %8.3f mW" [expr {($tree_own + $wire_power + $pin_power + $clock_pin_power) * $mw}]]
puts [format "registers apart from their clock pins %8.3f mW" [expr {$register_rest * $mw}]]

# REGISTER BANKS
# Each bank's clock-pin power, whether a clock gate drives its tree branch, and how often its
# bits change: output toggles per clock cycle, averaged over the bank.
set rows {}
dict for {bank members} $banks {
  set clock_sum 0.0
  set total_sum 0.0
  set gated 0
  set toggles 0.0
  foreach member $members {
    lassign $member clock_internal total is_gated data_density clock_density
    set clock_sum [expr {$clock_sum + $clock_internal}]
    set total_sum [expr {$total_sum + $total}]
    incr gated $is_gated
    if {$clock_density > 0} {
      set toggles [expr {$toggles + $data_density / ($clock_density / 2.0)}]
    }
  }
  set count [llength $members]
  lappend rows [list $bank $count $clock_sum $total_sum $gated [expr {$toggles / $count}]]
}
set out [open $::env(POWER_BANKS) w]
puts $out "bank\tflops\tclock_pin_mw\ttotal_mw\tgated_flops\ttoggles_per_cycle"
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row bank count clock_sum total_sum gated toggles
  puts $out [format "%s\t%d\t%.4f\t%.4f\t%d\t%.3f" $bank $count [expr {$clock_sum * $mw}] \
    [expr {$total_sum * $mw}] $gated $toggles]
}
close $out
puts "register banks written to $::env(POWER_BANKS)"
