source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set grid [flow::setting FLOORPLAN_GRID]
set grid_x [flow::setting MACRO_GRID_X]
set halo [flow::setting MACRO_HALO]

# synthesized area, each flop at the size of its scan twin
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [flow::area $inst]}]
    continue
  }
  set cell_area [expr {$cell_area + [flow::area $inst]}]
  set twin [flow::scan_twin $master]
  if {$twin ne ""} {
    set growth [expr {[flow::microns [$twin getWidth]] - [flow::microns [$master getWidth]]}]
    set scan_growth [expr {$scan_growth + $growth * [flow::microns [$master getHeight]]}]
  }
}

# sram roles by name
set banks {}
set descriptors {}
foreach inst [flow::macros] {
  set bank [flow::macro_index $inst [flow::setting BANK_PATTERN]]
  set desc [flow::macro_index $inst [flow::setting DESC_PATTERN]]
  if {$bank ne ""} {
    lappend banks [list $bank $inst]
  } elseif {$desc ne ""} {
    lappend descriptors [list $desc $inst]
  } else {
    error "[$inst getName] is neither a data bank nor a descriptor sram"
  }
}
set banks [lsort -integer -index 0 $banks]
set descriptors [lsort -integer -index 0 $descriptors]
if {[lmap item $banks {lindex $item 0}] ne {0 1 2 3 4 5 6 7}} {
  error "expected data banks 0 to 7, found [lmap item $banks {[lindex $item 1] getName}]"
}
if {[lmap item $descriptors {lindex $item 0}] ne {0 1}} {
  error "expected descriptor srams 0 and 1, found [lmap item $descriptors {[lindex $item 1] getName}]"
}
set macro [lindex $banks 0 1]
set macro_width [flow::microns [[$macro getMaster] getWidth]]
set macro_height [flow::microns [[$macro getMaster] getHeight]]
set column_height [expr {4 * $macro_height}]

# the channel holds two register stages before the banks' write pins, the read address registers
# and the registers that capture the banks' outputs
set write_pins {}
set read_pins {}
set data_pins {}
foreach item $banks {
  lappend write_pins {*}[flow::input_pins [lindex $item 1] {wen_in waddr_in* wdata_in*}]
  lappend read_pins {*}[flow::input_pins [lindex $item 1] {ren_in raddr_in*}]
  foreach iterm [[lindex $item 1] getITerms] {
    if {[$iterm isOutputSignal]} { lappend data_pins $iterm }
  }
}
set channel [dict create]
lassign [flow::fanin_cells $write_pins] cells launch
foreach inst $cells { dict set channel [$inst getName] $inst }
set d_pins {}
foreach inst $launch { lappend d_pins {*}[flow::input_pins $inst D] }
lassign [flow::fanin_cells $d_pins] cells queues
foreach inst $cells { dict set channel [$inst getName] $inst }
set d_pins {}
foreach inst $queues { lappend d_pins {*}[flow::input_pins $inst D] }
lassign [flow::fanin_cells $d_pins] cells sources
foreach inst $cells {
  if {$inst ni $sources} { dict set channel [$inst getName] $inst }
}
foreach inst [lindex [flow::fanin_cells $read_pins] 0] { dict set channel [$inst getName] $inst }
foreach inst [flow::fanout_registers $data_pins] { dict set channel [$inst getName] $inst }
set channel_area 0.0
dict for {name inst} $channel {
  if {![[$inst getMaster] isBlock]} { set channel_area [expr {$channel_area + [flow::area $inst]}] }
}

# core at the target utilization, taps included
set tap_master [[ord::get_db] findMaster [flow::setting TAP_CELL]]
set row_height [flow::microns [$tap_master getHeight]]
set tap_area [expr {[flow::microns [$tap_master getWidth]] * $row_height}]
set utilization [flow::setting CORE_UTILIZATION]
set aspect [flow::setting CORE_ASPECT]
set tap_distance [flow::setting TAP_DISTANCE]
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {$placed_area / $utilization}]
foreach pass {1 2} {
  set width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$aspect * $width / $row_height}]
  set taps [expr {$rows * (ceil($width / (2.0 * $tap_distance)) + 4)}]
  set core_area [expr {($placed_area + $taps * $tap_area) / $utilization}]
}
set height_min [expr {$column_height + 2 * ($halo + [flow::setting COLUMN_CLEARANCE])}]
set core_height [expr {max([flow::snap [expr {sqrt($core_area * $aspect)}] $grid], [flow::snap [expr {$height_min + $grid / 2}] $grid])}]
set core_width [flow::snap [expr {$core_area / $core_height}] $grid]

