source $::env(SCRIPTS_DIR)/load.tcl

# CONSTRAINTS
# The views are written without the ports' driving cells, because
# write_timing_model counts the clock port's driver into every arc and so makes
# hold at the next level look better than flat timing does.
set corner $::env(CORNERS)
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set views_sdc $::env(RESULTS_DIR)/6_views_$corner.sdc
set sdc_out [open $views_sdc w]
foreach line $sdc_lines {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

load_design 6_final.odb [file tail $views_sdc]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# TIMING VIEW
# The model holds the clock tree's own latency, so no source latency goes in.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
