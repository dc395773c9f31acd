# Static IR analysis of a routed database, as the final report runs it (the
# flow's slow corner, vectorless activity, every M9 strap a source), with each
# rail's node voltages written out and the worst node located. Run by
# `make ir-nodes` on 6_final.odb; it changes no database. It fails where a
# rail drops more than 2.5%, which leaves a parent 0.5% of the 3% on the
# macro's worst node.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(FLOW_DIR)/layer_rc.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set out $::env(IR_NODES_DIR)
file mkdir $out
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set drop_limit 0.025
set over {}
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -voltage_file $out/$net.csv
  # Each line: instance, terminal, layer, x, y, voltage.
  set stream [open $out/$net.csv]
  gets $stream header
  set worst ""
  set worst_drop -1
  set count 0
  while {[gets $stream line] >= 0} {
    set fields [split [string map {" " ""} $line] ","]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "unparsed line in $out/$net.csv: $line"
    }
    lassign $fields name terminal layer x y voltage
    incr count
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $x $y $layer $name]
    }
  }
  close $stream
  if {$worst eq ""} {
    error "no node voltages in $out/$net.csv"
  }
  lassign $worst x y layer name
  if {$worst_drop > $drop_limit * 0.63} {
    lappend over $net
  }
  puts [format "%s worst of %d terminals: %.2f mV (%.2f%% of 0.63 V) at %s on %s, x %.3f, y %.3f um" \
    $net $count [expr {$worst_drop * 1000}] [expr {$worst_drop / 0.63 * 100}] $name $layer $x $y]
  # Standard cells within 3 um of the node, fillers and taps aside, with their
  # power at this corner; SRAM macros there are named apart.
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set reach [expr {3 * $dbu}]
  set near {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMax] < $px - $reach || [$box xMin] > $px + $reach} continue
    if {[$box yMax] < $py - $reach || [$box yMin] > $py + $reach} continue
    if {[$master isBlock]} {
      lappend macros [$inst getName]
    } else {
      lappend near [$inst getName]
    }
  }
  puts "$net: SRAM macros within 3 um of the node: [expr {[llength $macros] ? [join $macros {, }] : {none}}]"
  # Their total power at this corner, by sta::instance_power (internal,
  # switching, leakage, total), and the five largest.
  set scene [sta::find_scene slow]
  set total 0.0
  set powers {}
  foreach name $near {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "no timing instance for $name"
    }
    set power [lindex [sta::instance_power $inst $scene] 3]
    set total [expr {$total + $power}]
    lappend powers [list $power $name]
  }
  puts [format "%s: %d cells within 3 um of the node, %.1f uW (%.1f uA at 0.63 V)" \
    $net [llength $near] [expr {$total * 1e6}] [expr {$total / 0.63 * 1e6}]]
  foreach entry [lrange [lsort -real -decreasing -index 0 $powers] 0 4] {
    lassign $entry power name
    puts [format "  %.1f uW %s (%s)" [expr {$power * 1e6}] $name \
      [[[$block findInst $name] getMaster] getName]]
  }
}

if {[llength $over]} {
  utl::error FLW 960 "Static drop over [expr {100 * $drop_limit}]% of 0.63 V on [join $over { and }]."
}
puts "IR nodes: every rail within [expr {100 * $drop_limit}]% of 0.63 V"
