source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# OUTPUT BUFFERS
# Each scan_out pin hung straight on its scan_en gate, which sign-off counts as
# logic at a port. A buffer goes between them, next to the pin, and only the
# gate's old wire is removed.
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set buffers {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set gate [$block findInst "scan_out_gate_$chain"]
  set gate_output [$gate findITerm Y]

  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $gate_output disconnect
  $gate_output connect $gated_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  odb::dbWire_destroy [$port_net getWire]

  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
}
global_connect

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental

# ROUTING
# Only the new and cut nets have no wires, so the router leaves the rest.
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
check_placement

utl::info FLW 941 "Inserted [llength $buffers] scan_out buffers."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
