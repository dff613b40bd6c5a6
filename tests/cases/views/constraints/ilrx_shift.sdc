create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
