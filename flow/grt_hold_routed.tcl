# POST_GLOBAL_ROUTE_TCL: the SRAM clock pins take the flow's own margin again.
set ::env(BUGLE_SRAM_HOLD_STEP) routed
source $::env(FLOW_DIR)/grt_sram_hold.tcl
