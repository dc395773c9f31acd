source $::env(FLOW_DIR)/sram_clocks.tcl

# CONSTRAINTS AGAIN
# Port budgets count from the register nearest the mean arrival over all the
# registers of each clock, which only exists once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

if {$::env(BUGLE_POINTER_CLOCK)} {
  source $::env(FLOW_DIR)/pointer_clocks.tcl
}

if {$::env(BUGLE_LEAF_SLEW) ne ""} {
  source $::env(FLOW_DIR)/clock_leaves.tcl
}

# SCAN ORDER BY CLOCK LEAF
if {$::env(BUGLE_SCAN_ORDER) eq "leaf"} {
  estimate_parasitics -placement
  source $::env(FLOW_DIR)/scan_order.tcl
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1

# HOLD SLACK AFTER THE TREE
source $::env(FLOW_DIR)/hold_slack.tcl
bugle::write_hold_slack $::env(REPORTS_DIR)/4_1_cts_hold_slack.tsv
