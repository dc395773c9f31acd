source $::env(FLOW_DIR)/sram_clocks.tcl

# CONSTRAINTS AGAIN
# Port budgets count from the register nearest the mean arrival over all the
# registers of each clock, which only exists once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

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
