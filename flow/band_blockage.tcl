source $::env(FLOW_DIR)/geometry.tcl
lassign [bugle::core] core_x0 core_y0 core_x1 core_y1

# BAND BETWEEN THE MACRO ROWS
# The band holds the decoders and the gather logic. A partial blockage over it,
# and over the gap between the north row's lanes, keeps the timing-driven placer
# from filling it with the accumulator and the multipliers, which belong east of
# the rows. It is made after the taps, which would otherwise avoid it.
if {![info exists ::env(BAND_DENSITY)] || $::env(BAND_DENSITY) eq ""} {
  return
}
set density $::env(BAND_DENSITY)
set halo 1.08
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
set rows_west [tcl::mathfunc::min {*}[lmap box [concat $north $south] {lindex $box 0}]]
set rows_east [tcl::mathfunc::max {*}[lmap box [concat $north $south] {lindex $box 2}]]
# Each blockage stops one row or one micron short of the row ends that the macro
# halos cut, where the endcaps stand.
set row 0.27
set band_south [expr {[tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]] + $halo + $row}]
set band_north [expr {[tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]] - $halo - $row}]
create_blockage -region [list $rows_west $band_south [expr {$rows_east + $halo}] $band_north] -max_density $density

lassign [bugle::lane_x 0] dictionary_x window_x gap_west
lassign [bugle::lane_x 1] gap_east
create_blockage -region [list [expr {$gap_west + $halo + 1.0}] [expr {$band_north + $halo + $row}] \
  [expr {$gap_east - $halo - 1.0}] $core_y1] -max_density $density
utl::info FLW 914 [format "Band blockage at %d%%: x %.2f to %.2f, y %.2f to %.2f." \
  $density $rows_west [expr {$rows_east + $halo}] $band_south $band_north]
