source [file dirname [info script]]/lib.tcl

# both modes at the slow and fast corners, clocks propagated
set slow [flow::setting LIBERTY]
set fast [string map {_SS_ _FF_} $slow]
foreach file [lsort -unique [concat $slow $fast]] { read_liberty $file }
read_db [flow::setting FLOW_DIR]/7_route.odb
set_thread_count [flow::setting THREADS]
set ::clock_tree_built 1
read_sdc -mode func [flow::setting SDC_FUNC]
read_sdc -mode shift [flow::setting SDC_SHIFT]
set scenes {}
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow
  define_scene ${mode}_fast -mode $mode -liberty $fast
  lappend scenes ${mode}_slow ${mode}_fast
}
source [flow::setting PLATFORM_DIR]/setRC.tcl
set_extraction_rules_file [flow::setting PLATFORM_DIR]/rcx_patterns.rules
set_dont_use [flow::setting SYNTH_DONT_USE]

# the stage judges the paths as sign-off's timer does, since the router's default of gate inputs
# switching together made the tracker's and-chains some tens of ps slower than sign-off sees them
source [flow::setting SIGNOFF_TIMING_HOOK]
set_routing_layers -signal [flow::setting SIGNAL_LAYERS] -clock [flow::setting SIGNAL_LAYERS]
foreach {layer adjustment} [flow::setting ROUTE_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set report [open [flow::report eco.rpt] w]

# constraints and parasitics
# the port delays count from the register nearest the mean clock arrival, which the constraints
# choose as they are read, so they are read again once the parasitics stand, and the parasitics
# once more after them, as sign-off does
proc read_constraints {} {
  read_sdc -mode func [flow::setting SDC_FUNC]
  read_sdc -mode shift [flow::setting SDC_SHIFT]
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  unset_case_analysis [get_ports {scan_en scan_in[*]}]
}

# the rules have one process corner, so every corner reads the same file
proc read_parasitics {name} {
  extract_parasitics -ext_model_file [flow::setting PLATFORM_DIR]/rcx_patterns.rules
  set spef [flow::setting FLOW_DIR]/$name.spef
  write_spef $spef
  foreach scene $::scenes { read_spef -corner $scene $spef }
  read_constraints
  foreach scene $::scenes { read_spef -corner $scene $spef }
}

proc worst {scene delay} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# worst slacks by scene and the limits broken, into the report under a title
proc judge {title} {
  set figures [dict create]
  foreach scene $::scenes {
    set_mode [lindex [split $scene _] 0]
    foreach {check delay} {setup max hold min} {
      set slack [worst $scene $delay]
      dict set figures $check $scene $slack
      puts $::report "$title $check $scene [expr {$slack eq "" ? "none" : [format %.1f $slack]}]"
    }
  }
  set_mode func
  foreach limit {slew capacitance fanout} {
    set count 0
    foreach scene $::scenes {
      set_mode [lindex [split $scene _] 0]
      incr count [sta::max_${limit}_violation_count]
    }
    dict set figures $limit $count
    puts $::report "$title $limit $count"
  }
  set_mode func
  return $figures
}

proc needs_repair {figures} {
  set kinds {}
  foreach {check margin} [list setup [flow::setting ECO_SETUP_MARGIN] hold [flow::setting ECO_HOLD_MARGIN]] {
    dict for {scene slack} [dict get $figures $check] {
      if {$slack ne "" && $slack < $margin} { lappend kinds $check }
    }
  }
  foreach limit {slew capacitance fanout} {
    if {[dict get $figures $limit]} { lappend kinds design }
  }
  return [lsort -unique $kinds]
}

read_parasitics 7_route
set before [judge before]
set kinds [needs_repair $before]
set changes [flow::setting ECO_CHANGES]
puts $report "repairs [expr {[llength $kinds] ? $kinds : "none"}]"
puts $report "changes [expr {$changes eq "none" ? "none" : $changes}]"

# cells and connections before the edits
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set state [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set state [$inst getName] [cell_state $inst]
}
foreach net [$block getNets] {
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

set touched {}
set added 0
set removed 0
set resized 0
set moved 0
if {[llength $kinds] || $changes ne "none"} {
  remove_fillers
  global_route -start_incremental

  # named changes first, then the repairs, which keep the logic as it is
  if {$changes ne "none"} { source $changes }
  if {"design" in $kinds} { repair_design }
  set hold_free [flow::output_path_nets [flow::setting HOLD_FREE_OUTPUTS]]
  set_dont_touch $hold_free
  if {"setup" in $kinds} {
    repair_timing -setup -setup_margin [flow::setting ECO_SETUP_TARGET] -few_cells -skip_pin_swap -skip_remap \
      -skip_cell_moves
  }
  if {"hold" in $kinds} {
    repair_timing -hold -hold_margin [flow::setting HOLD_MARGIN] -skip_pin_swap -skip_remap -skip_cell_moves
  }
  unset_dont_touch $hold_free

  # only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name] || [dict get $state $name] ne [cell_state $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  # nets whose pins changed or moved lose their wires
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name]} {
      incr added
    } elseif {[dict get $state $name] ne [cell_state $inst]} {
      lassign [dict get $state $name] master location
      if {$master ne [[$inst getMaster] getName]} { incr resized }
      if {$location ne [$inst getLocation]} { incr moved }
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  foreach name [dict keys $state] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne $pins} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $name
  }
  global_route -end_incremental -allow_congestion
}
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_routed [llength $touched]"

