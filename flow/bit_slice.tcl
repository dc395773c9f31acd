source $::env(FLOW_DIR)/geometry.tcl

namespace eval bugle {
  # Register instances of one bus by bit, from names such as
  # u_aligner/window_q\[37\]$_DFF_P_ once the escapes are dropped. A two-index
  # name (an array of words) gives the key "word bit".
  proc find_bus {prefix} {
    set pattern [format {^%s\[(\d+)\](?:\[(\d+)\])?(?:\$|$)} $prefix]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![regexp $pattern $name -> first second]} {
        continue
      }
      if {$second eq ""} {
        dict set found $first $inst
      } else {
        dict set found "$first $second" $inst
      }
    }
    return $found
  }

  # Row segments by row index, each {x_min x_max row}, and the cells already fixed
  # in them (taps and end caps), each {x_min x_max}.
  proc index_rows {} {
    variable rows
    variable taken
    set block [ord::get_db_block]
    set rows {}
    set taken {}
    set core_y0 [[$block getCoreArea] yMin]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set index [expr {([$box yMin] - $core_y0) / $height}]
      dict lappend rows $index [list [$box xMin] [$box xMax] $row]
    }
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set index [expr {([$box yMin] - $core_y0) / $height}]
      dict lappend taken $index [list [$box xMin] [$box xMax]]
    }
  }

  proc site_is_free {index x width} {
    variable rows
    variable taken
    set inside 0
    foreach segment [dict get $rows $index] {
      lassign $segment x_min x_max
      if {$x >= $x_min && $x + $width <= $x_max} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $taken $index]} {
      foreach span [dict get $taken $index] {
        lassign $span x_min x_max
        if {$x < $x_max && $x + $width > $x_min} {
          return 0
        }
      }
    }
    return 1
  }

  # Place bits first to first + count - 1 of a bus as one column, bit first on row
  # first_row and one a row upwards, at the first site column from x (microns) that
  # is free in all of those rows. The registers are fixed, and each records its
  # site. A bit that synthesis removed leaves its row empty.
  proc place_column {label bus first count first_row x} {
    variable rows
    variable taken
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core_x0 [[$block getCoreArea] xMin]
    set column_x [expr {$core_x0 + round(($x * $scale - $core_x0) / $site_width) * $site_width}]

    set members {}
    set missing 0
    for {set bit 0} {$bit < $count} {incr bit} {
      set key [expr {$first + $bit}]
      if {[dict exists $bus $key]} {
        dict set members $bit [dict get $bus $key]
      } else {
        incr missing
      }
    }
    if {![dict size $members]} {
      utl::error FLW 922 "Column $label has no registers."
    }
    set width [[[lindex [dict values $members] 0] getMaster] getWidth]

    set free 0
    while {!$free} {
      set free 1
      foreach bit [dict keys $members] {
        if {![site_is_free [expr {$first_row + $bit}] $column_x $width]} {
          set free 0
          set column_x [expr {$column_x + $site_width}]
          break
        }
      }
    }

    dict for {bit inst} $members {
      set index [expr {$first_row + $bit}]
      set row [lindex [dict get $rows $index] 0 2]
      set y [[$row getBBox] yMin]
      $inst setOrient [$row getOrient]
      $inst setLocation $column_x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $index [list $column_x [expr {$column_x + $width}]]
      odb::dbStringProperty_create $inst bit_slice_column $label
      odb::dbIntProperty_create $inst bit_slice_bit $bit
      odb::dbIntProperty_create $inst bit_slice_x $column_x
      odb::dbIntProperty_create $inst bit_slice_y $y
    }
    set column_um [format %.3f [expr {double($column_x) / $scale}]]
    utl::info FLW 921 "Column $label: [dict size $members] registers, $missing missing, at x $column_um um from row $first_row."
  }
}

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $scale}]
lassign [bugle::core] core_x0 core_y0 core_x1 core_y1
bugle::index_rows

# ALIGNER COLUMNS
# Bit i of a beat stands on the row of the i-th mat_tdata pin from the south, so the
# 256-row columns are centred on the pins. West of the window is left to the
# capture and skid registers. Beat 1, which the skid buffer loads, comes first,
# then beat 0, the first funnel stage (which reads bytes near its own) and the
# aligned group. Bits above 255 of a register take a second column.
set window [bugle::find_bus u_aligner/window_q]
set shift [bugle::find_bus u_aligner/shift_q]
set group [bugle::find_bus u_aligner/group_q]
utl::info FLW 923 "Found [dict size $window] window_q, [dict size $shift] shift_q and [dict size $group] group_q registers."

set middle_row [expr {int(round((($core_y0 + $core_y1) / 2 - $core_y0) / $row_height))}]
set beat_row [expr {$middle_row - 128}]
set shift_width [expr {[tcl::mathfunc::max {*}[dict keys $shift]] + 1}]
bugle::place_column window_q.1 $window 256 256 $beat_row [expr {$core_x0 + 8.5}]
bugle::place_column window_q.0 $window 0 256 $beat_row [expr {$core_x0 + 11.0}]
bugle::place_column shift_q.0 $shift 0 256 $beat_row [expr {$core_x0 + 16.5}]
bugle::place_column shift_q.1 $shift 256 [expr {$shift_width - 256}] $beat_row [expr {$core_x0 + 19.0}]
bugle::place_column group_q $group 0 192 $beat_row [expr {$core_x0 + 24.0}]

# TREE OPERAND COLUMNS
# Each lane's product comes from its own macro row, so its column stands in that
# row's half of the band, east of the macro rows, in the row's lane order.
set operand [bugle::find_bus u_tree/operand_q]
utl::info FLW 924 "Found [dict size $operand] operand_q registers."
set lanes [expr {[dict size $operand] / 32}]
set band_middle [expr {($core_y0 + $core_y1) / 2}]
set band_row [expr {int(round(($band_middle - $core_y0) / $row_height))}]
set tree_x [expr {[lindex [bugle::lane_x 1] 2] + 12.0}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set words {}
  dict for {key inst} $operand {
    if {[llength $key] == 2} {
      lassign $key word bit
    } else {
      set word [expr {$key / 32}]
      set bit [expr {$key % 32}]
    }
    if {$word == $lane} {
      dict set words $bit $inst
    }
  }
  lassign [bugle::lane_slot $lane $lanes] row column
  if {$row eq "north"} {
    set first_row [expr {$band_row + 1}]
  } else {
    set first_row [expr {$band_row - 33}]
  }
  bugle::place_column operand_q.$lane $words 0 32 $first_row [expr {$tree_x + 2.5 * $column}]
}
