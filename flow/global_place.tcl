source [file dirname [info script]]/lib.tcl

flow::open [flow::setting FLOW_DIR]/2_scan.odb

global_placement -timing_driven -density [flow::setting PLACE_DENSITY]

source [file dirname [info script]]/scan_stitch.tcl

# pins, port buffers and cells again, now that the cells and chains are known
# the pins are placed before their buffers, so that each pin goes to the cells it serves; placed
# after them, a pin stayed by the buffer that sat at its first place, which the floorplan chose
# with no cell placed, and the dequeue line outputs ended 105 um from their registers
flow::place_pins_by_side
buffer_ports
global_placement -incremental -timing_driven -density [flow::setting PLACE_DENSITY]

flow::save 3_global
