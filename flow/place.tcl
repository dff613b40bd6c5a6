source [file dirname [info script]]/lib.tcl

flow::open [flow::setting FLOW_DIR]/3_global.odb

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

flow::save 4_placed
write_def [flow::setting FLOW_DIR]/placed.def
write_verilog -remove_cells [flow::setting TAP_CELL] [flow::setting FLOW_DIR]/placed.v
