source $::env(FLOW_DIR)/geometry.tcl
lassign [bugle::core] core_x0 core_y0 core_x1 core_y1

# BAND AND CHANNEL BLOCKAGES
# The band between the macro rows holds the decoders and the gather logic, and
# each lane's channel its address and read-data registers. Partial blockages
# over the band and over some channels keep the timing-driven placer from
# filling them with the multipliers. A lane with a neighbour east of it in its
# row has its multiplier beside its own channel, west of that neighbour, so its
# channel stays open; the multiplier of the last lane in a row stands east of
# the rows, and its channel is blocked. The band blockage starts east of the
# west units: at the south row's west end, or further east where the field
# extractor needs the band's west end. The blockages guide global placement
# only: flow/band_release.tcl removes them before detailed placement. The
# densities are those with which every unit stood within its region in run r21
# (runs/r21_fifo_register_file.rst): 35% left 11.5% of lane 2's multiplier in
# its channel, 20% left 5.2%.
set band_density 35
set channel_density 20
set halo 1.08
set row [bugle::row_height]
set block [ord::get_db_block]
set lanes $::env(BUGLE_LANES)

set north {}
set south {}
set dictionaries {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [bugle::microns [$inst getBBox]]
  if {[lindex $box 3] > ($core_y0 + $core_y1) / 2} {
    lappend north $box
  } else {
    lappend south $box
  }
  if {[regexp {^u_lane\\?\[(\d+)\\?\]\.u_gather/u_dict/} [bugle::local_name [$inst getName]] -> lane]} {
    dict set dictionaries $lane $box
  }
}
if {[dict size $dictionaries] != $lanes} {
  utl::error FLW 943 "Found [dict size $dictionaries] lane dictionaries, not $lanes."
}
set rows_west [expr {[tcl::mathfunc::min {*}[lmap box [concat $north $south] {lindex $box 0}]] - $halo}]
set rows_east [tcl::mathfunc::max {*}[lmap box [concat $north $south] {lindex $box 2}]]
set corner_east [expr {[tcl::mathfunc::min {*}[lmap box $south {lindex $box 0}]] - $halo}]
# Each blockage stops one row short of the macro halos, where the endcaps stand.
set band_south [expr {[tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]] + $halo + $row}]
set band_north [expr {[tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]] - $halo - $row}]

# West end of the band
# It holds the extractor and the decoders that the extractor feeds, at the
# placement density over the band's height between the macro halos. In r25's
# trial with the extractor's cells alone, 22% of them stood east of that end.
set scale [$block getDbUnitsPerMicron]
set west_end_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_(extractor|index|lane\[\d+\]\.u_value)/} [bugle::local_name [string map {\\ {}} [$inst getName]]]]} {
    set master [$inst getMaster]
    set west_end_area [expr {$west_end_area + double([$master getWidth]) * [$master getHeight] / ($scale * $scale)}]
  }
}
set band_height [expr {$band_north - $band_south + 2 * $row}]
set extractor_east [expr {$rows_west + $west_end_area / $::env(PLACE_DENSITY) / $band_height}]
set band_west [expr {max($corner_east, $extractor_east)}]
set corner_west 30.0

create_blockage -region [list $band_west $band_south [expr {$rows_east + $halo}] $band_north] \
  -max_density $band_density
utl::info FLW 940 [format "Band blockage at %d%%: x %.2f to %.2f, y %.2f to %.2f." \
  $band_density $band_west [expr {$rows_east + $halo}] $band_south $band_north]

# Top of the south-west corner
# Where the south row is shorter, the corner west of it holds only the
# extractor, and lane 0's multiplier spread south into its top: in r31, 11.4%
# of its cells stood outside its row segment, most of them less than 10 um
# below it. A partial blockage over that strip, at the band's density and east
# of the aligner's register columns (which end at x 27.2 um), keeps them in the
# segment.
if {$corner_east > $extractor_east} {
  set corner_top_south [expr {$band_north - 10.0}]
  create_blockage -region [list $corner_west $corner_top_south $band_west $band_north] \
    -max_density $band_density
  utl::info FLW 948 [format "Corner top blockage at %d%%: x %.2f to %.2f, y %.2f to %.2f." \
    $band_density $corner_west $band_west $corner_top_south $band_north]
}

# A channel is the gap between a dictionary and the x window east of it.
set macros [concat $north $south]
dict for {lane box} $dictionaries {
  lassign [bugle::lane_slot $lane $lanes] side column
  set last 1
  foreach other [dict keys $dictionaries] {
    lassign [bugle::lane_slot $other $lanes] other_side other_column
    if {$other_side eq $side && $other_column > $column} {
      set last 0
    }
  }
  if {!$last} {
    continue
  }
  lassign $box x0 y0 x1 y1
  set window_box {}
  foreach other $macros {
    lassign $other bx0 by0 bx1 by1
    if {$bx0 > $x1 && $by0 < $y1 && $by1 > $y0 && ($window_box eq "" || $bx0 < [lindex $window_box 0])} {
      set window_box $other
    }
  }
  if {$window_box eq ""} {
    utl::error FLW 942 "No x window east of the dictionary of lane $lane."
  }
  set low [expr {max($y0, [lindex $window_box 1]) + $row}]
  set high [expr {min($y1, [lindex $window_box 3]) - $row}]
  set channel_west [expr {$x1 + $halo + 1.0}]
  set channel_east [expr {[lindex $window_box 0] - $halo - 1.0}]
  create_blockage -region [list $channel_west $low $channel_east $high] -max_density $channel_density
  utl::info FLW 941 [format "Channel blockage of lane %d at %d%%: x %.2f to %.2f, y %.2f to %.2f." \
    $lane $channel_density $channel_west $channel_east $low $high]
}
