source [file dirname [info script]]/lib.tcl

flow::open [flow::setting FLOW_DIR]/2_scan.odb

global_placement -timing_driven -density [flow::setting PLACE_DENSITY]

source [file dirname [info script]]/scan_stitch.tcl

# port buffers, pins and cells again, now that the chains are known
buffer_ports
flow::place_pins_by_side
global_placement -incremental -timing_driven -density [flow::setting PLACE_DENSITY]

flow::save 3_global