# the frozen outline, where one is set, in place of the derived one
set derived [list $core_width $core_height]
set outline [flow::setting CORE_OUTLINE]
if {[llength $outline] == 2} {
  lassign $outline core_width core_height
  if {$core_height < $height_min} {
    error "floorplan.tcl: the frozen core height $core_height um is below the columns' [format %.2f $height_min] um"
  }
}

# channel from the area of its logic at the density of the rest of the core
set density [expr {($cell_area + $scan_growth + $taps * $tap_area) / ($core_width * $core_height - $macro_area)}]
set channel_width [expr {max([flow::setting CHANNEL_MIN], $channel_area / ($density * $column_height) + 2 * $halo)}]
set channel_width [flow::snap [expr {$channel_width + $grid_x / 2}] $grid_x]
set region_min [expr {[flow::setting ROW_MIN_WIDTH] + 2 * $halo}]
set width_min [expr {$channel_width + 3 * $macro_width + 6 * $halo + 2 * $region_min}]
if {$core_width < $width_min} {
  if {[llength $outline] == 2} {
    error "floorplan.tcl: the frozen core width $core_width um is below the least that fits, [format %.2f $width_min] um"
  }
  set core_width [flow::snap [expr {$width_min + $grid / 2}] $grid]
}

set margin [flow::setting CORE_MARGIN]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source [flow::setting PLATFORM_DIR]/openRoad/make_tracks.tcl
set_routing_layers -signal [flow::setting SIGNAL_LAYERS] -clock [flow::setting SIGNAL_LAYERS]

# data banks in two columns facing the channel, descriptor srams east of them facing the east edge
set centre_x [expr {$margin + $core_width / 2}]
set column_y [flow::snap [expr {$margin + ($core_height - $column_height) / 2}] $grid]
set west_x [flow::snap [expr {$centre_x - $channel_width / 2 - $macro_width}] $grid_x]
set east_x [flow::snap [expr {$centre_x + $channel_width / 2}] $grid_x]

# the east column's pins take the same place between the vertical tracks as the west column's,
# since pins centred on a track drew every escape onto that one track and left it short
set track_pitch [flow::microns [[[ord::get_db_tech] findLayer [flow::setting PIN_LAYER_VERTICAL]] getPitch]]
set pin_width [flow::setting MACRO_PIN_WIDTH]
set phase [expr {fmod($west_x + $macro_width - $pin_width - $east_x, $track_pitch)}]
set east_x [expr {$east_x + ($phase < 0 ? $phase + $track_pitch : $phase)}]
foreach item $banks {
  lassign $item index inst
  set row [expr {3 - $index % 4}]
  set y [expr {$column_y + $row * $macro_height}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  }
}
set desc_x [flow::snap [expr {$east_x + $macro_width + 2 * $halo + $grid_x / 2}] $grid_x]
set desc_y [flow::snap [expr {$margin + $core_height / 2 - $macro_height}] $grid]
foreach item $descriptors {
  lassign $item index inst
  set y [expr {$desc_y + (1 - $index) * $macro_height}]
  place_macro -macro_name [$inst getName] -location [list $desc_x $y] -orientation MY -exact
}
foreach inst [flow::macros] { $inst setPlacementStatus FIRM }

# rows around the srams, taps
tapcell -distance $tap_distance -tapcell_master [flow::setting TAP_CELL] -endcap_master [flow::setting TAP_CELL] \
  -halo_width_x $halo -halo_width_y $halo -row_min_width [flow::setting ROW_MIN_WIDTH]

source [file dirname [info script]]/pdn.tcl

# pins by side
flow::place_pins_by_side

# figures
set taps_placed 0
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps_placed
    set tap_total [expr {$tap_total + [flow::area $inst]}]
  }
}
set report [open [flow::report floorplan.rpt] w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "scan_growth_um2 [format %.1f $scan_growth]"
puts $report "tap_area_um2 [format %.1f $tap_total]"
puts $report "taps $taps_placed"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "channel_cells [dict size $channel]"
puts $report "channel_area_um2 [format %.1f $channel_area]"
puts $report "channel_width_um [format %.3f [expr {$east_x - $west_x - $macro_width}]]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "derived_core_um [format %.3f [lindex $derived 0]] [format %.3f [lindex $derived 1]]"
puts $report "die_width_um [format %.3f [expr {$core_width + 2 * $margin}]]"
puts $report "die_height_um [format %.3f [expr {$core_height + 2 * $margin}]]"
puts $report "utilization [format %.4f [expr {($cell_area + $scan_growth + $tap_total + $macro_area) / ($core_width * $core_height)}]]"
foreach inst [flow::macros] {
  set box [$inst getBBox]
  puts $report "macro [$inst getName] [$inst getOrient] [flow::microns [$box xMin]] [flow::microns [$box yMin]]"
}
close $report

flow::save 1_floorplan
