set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set kit $::env(PLATFORM_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]
set design [expr {[info exists ::env(VIEWS_DESIGN)] ? $::env(VIEWS_DESIGN) : "bugle_spmv"}]
set lef $views/$design.lef
set lib $views/${design}_$corner.lib
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# KIT AND BLOCK VIEWS
set kit_corner [dict get {slow SS fast FF} $corner]
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef
foreach vt {LVT SLVT} {
  foreach kit_lib [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_*] {
    read_liberty $kit_lib
  }
}
read_liberty $lib

# ABSTRACT
# The abstract must match the die of the layout that the views came from.
set def_file $::env(VIEWS_WORK)/6_final.def
set stream [open $def_file]
while {[gets $stream line] >= 0 && ![regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> def_x1 def_y1]} {
  regexp {^DESIGN (\S+) ;} $line -> def_design
}
close $stream
if {![info exists def_x1]} {
  error "$def_file gives no die area"
}
if {![info exists def_design] || $def_design ne $design} {
  fail "$def_file does not hold $design"
}
set die_width [expr {$def_x1 / 1000.0}]
set die_height [expr {$def_y1 / 1000.0}]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$lef holds no macro $design"
}
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail "LEF SIZE $width x $height, not the die $die_width x $die_height"
}
set die_x1 [$master getWidth]
set die_y1 [$master getHeight]

proc pin_place {name} {
  switch -glob $name {
    mat_* { return {west M4} }
    res_* { return {east M4} }
    xld_* { return {north M5} }
    default { return {south M5} }
  }
}

set signal_boxes {}
set supply_boxes {}
set ports {}
set matrix_order {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M9"} {
          fail "supply pin $name has a shape on $layer"
        }
        dict lappend supply_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict incr supply_count $name
      }
    }
    continue
  }
  dict set ports $name [string tolower [$mterm getIoType]]
  lassign [pin_place $name] edge layer_wanted
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $rect x0 y0 x1 y1
      set on_edge [dict get [dict create west [expr {$x0 == 0}] east [expr {$x1 == $die_x1}] \
        south [expr {$y0 == 0}] north [expr {$y1 == $die_y1}]] $edge]
      if {$layer ne $layer_wanted || !$on_edge} {
        fail "pin $name is on $layer at $rect, not on the $edge edge on $layer_wanted"
      }
      dict lappend signal_boxes $layer $rect
      if {[regexp {^mat_tdata\[(\d+)\]$} $name -> bit]} {
        lappend matrix_order [list $bit $y0]
      }
    }
  }
}
set previous -1
foreach entry [lsort -integer -index 0 $matrix_order] {
  if {[lindex $entry 1] <= $previous} {
    fail "mat_tdata\[[lindex $entry 0]\] is not north of the bit below it"
  }
  set previous [lindex $entry 1]
}
foreach name {VDD VSS} {
  if {![info exists supply_count] || ![dict exists $supply_count $name]} {
    fail "no $name pin on M9"
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_area [expr {double($die_x1) * $die_y1}]
foreach level {1 2 3 4 5 6 7} {
  set layer M$level
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set covered 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set covered [expr {$covered + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set sorted [lsort -integer -index 0 $boxes]
  for {set i 0} {$i < [llength $sorted]} {incr i} {
    set box [lindex $sorted $i]
    for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
      set other [lindex $sorted $j]
      if {[lindex $other 0] >= [lindex $box 2]} break
      if {[overlaps $box $other]} {
        fail "obstructions on $layer overlap at $box"
        break
      }
    }
  }
  # Each signal pin may leave at most 0.2 um by 0.2 um of its layer open.
  set pins [expr {[dict exists $signal_boxes $layer] ? [dict get $signal_boxes $layer] : {}}]
  set allowance [expr {[llength $pins] * 200.0 * 200.0}]
  if {$covered < $die_area - $allowance} {
    fail [format "obstructions cover %.1f%% of $layer" [expr {100 * $covered / $die_area}]]
  }
  foreach pin $pins {
    foreach box $boxes {
      if {[overlaps $pin $box]} {
        fail "an obstruction on $layer covers the pin at $pin"
        break
      }
    }
  }
}
if {[dict exists $obstructions M9]} {
  foreach pin [dict get $supply_boxes M9] {
    foreach box [dict get $obstructions M9] {
      if {[overlaps $pin $box]} {
        fail "an obstruction on M9 covers the supply pin at $pin"
        break
      }
    }
  }
}

# LIBERTY ARCS
# Scan_en is held low in func, so scan_out and the tied res_tlast have no arc.
set stream [open $lib]
set text [read $stream]
close $stream
regexp {clk ([0-9.]+) ps, ring_clk ([0-9.]+) ps} $text -> clock_offset ring_offset
if {![info exists clock_offset]} {
  fail "$lib gives no mean clock arrival"
  set clock_offset 0
  set ring_offset 0
}
if {![string match "*typical-only*" $text]} {
  fail "$lib does not mark the SRAM figures as estimates"
}
if {![regexp {area : ([0-9.]+)} $text -> area] || abs($area - $die_width * $die_height) > 0.01} {
  fail "cell area is not the die area"
}
foreach name {VDD VSS} {
  if {![regexp "pg_pin\\(\"$name\"\\)" $text]} {
    fail "no pg_pin $name"
  }
}
set arcs {}
set capacitance {}
set pin ""
set related ""
set type ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*capacitance : ([0-9.]+)} $line -> value] && $pin ne ""} {
    dict set capacitance $pin $value
  }
  if {[regexp {related_pin : "([^"]+)"} $line -> related]} continue
  if {[regexp {timing_type : (\w+)} $line -> type]} {
    dict lappend arcs $pin "$type $related"
    set related ""
  }
  if {[regexp {^\s*cell_rise\(scalar\)} $line] && [string match *_clock_tree_path $type]} {
    set tree_pending "$pin $type"
  }
  if {[info exists tree_pending] && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
    dict set tree_delays $tree_pending $value
    unset tree_pending
  }
}
foreach clock {clk ring_clk} {
  if {![dict exists $capacitance $clock] || [dict get $capacitance $clock] <= 0} {
    fail "clock pin $clock has no capacitance"
  }
}
dict for {name direction} $ports {
  if {$name in {clk ring_clk scan_en}} continue
  set clock [expr {[string match ring_* $name] || $name eq "scan_in\[7\]" || $name eq "scan_out\[7\]" ? "ring_clk" : "clk"}]
  set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  if {$direction eq "input"} {
    set wanted [expr {$name in {rst_n ring_rst_n} ? [list "setup_rising $clock"] : [list "setup_rising $clock" "hold_rising $clock"]}]
  } elseif {[string match scan_out* $name] || $name eq "res_tlast"} {
    set wanted {}
  } else {
    set wanted [list "rising_edge $clock"]
  }
  foreach arc $wanted {
    if {$arc ni $found} {
      fail "$name has no $arc arc"
    }
  }
}

