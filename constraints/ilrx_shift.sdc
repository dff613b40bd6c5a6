# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the clock muxes select scan_clk and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are idle while the chains shift
set_case_analysis 0 [get_ports {core_clk sw_clk ring_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates, 10% on the sram, which has a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# every port, scan_clk
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {core_rst_n sw_rst_n ring_rst_n scan_mode scan_en scan_in[*] pcs_* deq_grant deq_channel[*] ring_in_*}]
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 40 $inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
