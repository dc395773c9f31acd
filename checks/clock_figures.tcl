source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set corner $::env(CORNERS)

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/constraints/bugle_spmv.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE)} {
  # A tree before routing, timed on its global route with the flow's layers,
  # which places clock wires on M4 to M7 as routing will.
  source $::env(FASTROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# PORT REGISTERS
# A port register is the first register that a data input reaches through its
# buffers and logic, or the last one before a data output.
proc next_insts {inst forward} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$forward && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found [list [$load getInst] [[$load getMTerm] getName]]
        }
      }
    } elseif {!$forward && [$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend found [list [$driver getInst] [[$driver getMTerm] getName]]
      }
    }
  }
  return $found
}

proc port_registers_of {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  set front {}
  if {$forward} {
    foreach load [$net getITerms] {
      lappend front [list [$load getInst] [[$load getMTerm] getName]]
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend front [list [$driver getInst] [[$driver getMTerm] getName]]
    }
  }
  set registers {}
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry inst pin
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {$pin ne "CLK" && $pin ne "clk"} {
          lappend registers $inst
        }
        continue
      }
      lappend next {*}[next_insts $inst $forward]
    }
    set front $next
  }
  return $registers
}

set skipped {clk ring_clk rst_n ring_rst_n scan_en}
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $skipped $name] >= 0 || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  foreach inst [port_registers_of $bterm] {
    set clock_pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/CLK"]
    if {$clock_pin eq ""} {
      set clock_pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/clk"]
    }
    if {$clock_pin ne ""} {
      dict set port_registers [get_full_name $clock_pin] $name
    }
  }
}

# ARRIVALS BY CLOCK
set register_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/CLK"]
    if {$pin ne ""} {
      lappend register_clock_pins $pin
    }
  }
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]

  set arrivals {}
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin $register_clock_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "$clock: no registers"
    continue
  }
  set sorted [lsort -real $arrivals]
  puts [format "%s %s: insertion delay %.1f to %.1f ps over %d registers, median %.1f ps" \
    $corner $clock [lindex $sorted 0] [lindex $sorted end] [llength $sorted] \
    [lindex $sorted [expr {[llength $sorted] / 2}]]]

  puts [format "%s %s: clock slew at most %.1f ps, at %s" $corner $clock $worst_slew $worst_slew_pin]
  if {$corner eq "typical" && $worst_slew > 60.0} {
    fail [format "%s %s: clock slew %.1f ps at %s, limit 60 ps at the typical corner" $corner $clock $worst_slew $worst_slew_pin]
  }

  set port_arrivals {}
  set worst_pin ""
  dict for {pin port} $port_registers {
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq $clock} {
      dict set port_arrivals $pin [arrival $pin]
    }
  }
  if {[dict size $port_arrivals] == 0} {
    fail "$clock: no port registers"
    continue
  }
  set values [dict values $port_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  dict for {pin value} $port_arrivals {
    if {abs($value - $mean) > $worst} {
      set worst [expr {abs($value - $mean)}]
      set worst_pin $pin
    }
  }
  set values [lsort -real $values]
  puts [format "%s %s: %d port registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps, worst %.1f ps from the mean at %s (%s)" \
    $corner $clock [llength $values] $mean [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}] $worst $worst_pin [dict get $port_registers $worst_pin]]
  if {$worst > $limit} {
    fail [format "%s %s: port register %s is %.1f ps from the mean, limit %.1f ps" $corner $clock $worst_pin $worst $limit]
  }
}

# CELLS
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $scale}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "cells %d (taps, fillers and macros aside), SLVT %d (%.1f%%, limit 25%%)" $cells $slvt $share]
puts [format "utilization %.1f%% of the core with macros (%.0f um2 of cells, %.0f um2 of macros)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
if {$share > 25.0} {
  fail [format "SLVT share %.1f%% is above 25%%" $share]
}

if {$failures} {
  puts "CLOCK FIGURES FAIL: $failures"
  exit 1
}
puts "CLOCK FIGURES PASS"
