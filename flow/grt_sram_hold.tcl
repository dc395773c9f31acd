# SRAM INPUT HOLD AT GLOBAL ROUTE
# Sourced before global routing's repair (BUGLE_SRAM_HOLD_STEP = repair) and
# again before its constraints are written (BUGLE_SRAM_HOLD_STEP = routed).
# The global-route repair meets hold at the SRAM clock pins against
# BUGLE_SRAM_HOLD_REPAIR ps of hold uncertainty, and every later stage reads
# the flow's own BUGLE_SRAM_HOLD ps again. In the three-lane macro, routing
# took 12.1 ps of hold from lane 2's SRAM write-data pins that the repair had
# met against the flow's margin plus HOLD_SLACK_MARGIN (-4.1 ps after
# routing, r36), and the route ECO's incremental route did not converge
# there. Where BUGLE_SRAM_HOLD_REPAIR is empty, nothing changes.
if {[info exists ::env(BUGLE_SRAM_HOLD_REPAIR)] && $::env(BUGLE_SRAM_HOLD_REPAIR) ne ""} {
  set sram_clocks [get_pins "$::env(BUGLE_PREFIX)u_lane*/u_macro/clk"]
  if {[llength $sram_clocks] == 0} {
    utl::error FLW 950 "No SRAM clock pins found for the global-route hold margin."
  }
  switch $::env(BUGLE_SRAM_HOLD_STEP) {
    repair {set value $::env(BUGLE_SRAM_HOLD_REPAIR)}
    routed {set value $::env(BUGLE_SRAM_HOLD)}
    default {utl::error FLW 951 "BUGLE_SRAM_HOLD_STEP is '$::env(BUGLE_SRAM_HOLD_STEP)'."}
  }
  set_clock_uncertainty -hold $value $sram_clocks
  utl::info FLW 952 "SRAM clock pins: $value ps of hold uncertainty ([llength $sram_clocks] pins, $::env(BUGLE_SRAM_HOLD_STEP))."
}
