read_db $::env(ODB_FILE)

# A copy of a database with two faults that the bit-slice check must find:
# bit 100 of the window_q column moved 2 um east, and bits 40 and 41 of the
# shift_q.0 column exchanged. It writes FAULT_ODB and changes nothing else.
# Run it with the flow's 'run' target (RUN_SCRIPT, ODB_FILE, FAULT_ODB), then
# the check with ODB_FILE=FAULT_ODB; the check must exit with status 1.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc column_member {block column bit} {
  foreach inst [$block getInsts] {
    set label [odb::dbStringProperty_find $inst bit_slice_column]
    if {$label eq "NULL" || [$label getValue] ne $column} {
      continue
    }
    if {[[odb::dbIntProperty_find $inst bit_slice_bit] getValue] == $bit} {
      return $inst
    }
  }
  puts "FAIL bit $bit of column $column not found"
  exit 1
}

# The script fixes its registers in place; each is freed for the move and
# fixed again with the status it had.
proc move_to {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

set moved [column_member $block window_q.0 100]
lassign [$moved getLocation] x y
move_to $moved [expr {$x + 2 * $scale}] $y
puts "moved [$moved getName] 2.000 um east"

set low [column_member $block shift_q.0 40]
set high [column_member $block shift_q.0 41]
lassign [$low getLocation] low_x low_y
lassign [$high getLocation] high_x high_y
move_to $low $high_x $high_y
move_to $high $low_x $low_y
puts "exchanged [$low getName] and [$high getName]"

write_db $::env(FAULT_ODB)
