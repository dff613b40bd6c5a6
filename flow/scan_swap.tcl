source [file dirname [info script]]/lib.tcl

flow::open [flow::setting FLOW_DIR]/1_floorplan.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped {rising 0 falling 0 uninverted 0}
set kept {}
set inverters {}
foreach inst [$block getInsts] {
  if {![flow::is_register $inst]} continue
  set master [$inst getMaster]
  set twin [flow::scan_twin $master]
  if {$twin eq ""} {
    if {![string match ICG* [$master getName]]} { lappend kept [$inst getName] }
    continue
  }

  # a flop on an inverted clock takes the clock itself and the other edge, so that the chains
  # see it as the falling-edge flop that it is and the inverter leaves the clock tree.
  set clock [[$inst findITerm CLK] getNet]
  set driver [flow::driver $clock]
  if {$driver ne "" && [get_property [get_lib_cells */[[[$driver getInst] getMaster] getName]] is_inverter]} {
    set input [[$driver getInst] findITerm A]
    set clock [$input getNet]
    lappend inverters [$driver getInst]
    set name [string map {SDFH SDFL SDFL SDFH} [$twin getName]]
    set twin [[ord::get_db] findMaster $name]
    dict incr swapped uninverted
  }
  dict incr swapped [expr {[string match SDFL* [$twin getName]] ? "falling" : "rising"}]

  set name [$inst getName]
  set nets {}
  foreach pin {D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
}

# inverters left without a load
set removed 0
foreach inst [lsort -unique $inverters] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [flow::loads $output]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
global_connect

set report [open [flow::report scan_swap.rpt] w]
puts $report "rising [dict get $swapped rising]"
puts $report "falling [dict get $swapped falling]"
puts $report "falling_from_inverted_clock [dict get $swapped uninverted]"
puts $report "clock_inverters_removed $removed"
puts $report "kept [llength $kept]"
foreach name [lsort $kept] { puts $report "kept_register $name" }
close $report

flow::save 2_scan
