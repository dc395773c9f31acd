source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
source $::env(FLOW_SDC)
read_spef $::env(SPEF_FILE)

source $::env(FLOW_DIR)/hold_slack.tcl
bugle::write_hold_slack $::env(REPORTS_DIR)/6_final_hold_slack.tsv
