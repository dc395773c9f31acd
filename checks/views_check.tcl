source [file join [file dirname [file normalize [info script]]] views_liberty.tcl]
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set kit $::env(PLATFORM_DIR)
set design [expr {[info exists ::env(VIEWS_DESIGN)] ? $::env(VIEWS_DESIGN) : "bugle_spmv"}]
set run_name ${design}_${mode}_$corner
set lef $views/$design.lef
set late [expr {[info exists ::env(VIEWS_LATE)] ? $::env(VIEWS_LATE) : "$views/$run_name.lib"}]
set early [expr {[info exists ::env(VIEWS_EARLY)] ? $::env(VIEWS_EARLY) : "$views/${run_name}_early.lib"}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# KIT AND BLOCK VIEWS
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef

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

# LIBERTY VIEWS
# The late and the early view must hold the same cell, pins, capacitances,
# constraint arcs and clock tree arcs, and differ only in the clock-to-output
# arcs. Their timing against flat timing is the comparison's business.
set views_read {}
foreach {kind file} [list late $late early $early] {
  if {![file exists $file]} {
    fail "no $kind view $file"
    continue
  }
  if {[catch {read_view $file} view]} {
    fail "$file can't be read: $view"
    continue
  }
  dict set views_read $kind $view
  set text [dict get $view text]
  if {[dict get $view cell] ne $design} {
    fail "$file holds the cell [dict get $view cell], not $design"
  }
  foreach clock {clk ring_clk} {
    if {![dict exists $view means $clock]} {
      fail "$file states no mean clock arrival for $clock"
    }
  }
  if {![string match "*typical-only*" $text]} {
    fail "$file does not mark the SRAM figures as estimates"
  }
  set area [dict get $view area]
  if {![string is double -strict $area] || abs($area - $die_width * $die_height) > 0.01} {
    fail "$file: cell area $area is not the die area"
  }
  foreach supply {VDD VSS} {
    if {$supply ni [dict get $view pg_pins]} {
      fail "$file has no pg_pin $supply"
    }
    if {![regexp "voltage_map \\(\\s*$supply\\s*," $text]} {
      fail "$file has no voltage_map for $supply"
    }
  }
  set pins [dict get $view pins]
  dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
      fail "$file has no pin $port"
    } elseif {[dict get $pins $port direction] ne $direction} {
      fail "$file: $port is [dict get $pins $port direction], the abstract's is $direction"
    }
  }
  dict for {pin entry} $pins {
    if {![dict exists $ports $pin]} {
      fail "$file has a pin $pin that the abstract lacks"
    }
  }
  foreach clock {clk ring_clk} {
    if {![dict exists $pins $clock]} continue
    set entry [dict get $pins $clock]
    if {[dict get $entry clock] ne "true"} {
      fail "$file: $clock is not a clock pin"
    }
    set capacitance [dict get $entry capacitance]
    if {![string is double -strict $capacitance] || $capacitance <= 0} {
      fail "$file: clock pin $clock has no capacitance"
    }
    set types [lmap timing [dict get $entry timing] {dict get $timing type}]
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {$type ni $types} {
        fail "$file: $clock has no $type arc"
      }
    }
  }

  # Scan_en is static in each mode, so no arc may start or end at it.
  if {[dict exists $pins scan_en] && [llength [dict get $pins scan_en timing]]} {
    fail "$file: scan_en has timing arcs"
  }
  dict for {pin entry} $pins {
    foreach timing [dict get $entry timing] {
      if {[dict get $timing related] eq "scan_en"} {
        fail "$file: $pin has an arc related to scan_en"
      }
    }
  }

  # TABLE INDICES
  set data_slews {5 20 50 100 200 300}
  set clock_slews {10 40 80}
  set loads {1 2.5 5 10 20 40 80}
  set wanted [dict create \
    constraint [list constrained_pin_transition $data_slews related_pin_transition $clock_slews] \
    delay [list input_net_transition $clock_slews total_output_net_capacitance $loads]]
  set off_grid {}
  dict for {pin entry} $pins {
    foreach timing [dict get $entry timing] {
      set type [dict get $timing type]
      if {[string match *_clock_tree_path $type]} continue
      set kind [expr {$type eq "rising_edge" ? "delay" : "constraint"}]
      dict for {table_name table} [dict get $timing tables] {
        set variables [dict get $table variables]
        set shape [list [lindex $variables 0] [dict get $table index_1] [lindex $variables 1] [dict get $table index_2]]
        set grid [dict get $wanted $kind]
        set match [expr {[lindex $shape 0] eq [lindex $grid 0] && [lindex $shape 2] eq [lindex $grid 2]}]
        foreach index [list [lindex $shape 1] [lindex $shape 3]] values [list [lindex $grid 1] [lindex $grid 3]] {
          if {[llength $index] != [llength $values]} {
            set match 0
            continue
          }
          foreach have $index want $values {
            if {abs($have - $want) > 1e-6} {
              set match 0
            }
          }
        }
        if {!$match} {
          dict lappend off_grid $kind "$pin $type $table_name"
        }
      }
    }
  }
  dict for {kind tables} $off_grid {
    fail "$file: [llength $tables] $kind tables are off the contract's indices (first: [lindex $tables 0])"
  }
}

# EARLY AGAINST LATE
if {[dict size $views_read] == 2} {
  set late_view [dict get $views_read late]
  set early_view [dict get $views_read early]
  if {[dict get $late_view means] ne [dict get $early_view means]} {
    fail "the two views state different mean clock arrivals"
  }
  dict for {pin late_entry} [dict get $late_view pins] {
    if {![dict exists $early_view pins $pin]} continue
    set early_entry [dict get $early_view pins $pin]
    if {[dict get $late_entry capacitance] != [dict get $early_entry capacitance]} {
      fail "$pin has capacitance [dict get $late_entry capacitance] late and [dict get $early_entry capacitance] early"
    }
    set late_arcs {}
    set early_arcs {}
    foreach {timings target} [list [dict get $late_entry timing] late_arcs [dict get $early_entry timing] early_arcs] {
      foreach timing $timings {
        dict set $target "[dict get $timing type] [dict get $timing related]" [dict get $timing tables]
      }
    }
    if {[lsort [dict keys $late_arcs]] ne [lsort [dict keys $early_arcs]]} {
      fail "$pin has the arcs [lsort [dict keys $late_arcs]] late and [lsort [dict keys $early_arcs]] early"
      continue
    }
    dict for {arc tables} $late_arcs {
      set early_tables [dict get $early_arcs $arc]
      if {[lindex $arc 0] ne "rising_edge"} {
        if {$tables ne $early_tables} {
          fail "$pin: the $arc arc differs between the views"
        }
        continue
      }
      foreach table_name {cell_rise cell_fall} {
        if {![dict exists $tables $table_name] || ![dict exists $early_tables $table_name]} {
          fail "$pin: the $arc arc has no $table_name table in both views"
          continue
        }
        foreach late_row [dict get $tables $table_name values] early_row [dict get $early_tables $table_name values] {
          foreach late_value $late_row early_value $early_row {
            if {$early_value eq "" || $late_value eq "" || $early_value > $late_value} {
              fail "$pin: the early $table_name of $arc is not within the late one"
              break
            }
          }
        }
      }
    }
  }
}

if {[llength $failures]} {
  puts "views_check $run_name abstract and views: FAIL, [llength $failures] problems"
  exit 1
}
puts "views_check $run_name abstract and views: PASS"
