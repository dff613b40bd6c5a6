source [file dirname [info script]]/lib.tcl

flow::read_layouts
read_def [flow::setting PICTURE_DEF]

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# srams by role
set banks {}
set descriptors {}
foreach inst [flow::macros] {
  set bank [flow::macro_index $inst [flow::setting BANK_PATTERN]]
  set desc [flow::macro_index $inst [flow::setting DESC_PATTERN]]
  if {$bank ne ""} { lappend banks [list $bank $inst] }
  if {$desc ne ""} { lappend descriptors [list $desc $inst] }
}
set banks [lsort -integer -index 0 $banks]
set descriptors [lsort -integer -index 0 $descriptors]
if {[llength $banks] != 8 || [llength $descriptors] != 2} {
  error "expected 8 data banks and 2 descriptor srams, found [llength $banks] and [llength $descriptors]"
}

proc bounds {items} {
  set boxes [lmap item $items {[lindex $item 1] getBBox}]
  list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}
lassign [bounds [lrange $banks 0 3]] west_x0 column_y0 west_x1 column_y1
lassign [bounds [lrange $banks 4 7]] east_x0 - east_x1 -

# the floorplan fences no region, so the regions are drawn from the columns, in this database only
set regions [list \
  "west region" [list [$core xMin] [$core yMin] $west_x0 [$core yMax]] \
  channel [list $west_x1 $column_y0 $east_x0 $column_y1] \
  "east region" [list $east_x1 [$core yMin] [$core xMax] [$core yMax]]]
foreach {name box} $regions {
  odb::dbBox_create [odb::dbRegion_create $block $name] {*}$box
}

# routing and power hidden, pins kept
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Regions" color "#4070d050"
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Layers/M5" color "#ff5030"

# srams
foreach item $banks { gui::highlight_inst [[lindex $item 1] getName] 0 }
foreach item $descriptors { gui::highlight_inst [[lindex $item 1] getName] 1 }

# dequeue port registers, found back from each output through one-input cells
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match [flow::setting PICTURE_PORTS] [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [flow::driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[flow::is_register $inst]} {
      dict set port_registers [$inst getName] [string match [flow::setting PICTURE_LATE_PORTS] [$bterm getName]]
      break
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    if {[llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
}
if {![dict size $port_registers]} { error "no register drives a port of [flow::setting PICTURE_PORTS]" }
dict for {name late} $port_registers { gui::highlight_inst $name [expr {$late ? 3 : 2}] }
puts "picture: [dict size $port_registers] port registers"

proc label_beside {inst side text} {
  set box [$inst getBBox]
  set y [flow::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$side eq "left"} {
    gui::add_label [expr {[flow::microns [$box xMin]] - 1}] $y $text "right center" white 14 ""
  } else {
    gui::add_label [expr {[flow::microns [$box xMax]] + 1}] $y $text "left center" white 14 ""
  }
}
foreach item $banks {
  lassign $item index inst
  label_beside $inst [expr {$index < 4 ? "right" : "left"}] "bank $index"
}
foreach item $descriptors {
  lassign $item index inst
  label_beside $inst right "desc $index"
}

# regions
set top_y [expr {[flow::microns [$core yMax]] - 8}]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set y [expr {$name eq "channel" ? [flow::microns [expr {($y0 + $y1) / 2}]] : $top_y}]
  gui::add_label [flow::microns [expr {($x0 + $x1) / 2}]] $y $name center yellow 16 ""
}

# pins by edge
set die_x [flow::microns [$die xMax]]
set die_y [flow::microns [$die yMax]]
gui::add_label -3 [expr {$die_y / 2}] "PCS" "right center" white 16 ""
gui::add_label [expr {$die_x + 3}] [expr {$die_y / 2}] "deq" "left center" white 16 ""
gui::add_label [expr {$die_x / 2}] [expr {$die_y + 5}] "clocks, resets, scan" "bottom center" white 16 ""
gui::add_label [expr {$die_x / 2}] -5 "ring, xoff" "top center" white 16 ""
gui::add_label [expr {$die_x - 2}] -5 "deq registers" "top right" cyan 14 ""

gui::fit
save_image -area [list -20 -16 [expr {$die_x + 20}] [expr {$die_y + 16}]] -width [flow::setting PICTURE_WIDTH] \
  [file normalize [flow::setting PICTURE]]
