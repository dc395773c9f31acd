# PRE_GLOBAL_ROUTE_TCL: the SRAM clock pins take the repair margin.
set ::env(BUGLE_SRAM_HOLD_STEP) repair
source $::env(FLOW_DIR)/grt_sram_hold.tcl
