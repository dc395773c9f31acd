# POST_GLOBAL_ROUTE_TCL: the SRAM clock pins take the flow's own margin again.
set ::env(BUGLE_SRAM_HOLD_STEP) routed
source $::env(FLOW_DIR)/grt_sram_hold.tcl

# HOLD SLACK AFTER GLOBAL ROUTE
source $::env(FLOW_DIR)/hold_slack.tcl
bugle::write_hold_slack $::env(REPORTS_DIR)/5_1_grt_hold_slack.tsv
