source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(CORNERS)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set view ${design}_${mode}_$corner

read_db $results/6_final.odb
read_spef $results/6_final.spef

# CONSTRAINTS
# The views come from the sign-off constraints of the mode, not from 6_final.sdc,
# which carries the flow's own repair margins. The ports' driving cells are held
# back, because the clock port's driver would count into every arc, and they
# are written into the hand-off SDC alone.
set ::clock_tree_built 1
set port_drivers {}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  lappend ::port_drivers $args
}
source $::env(PROJECT_DIR)/constraints/$mode.sdc
source $::env(PROJECT_DIR)/constraints/bugle_spmv.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# HAND-OFF SDC
write_sdc -no_timestamp $results/$view.sdc
set stream [open $results/$view.sdc a]
foreach driver $port_drivers {
  set names [lmap port [lindex $driver end] {get_full_name $port}]
  puts $stream "set_driving_cell [lrange $driver 0 end-1] \[get_ports {$names}\]"
}
close $stream

# MEASUREMENT FRAME
# Every figure is taken against the clock at the macro's own clock pin: no
# uncertainty, zero input delays without a reference pin, sign-off derates.
# The port budgets had reference pins, which the sign-off helper lets us
# replace only with a delay on the same clock.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    lappend clock_ports [get_ports $name]
    dict set port_clocks $name [get_full_name $clock]
  }
}
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# scan_en is static in each mode, and a parent holds it steady, so its port
# takes no part in the data slew sweep, as in the views check. A slew set on it
# still reaches the outputs of the gates that it holds (the scan_out gates in
# shift) and moved their clock-to-output by up to 1.5 ps against flat timing.
set swept_inputs {}
foreach port $data_inputs {
  if {[get_full_name $port] ne "scan_en"} {
    lappend swept_inputs $port
  }
}
set_clock_uncertainty 0 [all_clocks]

proc port_pin {port} {
  return [sta::get_port_pin_error port $port]
}

set input_clocks {}
foreach port $data_inputs {
  set clocks [lmap clock [get_property [port_pin $port] clock_domains] {get_full_name $clock}]
  if {[llength $clocks] > 1} {
    error "[get_full_name $port] has input delays on [join $clocks {, }]"
  }
  if {[llength $clocks]} {
    set_input_delay 0 -clock [lindex $clocks 0] $port
    dict set input_clocks [get_full_name $port] [lindex $clocks 0]
  }
}

if {[llength [find_timing_paths -from $data_inputs -to $outputs -unconstrained]]} {
  error "a combinational path from an input to an output has no arc in the views"
}

# RESETS
# The reset pins are bound by set_max_delay -ignore_clock_latency, which no
# Liberty arc can carry. Their bound is taken off, and they are timed as
# recovery against their own clock, as the views check compares them.
set bounded {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 1000 \
                -endpoint_path_count 10 -unique_paths_to_endpoint] {
  if {![$path is_path_delay]} continue
  dict set bounded [get_full_name [get_property $path startpoint]] 1
}
if {[llength [dict keys $bounded]]} {
  unset_path_exceptions -from [get_ports [dict keys $bounded]]
}

