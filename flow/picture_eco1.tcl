# release 1.1's picture of the ECO layout, with the cells that the ECO added marked: one x for
# every 8 um bin that holds any, since single cells are too small to see at this width
rename save_image save_image_of_layout

proc save_image {args} {
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match [flow::setting PICTURE_ECO_CELLS] [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {int([flow::microns [$box xMin]] / 8)}]
    set y [expr {int([flow::microns [$box yMin]] / 8)}]
    dict incr bins "$x $y"
  }
  if {![dict size $bins]} { error "no cell matches [flow::setting PICTURE_ECO_CELLS]" }
  set count 0
  dict for {bin cells} $bins {
    lassign $bin x y
    gui::add_label [expr {$x * 8 + 4}] [expr {$y * 8 + 4}] "x" center red 14 ""
    incr count $cells
  }
  puts "picture: $count ECO cells in [dict size $bins] bins"
  gui::add_label 2 -5 "x  ECO cells" "top left" red 14 ""
  save_image_of_layout {*}$args
}

source [file dirname [info script]]/picture.tcl
