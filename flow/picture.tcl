source [file dirname [info script]]/lib.tcl

flow::read_layouts
read_def [flow::setting PICTURE_DEF]

save_image -width [flow::setting PICTURE_WIDTH] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} [flow::setting PICTURE]
