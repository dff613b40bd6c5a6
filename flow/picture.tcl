source [file dirname [info script]]/lib.tcl

flow::read_layouts
read_def [flow::setting FLOW_DIR]/placed.def

save_image -width [flow::setting PICTURE_WIDTH] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} [flow::setting PICTURE]
