# CLOCKS
# ASAP7 times are in ps and loads in fF.
set ring_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the register nearest the mean clock arrival over all the
# registers of each clock (at_mean_arrival).
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# MATRIX STREAM
set matrix_inputs [get_ports {mat_tdata[*] mat_tvalid mat_tlast}]
set_input_delay {*}$core_arrival -max 650 $matrix_inputs
set_input_delay {*}$core_arrival -min 0 $matrix_inputs
set_output_delay {*}$core_arrival -max 650 [get_ports mat_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports mat_tready]

# X WINDOW AND DICTIONARY LOAD
set load_inputs [get_ports {xld_tdata[*] xld_tvalid xld_tlast}]
set_input_delay {*}$core_arrival -max 450 $load_inputs
set_input_delay {*}$core_arrival -min 0 $load_inputs
set_output_delay {*}$core_arrival -max 450 [get_ports xld_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports xld_tready]

# RESULTS
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_input_delay {*}$core_arrival -max 400 [get_ports res_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_tready]
set_output_delay {*}$core_arrival -max 400 $result_outputs
set_output_delay {*}$core_arrival -min 0 $result_outputs

# CONFIGURATION RING
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_arrival -max 5000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 5000 [get_ports ring_out]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out]

# SCAN
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. In shift each scan port has
# 4 ns outside the block, 40% of the 10 ns period, which leaves the chain ends 6 ns
# less uncertainty inside it. The same share holds at the functional period.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.4 * $core_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$ring_arrival -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# Every path between the two clocks ends on a synchroniser or on a held word that a
# synchronised level qualifies. Bound the delay to one core period so that a word
# arrives within one sample of its qualifier, and drop the hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# Each reset pin only clears its own two-flop synchroniser, which releases it on its
# own clock. Bound the pin's delay and drop the removal check.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