# SCAN ENABLE IN SHIFT
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so
# with scan_en held at its port the registers behind clock gates have no clock
# in shift. scan_en is held at every other load instead, and the clock gates'
# test pins stay free.
if {$mode eq "shift"} {
  set scan_enables {}
  set nets [list [get_nets scan_en]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {![string match ICG* $master]} {
        lappend scan_enables $pin
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
}

# scan_en itself stays static in both modes, so its pin gets no arc. In func,
# where the mode holds it at its port, the port read a slack of 0 once its slew
# was left out of the sweep, so its arcs are left out by name.
dict unset input_clocks scan_en

# OUTPUT PARASITICS
# A net's reduced parasitics keep the port load that they were first computed
# with, and a later set_load on that port is taken as a lumped load without the
# wire. The output nets' parasitics are therefore read again after every change
# of load, from a file that holds those nets alone.
set stream [open $results/6_final.spef]
set spef [read $stream]
close $stream
set map_start [string first "\n*NAME_MAP" $spef]
set ports_start [string first "\n*PORTS" $spef]
set nets_start [string first "\n*D_NET" $spef]
set names {}
set indices {}
foreach line [split [string range $spef $map_start+11 $ports_start] \n] {
  set space [string first " " $line]
  if {$space < 0} continue
  set index [string range $line 0 $space-1]
  dict set names $index $line
  dict set indices [string range $line $space+1 end] $index
}

set block [ord::get_db_block]
set blocks {}
set used {}
foreach port $outputs {
  set net [[[$block findBTerm [get_full_name $port]] getNet] getName]
  set index [dict get $indices $net]
  set start [string first "\n*D_NET $index " $spef $nets_start]
  set end [string first "\n*END" $spef $start]
  set text [string range $spef $start+1 $end+4]
  lappend blocks $text
  foreach reference [regexp -all -inline {\*\d+} $text] {
    if {[dict exists $names $reference]} {
      dict set used $reference [dict get $names $reference]
    }
  }
}

set output_spef $results/${view}_outputs.spef
set stream [open $output_spef w]
puts $stream [string range $spef 0 $map_start]
puts $stream "*NAME_MAP\n[join [dict values $used] \n]"
puts $stream [string range $spef $ports_start+1 $nets_start]
puts $stream [join $blocks \n\n]
close $stream
unset spef names indices

# TABLE POINTS
# Each table is also measured midway between its points along every axis. The
# Liberty writer widens the guard of an interval by whatever the straight line
# between its ends would lose there.
set data_slews {5 20 50 100 200 300}
set clock_slews {10 40 80}
set loads {1 2.5 5 10 20 40 80}

proc midpoints {values} {
  return [lmap low [lrange $values 0 end-1] high [lrange $values 1 end] {expr {($low + $high) / 2.0}}]
}

proc table_slot {value points} {
  set index [lsearch -exact $points $value]
  if {$index >= 0} {
    return [list grid $index]
  }
  return [list between [lsearch -exact [midpoints $points] $value]]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# CLOCK TREE
# Mean arrival and insertion delay are taken at the middle clock slew.
set reference_slew [lindex $clock_slews 1]
set_input_transition $reference_slew $clock_ports
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  dict set means $name [mean_clock_arrival $name]
}

set macros [::clock_arrival::macros]
set tree {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} continue
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock - source
        set time [sta::time_sta_ui $time]
        if {[dict exists $tree $clock $side $source]} {
          set time [tcl::mathfunc::$side $time [dict get $tree $clock $side $source]]
        }
        dict set tree $clock $side $source $time
      }
    }
  }
}

# INPUT ARCS
# Setup is the clock period less the worst setup slack from the pin, and hold
# the worst hold slack negated.
set input_figures {}
foreach clock_slew [lsort -real [concat $clock_slews [midpoints $clock_slews]]] {
  lassign [table_slot $clock_slew $clock_slews] clock_table column
  set_input_transition $clock_slew $clock_ports
  foreach data_slew [lsort -real [concat $data_slews [midpoints $data_slews]]] {
    lassign [table_slot $data_slew $data_slews] data_table row
    if {$clock_table eq "between" && $data_table eq "between"} continue
    set table $data_table-$clock_table
    set_input_transition $data_slew $swept_inputs
    dict for {name clock} $input_clocks {
      set port [get_ports $name]
      foreach rf {rise fall} {
        set slack [get_property $port slack_max_$rf]
        if {[finite $slack]} {
          set figure [expr {[get_property [get_clocks $clock] period] - $slack}]
          dict set input_figures $name setup $rf $table $row $column $figure
        }
        set slack [get_property $port slack_min_$rf]
        if {[finite $slack]} {
          dict set input_figures $name hold $rf $table $row $column [expr {-$slack}]
        }
      }
    }
  }
}

# OUTPUT ARCS
# An output has an arc where flat timing checks it. The load moves only the
# output stage, so the figures are taken along the clock slew axis at the
# reference load and along the load axis at the reference clock slew, and the
# Liberty writer adds the two offsets (against the full grid this is exact to
# under 0.001 ps). Each load is followed by the output nets' parasitics, read
# again (see OUTPUT PARASITICS). Data slew plays no part, because no path joins
# an input to an output.
proc output_arrivals {port rf side} {
  set found {}
  set paths [[lindex [[port_pin $port] vertices] 0] path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} continue
    if {$edge ne "^"} {
      error "[get_full_name $port] is launched by a falling edge of $clock"
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {[dict exists $found $clock]} {
      set time [tcl::mathfunc::$side $time [dict get $found $clock]]
    }
    dict set found $clock $time
  }
  $paths finish
  return $found
}

set checked_outputs {}
foreach port $outputs {
  foreach rf {rise fall} {
    foreach side {max min} {
      if {[finite [get_property $port slack_${side}_$rf]]} {
        lappend checked_outputs [list $port $rf $side]
      }
    }
  }
}

proc record_outputs {axis slot index} {
  foreach check $::checked_outputs {
    lassign $check port rf side
    set name [get_full_name $port]
    dict for {clock time} [output_arrivals $port $rf $side] {
      dict set ::output_figures $name $clock $side cell_$rf $axis $slot $index $time
      dict set ::output_figures $name $clock $side ${rf}_transition $axis $slot $index \
        [get_property $port slew_${side}_$rf]
    }
  }
}

