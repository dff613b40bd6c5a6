source [file dirname [info script]]/lib.tcl

flow::open [flow::setting FLOW_DIR]/3_global.odb

estimate_parasitics -placement
repair_design

# dequeue output paths beside their pins
# the incremental placement pulls some registers and port buffers back in, so every cell of each
# output path moves to its pin once more before legalization
puts "flow: [flow::pull_output_paths [flow::setting HOLD_FREE_OUTPUTS] 1] cells of the dequeue output paths moved to their pins"

detailed_placement
improve_placement
check_placement

flow::save 4_placed
write_def [flow::setting FLOW_DIR]/placed.def
write_verilog -remove_cells [flow::setting TAP_CELL] [flow::setting FLOW_DIR]/placed.v
