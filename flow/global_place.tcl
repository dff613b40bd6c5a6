source [file dirname [info script]]/lib.tcl

flow::open [flow::setting FLOW_DIR]/2_scan.odb

global_placement -timing_driven -density [flow::setting PLACE_DENSITY]

# dequeue output paths to the east edge
# placed freely, their registers ended anywhere from the channel to the east edge (run 27a: 63 to
# 152 um from the west edge), and the output paths, which no repair may touch, then carried the wire
# to the pin; moved ahead of the scan chains and the pins, the registers get chains and pins beside them
puts "flow: [flow::pull_output_paths [flow::setting HOLD_FREE_OUTPUTS] 0] cells of the dequeue output paths moved east"

source [file dirname [info script]]/scan_stitch.tcl

# pins, port buffers and cells again, now that the cells and chains are known
# the pins are placed before their buffers, so that each pin goes to the cells it serves; placed
# after them, a pin stayed by the buffer that sat at its first place, which the floorplan chose
# with no cell placed, and the dequeue line outputs ended 105 um from their registers
flow::place_pins_by_side
buffer_ports
global_placement -incremental -timing_driven -density [flow::setting PLACE_DENSITY]

flow::save 3_global
