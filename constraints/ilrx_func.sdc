# clocks
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name sw_clk -period 800 [get_ports sw_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -setup 24.0 [get_clocks sw_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the clock muxes select the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# the test clock is idle in functional operation
set_case_analysis 0 [get_ports scan_clk]
# scan_en is held low, so the chains carry no data
set_case_analysis 0 [get_ports scan_en]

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

# pcs input and xoff, core_clk
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 375 [get_ports {pcs_valid pcs_data[*] pcs_ctrl[*] pcs_crc_err[*] pcs_aligned}]
set_input_delay {*}$core -min 40 [get_ports {pcs_valid pcs_data[*] pcs_ctrl[*] pcs_crc_err[*] pcs_aligned}]
set_output_delay {*}$core -max 375 [get_ports {xoff[*]}]
set_output_delay {*}$core -min 0 [get_ports {xoff[*]}]

# dequeue port, sw_clk
set sw [at_mean_arrival sw_clk]
set_input_delay {*}$sw -max 520 [get_ports {deq_grant deq_channel[*]}]
set_input_delay {*}$sw -min 40 [get_ports {deq_grant deq_channel[*]}]
set_output_delay {*}$sw -max 520 [get_ports {deq_ready[*] deq_valid deq_line_channel[*] deq_line[*] deq_data[*] deq_desc_valid[*] deq_desc0[*] deq_desc1[*]}]
set_output_delay {*}$sw -min 0 [get_ports {deq_ready[*] deq_valid deq_line_channel[*] deq_line[*] deq_data[*] deq_desc_valid[*] deq_desc0[*] deq_desc1[*]}]

# register ring, ring_clk
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 40 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# resets
# the resets are asserted asynchronously and reach only the reset synchronizers and the four flops
# of the queue reset handshake, so each is bounded by the shortest period of the domains it
# reaches instead of an input delay; core_rst_n and sw_rst_n both reach core_clk and sw_clk
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports sw_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# asynchronous resets have no hold check
set_false_path -hold -from [get_ports {core_rst_n sw_rst_n ring_rst_n}]

# scan ports
# the scan inputs carry no data in functional operation and are held low
set_case_analysis 0 [get_ports {scan_in[*]}]
# the last flop of each chain drives scan_out, which nothing samples in this mode, so the path
# is bounded by the shortest functional period
set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out is not sampled in this mode
set_false_path -hold -to [get_ports {scan_out[*]}]

# crossings
# commit counts, line table, free fifo and reset handshake cross between core_clk and sw_clk, the
# configuration and counter words between ring_clk and core_clk. Each path is bounded by the shorter
# period of its two clocks, so that every bit of a gray count or held word lands within one cycle of
# either side. The read side and the ring have no path between them.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sw_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks sw_clk] -to [get_clocks core_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# crossings between asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {sw_clk ring_clk}]
# crossings between asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks {sw_clk ring_clk}] -to [get_clocks core_clk]
