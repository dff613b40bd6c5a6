source [file dirname [info script]]/lib.tcl

# both modes at the slow and fast corners, clocks propagated
set slow [flow::setting LIBERTY]
set fast [string map {_SS_ _FF_} $slow]
foreach file [lsort -unique [concat $slow $fast]] { read_liberty $file }
read_db [flow::setting ECO_START].odb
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
source [flow::setting SIGNOFF_TIMING_HOOK]
set_routing_layers -signal [flow::setting SIGNAL_LAYERS] -clock [flow::setting SIGNAL_LAYERS]
foreach {layer adjustment} [flow::setting ROUTE_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
set report [open [flow::report eco1.rpt] w]

# constraints and parasitics, read as the release's own ECO stage reads them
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

proc read_parasitics {name} {
  extract_parasitics -ext_model_file [flow::setting PLATFORM_DIR]/rcx_patterns.rules
  set spef [flow::setting FLOW_DIR]/$name.spef
  write_spef $spef
  foreach scene $::scenes { read_spef -corner $scene $spef }
  read_constraints
  foreach scene $::scenes { read_spef -corner $scene $spef }
}

proc worst {scene delay} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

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
  flush $::report
  return $figures
}

proc needs_repair {figures} {
  set kinds {}
  foreach {check margin} [list setup [flow::setting ECO_SETUP_LEAST] hold [flow::setting ECO_HOLD_LEAST]] {
    dict for {scene slack} [dict get $figures $check] {
      if {$slack ne "" && $slack < $margin} { lappend kinds $check }
    }
  }
  foreach limit {slew capacitance fanout} {
    if {[dict get $figures $limit]} { lappend kinds design }
  }
  return [lsort -unique $kinds]
}

# area of the hold buffers of the repairs and of the delay cells
proc hold_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match [flow::setting HOLD_BUFFER_PATTERN] $name] || [string match [flow::setting ECO_PREFIX]delay* $name]} {
      set area [expr {$area + [flow::area $inst]}]
    }
  }
  return $area
}

read_parasitics start
set before [judge before]
puts $report "before hold_buffer_area_um2 [format %.2f [hold_area]]"

# cells and connections of the start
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

# the patch: new cells and nets, connections, removed cells, in the order they were found
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "patch names no instance $name" }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "patch names no net $name" }
  return $net
}

proc apply_patch {path} {
  set near [dict create]
  set touched [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [split [string trim $line] " "]
    switch -- [lindex $words 0] {
      net {
        odb::dbNet_create $::block [lindex $words 1]
      }
      cell {
        lassign $words - name master_name near_name
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} { error "no master $master_name" }
        odb::dbInst_create $::block $master $name
        set other [$::block findInst $near_name]
        if {$other ne "NULL"} { dict set near $name [$other getLocation] }
      }
      connect {
        lassign $words - name pin net_name
        set iterm [[find_inst $name] findITerm $pin]
        if {$iterm eq "NULL"} { error "$name has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          $iterm disconnect
          dict set touched [$old getName] 1
        }
        $iterm connect [find_net $net_name]
        dict set touched $net_name 1
      }
      disconnect {
        lassign $words - name pin
        set iterm [[find_inst $name] findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          $iterm disconnect
          dict set touched [$old getName] 1
        }
      }
      remove {
        set inst [find_inst [lindex $words 1]]
        foreach iterm [$inst getITerms] {
          set old [$iterm getNet]
          if {$old ne "NULL" && [$old getSigType] ni {POWER GROUND}} { dict set touched [$old getName] 1 }
        }
        odb::dbInst_destroy $inst
        dict unset near [lindex $words 1]
      }
      "" {}
      default { error "unread patch line: $line" }
    }
  }
  close $file

  # nets that lost every connection
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr destroyed
    }
  }
  return [list $near $destroyed]
}

