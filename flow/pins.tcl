source $::env(FLOW_DIR)/geometry.tcl

lassign [bugle::core] core_x0 core_y0 core_x1 core_y1

# Each pin is moved onto its track and the die edge, which need not be logged.
suppress_message PPL 70

# Pins stand on the tracks of M4 on the west and east edges and of M5 on the north
# and south edges, which share an offset and a pitch.
proc place_on_edge {names edge first pitch} {
  lassign [bugle::die] die_x0 die_y0 die_x1 die_y1
  set position $first
  foreach name $names {
    set track [bugle::snap_track $position 0.012 0.048]
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list $die_x0 $track] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list $die_x1 $track] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $track $die_y0] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer M5 -location [list $track $die_y1] -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# MATRIX STREAM, WEST
# Bit order runs south to north at six M4 tracks a pin, close to the row pitch of
# the aligner's register columns, and the block is centred on the core.
set matrix_pins [concat [bus mat_tdata 256] mat_tvalid mat_tlast mat_tready]
set matrix_pitch 0.288
set core_middle [expr {($core_y0 + $core_y1) / 2}]
set matrix_first [expr {$core_middle - 127.5 * $matrix_pitch}]
place_on_edge $matrix_pins west $matrix_first $matrix_pitch

# LOAD STREAM, NORTH, BETWEEN LANES 0 AND 1
set load_pins [concat [bus xld_tdata 64] xld_tvalid xld_tlast xld_tready]
set load_pitch 0.144
set gap_west [lindex [bugle::lane_x 0] 2]
set gap_east [lindex [bugle::lane_x 1] 0]
set load_first [expr {($gap_west + $gap_east) / 2 - 0.5 * ([llength $load_pins] - 1) * $load_pitch}]
place_on_edge $load_pins north $load_first $load_pitch

# RESULTS, EAST
# The result FIFO stands in the east strip as a bit-sliced register file: data bit
# i's entries and output register take a band of six rows beside the i-th data pin
# (flow/bit_slice.tcl). The pins are therefore six rows apart, in bit order from
# the south, with the valid, last and ready pins between bits 31 and 32.
set result_pins [concat [lrange [bus res_tdata 64] 0 31] res_tvalid res_tlast res_tready \
  [lrange [bus res_tdata 64] 32 63]]
set result_pitch [expr {6 * [bugle::row_height]}]
set result_first [expr {$core_middle - 0.5 * ([llength $result_pins] - 1) * $result_pitch}]
place_on_edge $result_pins east $result_first $result_pitch

# CLOCKS, RESETS AND SCAN, SOUTH
# The core clock and scan_en enter below the gap between lanes 0 and 1, near the
# middle of the registers they reach.
set south_pitch 0.576
set middle_gap [expr {($gap_west + $gap_east) / 2}]
place_on_edge {rst_n clk scan_en} south [expr {$middle_gap - $south_pitch}] $south_pitch

# Chains 0 to 6 each take one seventh of the core from west to east, and their
# scan_in and scan_out pins stand at the middle of their band.
set band [expr {($core_x1 - $core_x0) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  set middle [expr {$core_x0 + ($chain + 0.5) * $band}]
  place_on_edge [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $middle $south_pitch
}

# The ring and its scan chain sit east of the south macro row.
set ring_pins {ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update ring_out scan_in[7] scan_out[7]}
set ring_first [expr {[lindex [bugle::lane_x 1] 2] + 12.0}]
place_on_edge $ring_pins south $ring_first $south_pitch
