create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name sw_clk -period 800 [get_ports sw_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_input_delay -clock core_clk -max 375 [get_ports {pcs_data[*]}]
set_output_delay -clock sw_clk -max 520 [get_ports deq_valid]