# a new cell goes to the centre of the cells that drive its inputs and of those that its outputs
# drive, found again in a few passes as the new cells settle; a net's other loads do not pull it,
# so that a new load on a long net stays beside its own logic
proc partners {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[$iterm isInputSignal] && [$other isOutputSignal] || [$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend found $other_inst
      }
    }
  }
  return $found
}

proc place_new {near} {
  set new [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    dict set new $inst [dict exists $near [$inst getName]]
    if {[dict get $new $inst]} { $inst setLocation {*}[dict get $near [$inst getName]] }
  }
  foreach pass {1 2 3 4 5 6} {
    dict for {inst located} $new {
      set x 0.0
      set y 0.0
      set count 0
      foreach other [partners $inst] {
        if {[dict exists $new $other]} {
          if {![dict get $new $other]} continue
        } elseif {[$other getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [$other getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
      if {$count} {
        $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
        dict set new $inst 1
      }
    }
  }
  dict for {inst located} $new {
    if {!$located} { error "new cell [$inst getName] connects to no placed cell" }
    $inst setPlacementStatus PLACED
  }
  return [dict size $new]
}

proc scan_register {name} {
  set prefix [string map {[ \\[ ] \\]} $name]
  foreach inst [$::block getInsts] {
    if {[string first "$prefix\$_" [$inst getName]] == 0} { return $inst }
  }
  error "no register $name"
}

remove_fillers
global_route -start_incremental

lassign [apply_patch [flow::setting ECO_PATCH]] near nets_destroyed
global_connect

# scan links short of the hold target at FF, the named ones among them, get a delay cell in front
# of the scan input alone; the register's own output net also drives its port, which the hold
# repair leaves alone
set delay_pins [dict create]
foreach load [flow::setting ECO_DELAY_LOADS] {
  lassign [split $load :] register pin
  set iterm [[scan_register $register] findITerm $pin]
  if {$iterm eq "NULL"} { error "$register has no pin $pin" }
  puts $report "named_scan_link [$iterm getName]"
  dict set delay_pins [$iterm getName] $iterm
}
foreach scene {func_fast shift_fast} {
  set_mode [lindex [split $scene _] 0]
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max [flow::setting ECO_HOLD_TARGET] \
      -group_path_count 10000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[get_property $pin lib_pin_name] ne "SI"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $delay_pins [$iterm getName]]} continue
    puts $report "short_scan_link [$iterm getName] [format %.1f [sta::time_sta_ui [$path slack]]] $scene"
    dict set delay_pins [$iterm getName] $iterm
  }
}
set_mode func
set index 0
foreach {name iterm} $delay_pins {
  set box [[$iterm getInst] getBBox]
  insert_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
    -buffer_cell [flow::setting ECO_DELAY_CELL] -buffer_name [flow::setting ECO_PREFIX]delay$index \
    -net_name [flow::setting ECO_PREFIX]delay$index \
    -location [list [flow::microns [$box xMin]] [flow::microns [$box yMin]]]
  incr index
}
puts $report "delay_cells $index"
set new_placed [place_new $near]
puts $report "patch_cells_placed $new_placed"
puts $report "patch_nets_destroyed $nets_destroyed"

# only new and resized cells move in legalization
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::state $name] || [dict get $::state $name] ne [cell_state $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}
legalize

# nets whose pins changed or moved lose their wires
proc rewire {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::state $name] && [dict get $::state $name] eq [cell_state $inst]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $::connections [$net getName]] || [dict get $::connections [$net getName]] ne $pins} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [dict keys $nets]
}
set touched [rewire]
global_route -end_incremental -allow_congestion

