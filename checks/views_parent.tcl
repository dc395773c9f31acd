source [file join [file dirname [file normalize [info script]]] views_liberty.tcl]
set project [file dirname [file dirname [file normalize [info script]]]]
set side $::env(VIEWS_SIDE)
set design [expr {[info exists ::env(VIEWS_DESIGN)] ? $::env(VIEWS_DESIGN) : "bugle_spmv"}]
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
set kit $::env(PLATFORM_DIR)
set name ${design}_${mode}_$corner
set out_dir $::env(VIEWS_OUT)
file mkdir $out_dir
set table_file $out_dir/${name}_$side.txt
file delete $table_file
set table [open $table_file.part w]

# A side that stops early leaves its reason in the table, and the table keeps its
# .part name, so that the comparison fails on it.
proc give_up {message} {
  puts $::table "error $message"
  close $::table
  puts "views_parent $::side: $message"
  exit 1
}

set clock_names {clk ring_clk}

# VIEWS
set late [expr {[info exists ::env(VIEWS_LATE)] ? $::env(VIEWS_LATE) : "$::env(VIEWS_DIR)/$name.lib"}]
set early [expr {[info exists ::env(VIEWS_EARLY)] ? $::env(VIEWS_EARLY) : "$::env(VIEWS_DIR)/${name}_early.lib"}]
set view {}
if {[file exists $late]} {
  set view [read_view $late]
} elseif {$side eq "view"} {
  give_up "no late view $late"
}
if {$side eq "view" && ![file exists $early]} {
  give_up "no early view $early"
}

# SWEEP POINTS
# The indices of the view's tables, with a point midway between each pair of
# neighbours. Where the view has no table over a variable, the contract's indices
# stand in for them.
proc sweep_points {contract found} {
  set points [lsort -real -unique [expr {[llength $found] ? $found : $contract}]]
  set merged {}
  foreach value $points {
    if {[llength $merged] && abs($value - [lindex $merged end]) < 1e-6} continue
    lappend merged $value
  }
  set swept {}
  foreach value $merged next [lrange $merged 1 end] {
    lappend swept $value
    if {$next ne ""} {
      lappend swept [expr {($value + $next) / 2.0}]
    }
  }
  return $swept
}

set indices [expr {[llength $view] ? [view_indices $view] : {}}]
proc indices_of {indices variables} {
  set found {}
  foreach variable $variables {
    if {[dict exists $indices $variable]} {
      lappend found {*}[dict get $indices $variable]
    }
  }
  return $found
}
set data_slews [sweep_points {5 20 50 100 200 300} [indices_of $indices constrained_pin_transition]]
set clock_slews [sweep_points {10 40 80} [indices_of $indices {related_pin_transition input_net_transition}]]
set loads [sweep_points {1 2.5 5 10 20 40 80} [indices_of $indices total_output_net_capacitance]]

# MEAN CLOCK ARRIVAL
# Both sides count from the mean stated in the view's header. Without a view the
# flat side still runs, from 0, to list the pins that would need arcs.
set means {}
foreach clock $clock_names {
  if {[llength $view] && [dict exists $view means $clock]} {
    dict set means $clock [dict get $view means $clock]
  } elseif {$side eq "view"} {
    give_up "$late states no mean clock arrival for $clock"
  } else {
    dict set means $clock 0.0
  }
}

# PARENT
# Every port of the routed netlist goes straight to a parent port of its name. For
# the hold of the macro in a parent, each clock comes through a parent clock buffer.
set netlist $work/6_final.v
if {![file exists $netlist]} {
  give_up "no netlist $netlist"
}
set stream [open $netlist]
set found_module 0
set ports {}
while {[gets $stream line] >= 0} {
  if {[regexp "^module $design \\(" $line]} {
    set found_module 1
  }
  if {!$found_module} continue
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range port]} {
    lappend ports [list $direction [string trim $range] $port]
  }
  if {[regexp {^\s*(wire|endmodule)\b} $line]} break
}
close $stream
if {![llength $ports]} {
  give_up "$netlist declares no ports of $design"
}

set clock_buffer BUFx12_ASAP7_75t_L
set parent_file $out_dir/${name}_${side}_parent.v
set stream [open [expr {$side eq "alone" ? "/dev/null" : $parent_file}] w]
puts $stream "module views_parent ([join [lmap entry $ports {lindex $entry 2}] {, }]);"
foreach entry $ports {
  lassign $entry direction range port
  puts $stream "  $direction [expr {$range eq "" ? "" : "$range "}]$port;"
}
set connections {}
foreach entry $ports {
  set port [lindex $entry 2]
  if {$side eq "buffered" && $port in $clock_names} {
    puts $stream "  wire ${port}_to_block;"
    puts $stream "  $clock_buffer u_${port}_buffer (.A($port), .Y(${port}_to_block));"
    lappend connections "    .$port\(${port}_to_block\)"
  } else {
    lappend connections "    .$port\($port\)"
  }
}
puts $stream "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream

# LIBRARIES
proc read_kit {kit corner} {
  set kit_corner [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $kit/lib/NLDM/asap7sc7p5t_${part}_${vt}_${kit_corner}_nldm_$date
    }
  }
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
}

# PORT NET PARASITICS
# read_spef -path maps the SPEF's port nodes to the hierarchical pins of u_block,
# so no network holds the parent pin that drives or loads a port net: OpenSTA then
# times every port net of the macro without its wire. The port nets are written
# again with parent names (the parent port, or the buffer pin for a buffered
# clock) and read after the whole SPEF, which they replace.
proc port_spef {source target connections} {
  set stream [open $source]
  set text [read $stream]
  close $stream
  set map_at [string first "\n*NAME_MAP" $text]
  set ports_at [string first "\n*PORTS" $text]
  set nets_at [string first "\n*D_NET" $text $ports_at]
  if {$map_at < 0 || $ports_at < 0 || $nets_at < 0} {
    error "$source has no name map, port list or nets"
  }
  set names [dict create]
  foreach line [split [string range $text $map_at $ports_at] "\n"] {
    if {[scan $line {*%d %s} index name] == 2} {
      dict set names $index $name
    }
  }
  set ports [dict create]
  foreach line [split [string range $text $ports_at $nets_at] "\n"] {
    if {[scan $line {%s %s} port direction] == 2} {
      dict set ports $port $direction
    }
  }
  set out [open $target w]
  puts -nonewline $out [string range $text 0 $map_at]
  set count 0
  set at $nets_at
  while {$at >= 0} {
    set end [string first "\n*END" $text $at]
    scan [string range $text $at [expr {$at + 40}]] {%s *%d} - index
    set port [dict get $names $index]
    if {[dict exists $ports $port]} {
      lassign [expr {[dict exists $connections $port] ? [dict get $connections $port] : [list $port $port]}] net pin
      set section [string range $text [expr {$at + 1}] [expr {$end + 4}]]
      if {$pin ne $port} {
        set direction [expr {[dict get $ports $port] eq "I" ? "O" : "I"}]
        set section [string map [list "*P $port [dict get $ports $port]" "*I $pin $direction"] $section]
      }
      set mapped {}
      foreach token [regexp -all -inline {\S+|\s+} $section] {
        if {[regexp {^\*(\d+)(:.*)?$} $token -> number rest]} {
          # Flat instance names hold the divider, so it is escaped below u_block.
          set token [expr {$number == $index ? "$net$rest" : "u_block/[string map {/ \\/} [dict get $names $number]]$rest"}]
        } elseif {$token eq $port} {
          set token $pin
        }
        append mapped $token
      }
      puts $out "\n$mapped"
      incr count
    }
    set at [string first "\n*D_NET" $text $end]
  }
  close $out
  return $count
}

# Drivers without parasitics are allowed only where they drive no net (the tree's
# dummy loads) or drive a parent net, which is ideal.
proc check_annotation {{parent_drivers {}}} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    give_up "report_parasitic_annotation gave no count"
  }
  if {$partial > 0} {
    give_up "$partial drivers are partially annotated"
  }
  set unannotated 0
  foreach line [split [lindex [split [string map {"Found" "\x01"} $report] "\x01"] 1] "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "* unannotated drivers*" $line] || $pin_name in $parent_drivers} continue
    incr unannotated
    set pin [get_pins -quiet $pin_name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
    if {![llength $pin] || ([llength $net] && $net ne "NULL")} {
      give_up "$pin_name drives a net without parasitics"
    }
  }
  puts $::table "annotation unannotated_without_net $unannotated partial 0"
}