# PARENT
set inputs {}
set outputs {}
set buses {}
dict for {name direction} $ports {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base [expr {max($bit, [expr {[dict exists $buses $base] ? [dict get $buses $base] : 0}])}]
    dict set kinds $base $direction
  } else {
    dict set kinds $name $direction
  }
}
set declarations {}
set connections {}
dict for {name direction} $kinds {
  set range [expr {[dict exists $buses $name] ? "\[[dict get $buses $name]:0\] " : ""}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .${name}(${name})"
}
set parent_file $::env(VIEWS_WORK)/parent_$corner.v
set stream [open $parent_file w]
puts $stream "module bugle_parent ([join [dict keys $kinds] {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream
read_verilog $parent_file
link_design bugle_parent

# PORT BUDGETS
# The block's arcs already carry its derates, so they are taken off again.
# With an ideal clock, OpenSTA takes the block's clock tree path out of every arc
# and expects the pin's latency to stand for it. The budgets count from the mean
# arrival over every register of its clock (the views' header), so each pin gets
# its tree delay less that mean.
set core_period 1000
source $project/constraints/func.sdc
source $project/constraints/bugle_spmv.sdc
unset_timing_derate
foreach {clock offset} [list clk $clock_offset ring_clk $ring_offset] {
  foreach side {min max} {
    set key "$clock ${side}_clock_tree_path"
    if {![info exists tree_delays] || ![dict exists $tree_delays $key]} {
      fail "$clock has no ${side}_clock_tree_path arc"
      continue
    }
    set_clock_latency -$side [expr {[dict get $tree_delays $key] - $offset}] [get_pins u_block/$clock]
  }
}

# BOUNDARY TIMING
set groups {
  mat_in {mat_tdata[*] mat_tvalid mat_tlast} mat_out {mat_tready}
  xld_in {xld_tdata[*] xld_tvalid xld_tlast} xld_out {xld_tready}
  res_in {res_tready} res_out {res_tdata[*] res_tvalid res_tlast}
  ring_in {ring_in ring_shift ring_capture ring_update} ring_out {ring_out}
  reset_in {rst_n ring_rst_n}
}
set flat {}
if {[info exists ::env(VIEWS_FLAT)]} {
  set flat_file $::env(VIEWS_FLAT)
  set stream [open $flat_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    dict set flat "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
  }
  close $stream
}
puts [format "%-9s %-5s %10s %10s %8s" group check liberty flat delta]
foreach {group names} $groups {
  set objects [get_ports $names]
  foreach check {max min} {
    if {[string match *_out $group]} {
      set paths [find_timing_paths -to $objects -path_delay $check]
    } else {
      set paths [find_timing_paths -from $objects -path_delay $check]
    }
    set slacks [lmap path $paths {get_property $path slack}]
    set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    set reference [expr {[dict exists $flat "$group $check"] ? [dict get $flat "$group $check"] : "none"}]
    set delta ""
    if {$slack ne "none" && $reference ne "none"} {
      set delta [format %.1f [expr {$slack - $reference}]]
    }
    puts [format "%-9s %-5s %10s %10s %8s" $group $check \
      [expr {$slack eq "none" ? $slack : [format %.1f $slack]}] \
      [expr {$reference eq "none" ? $reference : [format %.1f $reference]}] $delta]
    if {$slack ne "none" && $slack < 0} {
      fail "$group $check slack $slack ps through the Liberty view"
    }
    if {($slack eq "none") != ($reference eq "none") && $reference ne "none"} {
      fail "$group $check is timed in the block but not through its Liberty view"
    }
  }
}
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay max -format end -group_path_count 3

if {[llength $failures]} {
  puts "views_check $corner: FAIL, [llength $failures] problems"
  exit 1
}
puts "views_check $corner: PASS"
