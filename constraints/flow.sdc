# FUNCTIONAL TIMING
# scan_en is left free, so that the shift paths through every SI pin are timed and
# get hold repair.
set core_period 1000
source $::env(PROJECT_DIR)/constraints/bugle_spmv.sdc

# SCAN ENABLE
# scan_en is a static mode pin that each sign-off mode holds, and only the flow sees
# it switch. Paths from it are not timed here, though repair still buffers its net.
set_false_path -from [get_ports scan_en]

# PARENT HOLD MARGIN
# Hold inside a block has read 4 to 6 ps worse in flat timing of a parent than
# in the block alone, and the parent cannot repair inside the macro. Every hold
# repair of the flow therefore works against BUGLE_PARENT_HOLD ps more than
# sign-off's 10 ps (flow/config.mk), so that the macro leaves sign-off with at
# least that much hold slack at FF.
set_clock_uncertainty -hold [expr {10 + $::env(BUGLE_PARENT_HOLD)}] [all_clocks]

# SRAM INPUT HOLD MARGIN
# Extraction takes about 8 ps of hold from the SRAM data and address pins at the
# fast corner after the route-stage repair has met them (run r09), so the flow
# repairs those pins against 18 ps more hold uncertainty than the rest. At 20
# ps in all the three-lane macro still ended at -2.5 ps by the flow's own
# extraction after the swap ECO (r31). The global-route hooks raise it further
# for repair alone (flow/grt_sram_hold.tcl).
set_clock_uncertainty -hold $::env(BUGLE_SRAM_HOLD) [get_pins "$::env(BUGLE_PREFIX)u_lane*/u_macro/clk"]

# FANOUT
# Only the flow limits fanout, where the build sets BUGLE_MAX_FANOUT, so that
# repair splits high-fanout select nets whose routed wires are slower than
# their estimate.
if {[info exists ::env(BUGLE_MAX_FANOUT)]} {
  set_max_fanout $::env(BUGLE_MAX_FANOUT) [current_design]
}