# detailed route of the touched nets; a pin without access on a net that the edits did not touch
# (DRT-1231) costs that net its wires, and the route is run once more
proc route_changes {} {
  detailed_route -output_drc [flow::report eco1_drc.rpt] -droute_end_iter [flow::setting ROUTE_ITERATIONS] \
    -droute_time_limit [flow::setting ROUTE_TIME_LIMIT] \
    -bottom_routing_layer [lindex [split [flow::setting SIGNAL_LAYERS] -] 0] \
    -top_routing_layer [lindex [split [flow::setting SIGNAL_LAYERS] -] 1]
}
proc count_markers {} {
  set file [open [flow::report eco1_drc.rpt]]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
proc route_with_retry {} {
  if {[catch route_changes message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set blocked {}
    foreach word [regexp -all -inline {\S+} $message] {
      set net [$::block findNet [string trim $word {'",.:;()}]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend blocked [$net getName]
      }
    }
    if {![llength $blocked]} { error "DRT-1231 names no net that has wires: $message" }
    puts $::report "nets_unblocked [llength $blocked]"
    route_changes
  }
}
route_with_retry
puts $report "route_markers [count_markers]"

# the kit's technology has no antenna rules, so the check is reported and nothing is repaired
puts $report "antenna_violations [check_antennas]"
filler_placement [flow::setting FILL_CELLS]
global_connect
check_placement

# repair where the targets are missed, on the extracted wires; repairs keep the logic
read_parasitics routed
set routed [judge routed]
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -digits 1 > [flow::report eco1_routed_setup.rpt]
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -digits 1 > [flow::report eco1_routed_hold.rpt]
set kinds [needs_repair $routed]
puts $report "repairs [expr {[llength $kinds] ? $kinds : "none"}]"
if {[llength $kinds]} {
  set repair_state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { dict set repair_state [$inst getName] [cell_state $inst] }
  }
  set repair_connections [dict create]
  foreach net [$block getNets] {
    dict set repair_connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  remove_fillers
  global_route -start_incremental
  if {"design" in $kinds} { repair_design }
  if {"setup" in $kinds} {
    source [flow::setting ECO_REPAIR_HOOK]
    repair_timing -setup -setup_margin [flow::setting ECO_SETUP_REPAIR] -few_cells -skip_pin_swap -skip_remap \
      -skip_cell_moves
  }
  if {"hold" in $kinds} {
    set hold_free [flow::output_path_nets [flow::setting HOLD_FREE_OUTPUTS]]
    set_dont_touch $hold_free
    repair_timing -hold -hold_margin [flow::setting ECO_HOLD_TARGET] -skip_pin_swap -skip_remap -skip_cell_moves
    unset_dont_touch $hold_free
  }
  set saved_state $state
  set saved_connections $connections
  set state $repair_state
  set connections $repair_connections
  legalize
  set touched [lsort -unique [concat $touched [rewire]]]
  set state $saved_state
  set connections $saved_connections
  global_route -end_incremental -allow_congestion
  route_with_retry
  puts $report "repair_route_markers [count_markers]"
  filler_placement [flow::setting FILL_CELLS]
  global_connect
  check_placement
}

# figures of the change against the start
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $state $name]} {
    incr added
    continue
  }
  lassign [dict get $state $name] master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} { incr moved }
}
foreach name [dict keys $state] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_routed [llength $touched]"

puts $report "hold_buffer_area_um2 [format %.2f [hold_area]]"

source [flow::setting ROUTE_FINISH_HOOK]
puts $report "router_violations $::route_violations"
puts $report "wiring_faults $::wiring_faults"
if {$::route_violations || $::wiring_faults} {
  close $report
  error "the router left $::route_violations violations and $::wiring_faults wiring faults"
}

flow::save final
write_def [flow::setting FLOW_DIR]/final.def
write_verilog [flow::setting FLOW_DIR]/final.v
write_verilog -include_pwr_gnd [flow::setting FLOW_DIR]/final_power.v

read_parasitics final
set after [judge after]
set left [needs_repair $after]
puts $report "left [expr {[llength $left] ? $left : "none"}]"
puts $report "end"
close $report
if {[llength $left]} {
  foreach name {final.odb final.def final.v final_power.v} { file delete [flow::setting FLOW_DIR]/$name }
  error "the eco stage left $left to repair, see [flow::report eco1.rpt]"
}
