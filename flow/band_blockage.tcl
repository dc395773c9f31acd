source $::env(FLOW_DIR)/geometry.tcl
lassign [bugle::core] core_x0 core_y0 core_x1 core_y1

# BAND AND CHANNEL BLOCKAGES
# The band between the macro rows holds the decoders and the gather logic, and
# each lane's channel its address and read-data registers. East of the
# south-west corner, which the aligner, the extractor and the decoders share,
# a partial blockage over the band and over the channels of lanes 1 and 2
# keeps the timing-driven placer from filling them with the multipliers, which
# stand east of the rows and, for lane 0, in its own part of the north row.
# Lane 0's channel and the gap between the north row's lanes are in that part,
# so they are left open. The blockages guide global placement only:
# flow/band_release.tcl removes them before detailed placement. The densities
# are those with which every unit stood within its region in run r21
# (runs/r21_fifo_register_file.rst): 35% left 11.5% of lane 2's multiplier in
# its channel, 20% left 5.2%.
set band_density 35
set channel_density 20
set halo 1.08
set row [bugle::row_height]
set north {}
set south {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [bugle::microns [$inst getBBox]] x0 y0 x1 y1
  if {$y1 > ($core_y0 + $core_y1) / 2} {
    lappend north [list $x0 $y0 $x1 $y1]
  } else {
    lappend south [list $x0 $y0 $x1 $y1]
  }
}
set rows_east [tcl::mathfunc::max {*}[lmap box [concat $north $south] {lindex $box 2}]]
set corner_east [expr {[tcl::mathfunc::min {*}[lmap box $south {lindex $box 0}]] - $halo}]
# Each blockage stops one row short of the macro halos, where the endcaps stand.
set band_south [expr {[tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]] + $halo + $row}]
set band_north [expr {[tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]] - $halo - $row}]
create_blockage -region [list $corner_east $band_south [expr {$rows_east + $halo}] $band_north] \
  -max_density $band_density
utl::info FLW 940 [format "Band blockage at %d%%: x %.2f to %.2f, y %.2f to %.2f." \
  $band_density $corner_east [expr {$rows_east + $halo}] $band_south $band_north]

# A channel is the gap between a dictionary and the x window east of it.
set macros [concat $north $south]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne $::bugle::dictionary_master} {
    continue
  }
  lassign [bugle::microns [$inst getBBox]] x0 y0 x1 y1
  if {$x1 < $corner_east} {
    continue
  }
  set window_box {}
  foreach box $macros {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 > $x1 && $by0 < $y1 && $by1 > $y0 && ($window_box eq "" || $bx0 < [lindex $window_box 0])} {
      set window_box $box
    }
  }
  if {$window_box eq ""} {
    utl::error FLW 942 "No x window east of the dictionary [$inst getName]."
  }
  set low [expr {max($y0, [lindex $window_box 1]) + $row}]
  set high [expr {min($y1, [lindex $window_box 3]) - $row}]
  set channel_west [expr {$x1 + $halo + 1.0}]
  set channel_east [expr {[lindex $window_box 0] - $halo - 1.0}]
  create_blockage -region [list $channel_west $low $channel_east $high] -max_density $channel_density
  utl::info FLW 941 [format "Channel blockage at %d%%: x %.2f to %.2f, y %.2f to %.2f." \
    $channel_density $channel_west $channel_east $low $high]
}
