# FUNCTIONAL TIMING
# scan_en is left free, so that the shift paths through every SI pin are timed and
# get hold repair.
set core_period 1000
source $::env(PROJECT_DIR)/constraints/bugle_spmv.sdc

# SCAN ENABLE
# scan_en is a static mode pin that each sign-off mode holds, and only the flow sees
# it switch. Paths from it are not timed here, though repair still buffers its net.
set_false_path -from [get_ports scan_en]

# SRAM INPUT HOLD MARGIN
# Extraction takes about 8 ps of hold from the SRAM data and address pins at the
# fast corner after the route-stage repair has met them (run r09), so the flow
# repairs those pins against more hold uncertainty than sign-off's 10 ps. At 20
# ps the three-lane macro still ended at -2.5 ps by the flow's own extraction
# after the swap ECO (r31), and the post-route ECO's incremental route is not
# shown to work where it has cells to place (r33), so the margin is 18 ps.
# BUGLE_SRAM_HOLD in flow/config.mk repeats this value for the global-route
# hooks, which raise it for repair alone (flow/grt_sram_hold.tcl).
set_clock_uncertainty -hold 28 [get_pins "$::env(BUGLE_PREFIX)u_lane*/u_macro/clk"]

# FANOUT
# Only the flow limits fanout, where the build sets BUGLE_MAX_FANOUT, so that
# repair splits high-fanout select nets whose routed wires are slower than
# their estimate.
if {[info exists ::env(BUGLE_MAX_FANOUT)]} {
  set_max_fanout $::env(BUGLE_MAX_FANOUT) [current_design]
}