set spef $work/6_final.spef
switch $side {
  flat - buffered {
    if {![file exists $spef]} {
      give_up "no SPEF $spef"
    }
    read_kit $kit $corner
    read_verilog $netlist
    read_verilog $parent_file
    link_design views_parent
    read_spef -path u_block $spef
    set connections {}
    if {$side eq "buffered"} {
      foreach clock $clock_names {
        dict set connections $clock [list ${clock}_to_block u_${clock}_buffer:Y]
      }
    }
    set port_file $out_dir/${name}_${side}_ports.spef
    set port_nets [port_spef $spef $port_file $connections]
    read_spef $port_file
    puts $table "port_nets $port_nets"
    check_annotation [expr {$side eq "buffered" ? $clock_names : {}}]
  }
  alone {
    read_kit $kit $corner
    read_verilog $netlist
    link_design $design
    read_spef $spef
    check_annotation
  }
  view {
    read_liberty -max $late
    read_liberty -min $early
    read_verilog $parent_file
    link_design views_parent
  }
  default {
    give_up "VIEWS_SIDE is flat, view, alone or buffered"
  }
}

# SCAN ENABLE IN SHIFT
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so
# with scan_en held at its port the registers behind clock gates (chain 5's
# first one, in a result FIFO entry) have no clock in shift. scan_en is held at
# every other load instead, and the clock gates' test pins stay free.
proc hold_scan_enable {net_name} {
  set leaves {}
  set nets [list [get_nets $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {![string match ICG* $master]} {
        lappend leaves $pin
      }
    }
  }
  if {![llength $leaves]} {
    give_up "no load of $net_name"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $leaves
}

# HOLD INSIDE THE MACRO
# The sign-off constraints as they stand, on the macro alone or at the parent's
# ports, with the clocks propagated. Only register-to-register paths count.
if {$side in {alone buffered}} {
  set ::clock_tree_built 1
  source $project/constraints/$mode.sdc
  source $project/constraints/bugle_spmv.sdc
  if {$mode eq "shift"} {
    hold_scan_enable [expr {$side eq "alone" ? "scan_en" : "u_block/scan_en"}]
  }
  set paths [find_timing_paths -path_delay min -from [all_registers -clock_pins] \
    -group_path_count 600 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    set end_name [get_full_name $endpoint]
    set start_name [get_full_name [get_property $path startpoint]]
    regsub {^u_block/} $end_name {} end_name
    regsub {^u_block/} $start_name {} start_name
    puts $table [format "hold %s %s %.3f" $end_name $start_name [get_property $path slack]]
  }
  puts $table "complete"
  close $table
  file rename -force $table_file.part $table_file
  exit 0
}

# PARENT CONSTRAINTS
# The sign-off clocks, uncertainties, port budgets and exceptions, set at the
# parent's ports. The budgets count from the mean clock arrival, so the flat side
# adds the mean to its input delays and takes it from its output delays.
# The mode's file holds scan_en by case analysis on both sides. Scan_en is static
# in each mode, so its own port is not compared, and a parent must hold it steady
# while the mode lasts.
source $project/constraints/$mode.sdc
if {$mode eq "shift" && $side eq "flat"} {
  hold_scan_enable u_block/scan_en
}
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set core_scan_budget [expr {0.4 * $core_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]
set budgets [list \
  clk input 650 {mat_tdata[*] mat_tvalid mat_tlast} \
  clk output 650 {mat_tready} \
  clk input 450 {xld_tdata[*] xld_tvalid xld_tlast} \
  clk output 450 {xld_tready} \
  clk input 400 {res_tready} \
  clk output 400 {res_tdata[*] res_tvalid res_tlast} \
  ring_clk input 5000 {ring_in ring_shift ring_capture ring_update} \
  ring_clk output 5000 {ring_out} \
  clk input $core_scan_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
  clk output $core_scan_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} \
  ring_clk input $ring_scan_budget {scan_in[7]} \
  ring_clk output $ring_scan_budget {scan_out[7]} \
  clk input 0 {rst_n} \
  ring_clk input 0 {ring_rst_n}]
set budgeted {}
foreach {clock direction budget names} $budgets {
  set objects [get_ports $names]
  set offset [expr {$side eq "flat" ? [dict get $means $clock] : 0.0}]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $offset}] $objects
    set_input_delay -clock $clock -min $offset $objects
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $offset}] $objects
    set_output_delay -clock $clock -min [expr {-$offset}] $objects
  }
  foreach object $objects {
    dict set budgeted [get_full_name $object] $clock
  }
}

# Crossings keep sign-off's bound and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The resets are compared as recovery against their own clock, which is what a
# Liberty setup arc can carry, so sign-off's set_max_delay -ignore_clock_latency is
# left out. Removal has no check, as in sign-off.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