set output_figures {}
set reference_load [lindex $loads 2]
set_load $reference_load $outputs
read_spef $output_spef
foreach clock_slew [lsort -real [concat $clock_slews [midpoints $clock_slews]]] {
  set_input_transition $clock_slew $clock_ports
  sta::find_timing
  record_outputs clock {*}[table_slot $clock_slew $clock_slews]
}

set_input_transition $reference_slew $clock_ports
foreach load [lsort -real [concat $loads [midpoints $loads]]] {
  set_load $load $outputs
  read_spef $output_spef
  sta::find_timing
  record_outputs load {*}[table_slot $load $loads]
}

# ARCS FILE
proc json_table {cells rows columns} {
  set lines {}
  for {set row 0} {$row < $rows} {incr row} {
    set values {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend values [format %.4f [dict get $cells $row $column]]
    }
    lappend lines "\[[join $values {, }]\]"
  }
  return "\[[join $lines {, }]\]"
}

proc json_list {values} {
  return "\[[join $values {, }]\]"
}

proc json_axis {cells count} {
  set values {}
  for {set index 0} {$index < $count} {incr index} {
    lappend values [format %.4f [dict get $cells $index]]
  }
  return [json_list $values]
}

set die [$block getDieArea]
set die_area [expr {[$die dx] / 1000.0 * [$die dy] / 1000.0}]
set scene [sta::cmd_scene]
set kit_library [lindex $::env([string toupper $corner]_LIB_FILES) 0]

# OpenSTA adds an output pin's own capacitance to the load of its arcs, and
# the measured tables already hold the output net, so outputs get none.
set entries {}
foreach port [concat $clock_ports $data_inputs $outputs] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set capacitance 0.0
  if {$direction eq "input"} {
    set net [get_nets [[[$block findBTerm $name] getNet] getName]]
    set capacitance [sta::capacitance_sta_ui [$net capacitance $scene max]]
  }
  set entry "{\"name\": \"$name\", \"direction\": \"$direction\", \"capacitance\": $capacitance"
  set arcs {}
  if {[dict exists $port_clocks $name]} {
    set clock [dict get $port_clocks $name]
    append entry ", \"clock\": true, \"tree\": \["
    append entry "{\"type\": \"min_clock_tree_path\", \"rise\": [dict get $tree $clock min rise],\
      \"fall\": [dict get $tree $clock min fall]}, "
    append entry "{\"type\": \"max_clock_tree_path\", \"rise\": [dict get $tree $clock max rise],\
      \"fall\": [dict get $tree $clock max fall]}\]"
  } elseif {[dict exists $input_figures $name]} {
    set clock [dict get $input_clocks $name]
    set setup_type [expr {[dict exists $bounded $name] ? "recovery_rising" : "setup_rising"}]
    foreach {check type} [list setup $setup_type hold hold_rising] {
      if {![dict exists $input_figures $name $check]} continue
      set arc "{\"type\": \"$type\", \"related\": \"$clock\""
      foreach rf {rise fall} {
        if {[dict exists $input_figures $name $check $rf]} {
          set cells [dict get $input_figures $name $check $rf]
          append arc ", \"$rf\": [json_table [dict get $cells grid-grid] 6 3]"
          append arc ", \"${rf}_between\": [json_table [dict get $cells between-grid] 5 3]"
          append arc ", \"${rf}_clock_between\": [json_table [dict get $cells grid-between] 6 2]"
        }
      }
      lappend arcs "$arc}"
    }
  } elseif {[dict exists $output_figures $name]} {
    dict for {clock sides} [dict get $output_figures $name] {
      if {[dict size $sides] != 2} {
        error "$name has a clock-to-output path from $clock on one side only"
      }
      set arc "{\"type\": \"rising_edge\", \"related\": \"$clock\""
      foreach {side label} {max late min early} {
        set tables {}
        dict for {quantity cells} [dict get $sides $side] {
          lappend tables "\"$quantity\": {\"clock\": [json_axis [dict get $cells clock grid] 3],\
            \"clock_between\": [json_axis [dict get $cells clock between] 2],\
            \"load\": [json_axis [dict get $cells load grid] 7],\
            \"load_between\": [json_axis [dict get $cells load between] 6]}"
        }
        append arc ", \"$label\": {[join $tables {, }]}"
      }
      lappend arcs "$arc}"
    }
  }
  lappend entries "$entry, \"arcs\": [json_list $arcs]}"
}

set clocks {}
dict for {name mean} $means {
  lappend clocks "\"$name\": {\"mean\": $mean}"
}

set stream [open $results/${view}_arcs.json w]
puts $stream "{\"design\": \"$design\", \"mode\": \"$mode\", \"corner\": \"$corner\","
puts $stream " \"kit_library\": \"$kit_library\", \"area\": $die_area, \"reference_slew\": $reference_slew,\
  \"reference_load\": $reference_load,"
