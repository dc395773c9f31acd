source $::env(FLOW_DIR)/layer_rc.tcl

# ECO SWAPS
# The swaps that flow/eco_vt.tcl chose on this database, each a twin of the
# same footprint, so the wires stand as routed.
set swap_file [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt]
set swap_count 0
foreach swap [split [read $swap_file] "\n"] {
  if {$swap eq ""} {
    continue
  }
  lassign $swap name master
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    utl::error FLW 943 "ECO swap of $name to $master failed."
  }
  incr swap_count
}
close $swap_file
utl::info FLW 942 "Applied $swap_count ECO swaps."