# detailed route of the touched nets
# the router can stop on a pin without access on a net that the edits did not touch (DRT-1231);
# that net loses its wires too and the route is run once more
proc route_changes {} {
  detailed_route -output_drc [flow::report eco_drc.rpt] -droute_end_iter [flow::setting ROUTE_ITERATIONS] \
    -droute_time_limit [flow::setting ROUTE_TIME_LIMIT] \
    -bottom_routing_layer [lindex [split [flow::setting SIGNAL_LAYERS] -] 0] \
    -top_routing_layer [lindex [split [flow::setting SIGNAL_LAYERS] -] 1]
}
if {[llength $touched]} {
  if {[catch route_changes message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set blocked {}
    foreach word [regexp -all -inline {\S+} $message] {
      set net [$block findNet [string trim $word {'",.:;()}]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend blocked [$net getName]
      }
    }
    if {![llength $blocked]} { error "DRT-1231 names no net that has wires: $message" }
    puts $report "nets_unblocked [llength $blocked]"
    route_changes
  }
  filler_placement [flow::setting FILL_CELLS]
  global_connect
  check_placement
}

# the router mends the markers and checks the wiring on every pass, since the extraction above
# drops its patches from the database
source [flow::setting ROUTE_FINISH_HOOK]
puts $report "router_violations $::route_violations"
puts $report "wiring_faults $::wiring_faults"
if {$::route_violations || $::wiring_faults} {
  close $report
  foreach name {final.odb final.def final.v final_power.v} { file delete [flow::setting FLOW_DIR]/$name }
  error "the router left $::route_violations violations and $::wiring_faults wiring faults"
}

# the files that sign-off reads, written before the extraction of the report
flow::save final
write_def [flow::setting FLOW_DIR]/final.def
write_verilog [flow::setting FLOW_DIR]/final.v
write_verilog -include_pwr_gnd [flow::setting FLOW_DIR]/final_power.v

if {[llength $touched]} { read_parasitics final }
set after [judge after]
set left [needs_repair $after]
puts $report "left [expr {[llength $left] ? $left : "none"}]"
puts $report "end"
close $report

# a failed stage leaves no files behind, so that make runs it again
if {[llength $left]} {
  foreach name {final.odb final.def final.v final_power.v} { file delete [flow::setting FLOW_DIR]/$name }
  error "the eco stage left $left to repair, see [flow::report eco.rpt]"
}