puts $stream " \"data_slews\": [json_list $data_slews], \"clock_slews\": [json_list $clock_slews],\
  \"loads\": [json_list $loads],"
puts $stream " \"clocks\": {[join $clocks {, }]},"
puts $stream " \"ports\": \[\n  [join $entries ",\n  "]\n \]}"
close $stream

exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/views_liberty.py $results/${view}_arcs.json \
  $results/$view.lib $results/${view}_early.lib

# ABSTRACT
# The abstract does not depend on mode or corner, so one session writes it.
if {$mode ne "func" || $corner ne "slow"} {
  exit
}

# write_abstract_lef -bloat_occupied_layers covers every layer with one die-sized
# rectangle, which buries the signal pins and the M9 supply pins and adds the Vt
# layers. The obstructions are drawn again: M1 to M8 over the whole die, with a
# notch around each signal pin on its own layer, and none on M9.
set abstract_lef $results/${design}_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract_lef

set tech [ord::get_db_tech]
set die_box [list 0 0 [$die dx] [$die dy]]
dict set obstructions M9 {}
foreach level {1 2 3 4 5 6 7 8} {
  dict set obstructions M$level [list $die_box]
}

proc free_spans {low high notches} {
  set spans {}
  set position $low
  foreach notch [lsort -integer -index 0 $notches] {
    lassign $notch start end
    if {$start > $position} {
      lappend spans [list $position $start]
    }
    set position [expr {max($position, $end)}]
  }
  if {$position < $high} {
    lappend spans [list $position $high]
  }
  return $spans
}

set die_x1 [$die dx]
set die_y1 [$die dy]
set pin_edges {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set space [[$tech findLayer $layer] getSpacing]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 == 0} {
        set edge west
        set notch [list [expr {$y0 - $space}] [expr {$y1 + $space}] [expr {$x1 + $space}]]
      } elseif {$x1 == $die_x1} {
        set edge east
        set notch [list [expr {$y0 - $space}] [expr {$y1 + $space}] [expr {$die_x1 - $x0 + $space}]]
      } elseif {$y0 == 0} {
        set edge south
        set notch [list [expr {$x0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
      } elseif {$y1 == $die_y1} {
        set edge north
        set notch [list [expr {$x0 - $space}] [expr {$x1 + $space}] [expr {$die_y1 - $y0 + $space}]]
      } else {
        error "pin [$term getName] on $layer is not on the die edge"
      }
      dict lappend pin_edges "$layer $edge" $notch
    }
  }
}

dict for {key notches} $pin_edges {
  lassign $key layer edge
  set depth [tcl::mathfunc::max {*}[lmap notch $notches {lindex $notch 2}]]
  set boxes [dict get $obstructions $layer]
  set body [lindex $boxes 0]
  lassign $body x0 y0 x1 y1
  switch $edge {
    west  { set body [list [expr {max($x0, $depth)}] $y0 $x1 $y1] }
    east  { set body [list $x0 $y0 [expr {min($x1, $die_x1 - $depth)}] $y1] }
    south { set body [list $x0 [expr {max($y0, $depth)}] $x1 $y1] }
    north { set body [list $x0 $y0 $x1 [expr {min($y1, $die_y1 - $depth)}]] }
  }
  set boxes [lreplace $boxes 0 0 $body]
  switch $edge {
    west - east {
      set strip [expr {$edge eq "west" ? [list 0 $depth] : [list [expr {$die_x1 - $depth}] $die_x1]}]
      foreach span [free_spans 0 $die_y1 $notches] {
        lappend boxes [list [lindex $strip 0] [lindex $span 0] [lindex $strip 1] [lindex $span 1]]
      }
    }
    south - north {
      set strip [expr {$edge eq "south" ? [list 0 $depth] : [list [expr {$die_y1 - $depth}] $die_y1]}]
      foreach span [free_spans 0 $die_x1 $notches] {
        lappend boxes [list [lindex $span 0] [lindex $strip 0] [lindex $span 1] [lindex $strip 1]]
      }
    }
  }
  dict set obstructions $layer $boxes
}

set obs_text "  OBS\n"
dict for {layer boxes} [lsort -stride 2 -dictionary $obstructions] {
  if {![llength $boxes]} continue
  append obs_text "    LAYER $layer ;\n"
  foreach box $boxes {
    append obs_text "      RECT [join [lmap value $box {format %.3f [expr {$value / 1000.0}]}]] ;\n"
  }
}
append obs_text "  END\n"

set stream [open $abstract_lef]
set text [read $stream]
close $stream
if {![regsub "  OBS\n.*?  END\n(END $design)" $text "$obs_text\\1" text]} {
  error "no OBS section in $abstract_lef"
}
set stream [open $results/$design.lef w]
puts -nonewline $stream "# Written by flow/views.tcl from 6_final.odb.\n$text"
close $stream
file delete $abstract_lef
