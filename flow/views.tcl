source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)

read_db $results/6_final.odb
read_spef $results/6_final.spef

# CONSTRAINTS
# The views come from the sign-off functional constraints, not from 6_final.sdc,
# which carries the flow's own repair margins. The ports' driving cells are held
# back while the timing view is written, because write_timing_model counts the
# clock port's driver into every arc and so makes hold at the next level look
# better than flat timing does. They are put back for the SDC that ships.
set ::clock_tree_built 1
set port_drivers {}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  lappend ::port_drivers $args
}
source $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/constraints/bugle_spmv.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
write_sdc -no_timestamp $results/6_views_$corner.sdc

set core_arrival [mean_clock_arrival clk]
set ring_arrival [mean_clock_arrival ring_clk]

# TIMING VIEW
# The model holds the clock tree's own latency, so no source latency goes in.
set_clock_latency -source 0 [all_clocks]
set model_lib $results/${design}_${corner}_model.lib
write_timing_model -scene $corner -library_name $design $model_lib
unset_clock_latency -source [all_clocks]

# LIBERTY EDITS
# write_timing_model gives the instance area without its terminator, and VDD and
# VSS as signal inputs. The area becomes the die's and the supplies pg_pins.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set die_area [format %.3f [expr {$die_width * $die_height}]]

set stream [open $model_lib]
set text [read $stream]
close $stream

regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply
set note "SRAM arcs come from typical-only views, so the figures through them are estimates."
regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text
regsub {area : [0-9.]+ *\n} $text "area : $die_area ;\n" text
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $supply);\n  voltage_map (VSS, 0.0);" text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pattern [format {pin\("%s"\) \{[^\}]*\}} $name]
  regsub $pattern $text \
    "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}" text
}

set header "/* Written by flow/views.tcl from 6_final.odb and 6_final.spef at the $corner corner. */\n"
append header "/* $note */\n"
append header [format "/* Mean clock arrival over every register of each clock: clk %.1f ps, ring_clk %.1f ps. */\n" \
  $core_arrival $ring_arrival]
set stream [open $results/${design}_$corner.lib w]
puts -nonewline $stream "$header$text"
close $stream
file delete $model_lib

# HAND-OFF SDC
foreach driver $port_drivers {
  set_driving_cell {*}$driver
}
write_sdc -no_timestamp $results/${design}_$corner.sdc

# BOUNDARY TIMING
# Worst slack of each port group in this flat session, for the read-back check.
set groups {
  mat_in {mat_tdata[*] mat_tvalid mat_tlast} mat_out {mat_tready}
  xld_in {xld_tdata[*] xld_tvalid xld_tlast} xld_out {xld_tready}
  res_in {res_tready} res_out {res_tdata[*] res_tvalid res_tlast}
  ring_in {ring_in ring_shift ring_capture ring_update} ring_out {ring_out}
  reset_in {rst_n ring_rst_n}
}
set stream [open $results/${design}_${corner}_boundary.txt w]
foreach {group ports} $groups {
  set objects [get_ports $ports]
  foreach check {max min} {
    if {[string match *_out $group]} {
      set paths [find_timing_paths -to $objects -path_delay $check]
    } else {
      set paths [find_timing_paths -from $objects -path_delay $check]
    }
    set slacks [lmap path $paths {get_property $path slack}]
    set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    puts $stream "$group $check $slack"
  }
}
close $stream

# ABSTRACT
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