set clock_ports [get_ports $clock_names]
set data_inputs {}
set outputs {}
foreach entry $ports {
  lassign $entry direction range port
  foreach object [get_ports [expr {$range eq "" ? $port : "$port\[*\]"}]] {
    set full_name [get_full_name $object]
    if {$full_name in $clock_names || $full_name eq "scan_en"} continue
    if {![dict exists $budgeted $full_name]} {
      give_up "port $full_name has no budget"
    }
    if {$direction eq "input"} {
      lappend data_inputs $object
    } else {
      lappend outputs $object
    }
  }
}

# FLAT OR VIEW TIMING
if {$side eq "flat"} {
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
} else {
  # The arcs carry the macro's derates, and the parent holds nothing else, so the
  # view side has none.
  foreach clock $clock_names {
    set timing {}
    foreach entry [dict get $view pins $clock timing] {
      if {[string match *_clock_tree_path [dict get $entry type]]} {
        dict set timing [dict get $entry type] [dict get $entry tables]
      }
    }
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![dict exists $timing $type]} {
        give_up "$clock has no $type arc"
      }
    }
    dict set trees $clock $timing
  }
}

set feedthrough [llength [find_timing_paths -from $data_inputs -to $outputs -path_delay min_max]]
puts $table "feedthrough $feedthrough"

# SWEEP
# The clock slew at the macro's clock pin is the parent port's transition. With
# ideal clocks OpenSTA looks the arcs up at the clock's ideal transition but takes
# the tree path out at the pin's own slew, so the view side sets both, and the
# latency at the pin is the tree path at that slew less the mean.
proc set_clock_slew {clock_slew} {
  global side clock_ports clock_names trees means
  set_input_transition $clock_slew $clock_ports
  if {$side ne "view"} return
  set_clock_transition $clock_slew [all_clocks]
  foreach clock $clock_names {
    foreach {limit type} {min min_clock_tree_path max max_clock_tree_path} {
      foreach {edge table_name} {rise cell_rise fall cell_fall} {
        set tree [table_value [dict get $trees $clock $type $table_name] $clock_slew]
        set_clock_latency -$edge -$limit [expr {$tree - [dict get $means $clock]}] [get_pins u_block/$clock]
      }
    }
  }
}

proc record_slacks {objects checks clock_slew x} {
  foreach object $objects {
    set port [get_full_name $object]
    foreach {check property} $checks {
      set value [get_property $object $property]
      if {![string is double -strict $value] || abs($value) > 1e20} {
        set value none
      } else {
        set value [format %.3f $value]
      }
      puts $::table "slack $port $check [string range $property end-3 end] $clock_slew $x $value"
    }
  }
}

foreach clock_slew $clock_slews {
  set_clock_slew $clock_slew
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    record_slacks $data_inputs {setup slack_max_rise setup slack_max_fall hold slack_min_rise hold slack_min_fall} \
      $clock_slew $data_slew
  }
}

# The outputs are compared by their arrival from the mean, which needs no
# required times. The flat side's arrivals count from the clock edge, so the mean
# is taken off them.
proc record_arrivals {objects clock_slew load} {
  global side budgeted means
  sta::find_timing_cmd 0
  foreach object $objects {
    set port [get_full_name $object]
    set offset [expr {$side eq "flat" ? [dict get $means [dict get $budgeted $port]] : 0.0}]
    set vertex [lindex [[sta::find_pin $port] vertices] 0]
    foreach {check limit} {late max early min} {
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $limit]
        set value [expr {$path eq "NULL" ? "none" : [format %.3f [expr {[sta::time_sta_ui [$path arrival]] - $offset}]]}]
        puts $::table "arrival $port $check $edge $clock_slew $load $value"
      }
    }
  }
}

# OpenSTA times an annotated net wrongly after set_load until its parasitics are
# read again, and that read costs a full update, so the loads are the outer loop.
foreach load $loads {
  set_load $load $outputs
  if {$side eq "flat"} {
    read_spef $port_file
  }
  foreach clock_slew $clock_slews {
    set_clock_slew $clock_slew
    record_arrivals $outputs $clock_slew $load
  }
}

# SIGN-OFF MEAN
# The mean clock arrival as sign-off takes it, with its BUFx4 driver on the clock
# ports, for the comparison with the header. Outside openroad sdc.tcl finds no
# block masters to leave out, so the SRAMs are named here.
if {$side eq "flat"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  proc ::clock_arrival::macros {} {
    return {fakeram_256x64 fakeram7_256x32}
  }
  foreach clock $clock_names {
    puts $table [format "mean %s %.3f %s" $clock [mean_clock_arrival $clock] [dict get $means $clock]]
  }
}

puts $table "complete"
close $table
file rename -force $table_file.part $table_file
