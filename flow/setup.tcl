source [file dirname [info script]]/lib.tcl

flow::read_layouts
flow::read_libraries
read_verilog [flow::setting NETLIST]
link_design [flow::setting DESIGN]
flow::timing_setup
