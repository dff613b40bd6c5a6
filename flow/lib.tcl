namespace eval flow {}

proc flow::setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not given: run the flow through make"
  }
  return $::env($name)
}

proc flow::microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc flow::snap {value grid} {
  expr {round(double($value) / $grid) * $grid}
}

proc flow::area {inst} {
  set master [$inst getMaster]
  expr {[flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}
}

proc flow::read_libraries {} {
  foreach file [flow::setting LIBERTY] { read_liberty $file }
}

proc flow::read_layouts {} {
  foreach file [flow::setting LEFS] { read_lef $file }
}

proc flow::timing_setup {} {
  set_thread_count [flow::setting THREADS]
  read_sdc [flow::setting SDC_FUNC]
  source [flow::setting PLATFORM_DIR]/setRC.tcl
  set_dont_use [flow::setting SYNTH_DONT_USE]
}

proc flow::open {db} {
  flow::read_libraries
  read_db $db
  flow::timing_setup
  # layout leaves scan_en and scan_in free, so that they get port buffers and a buffer tree and
  # the shift paths are repaired at the functional clocks.
  unset_case_analysis [get_ports {scan_en scan_in[*]}]
  set_routing_layers -signal [flow::setting SIGNAL_LAYERS] -clock [flow::setting SIGNAL_LAYERS]
}

proc flow::save {name} {
  write_db [flow::setting FLOW_DIR]/$name.odb
}

proc flow::macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq [flow::setting MACRO_MASTER]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc flow::macro_index {inst pattern} {
  if {[regexp "${pattern}\\D*(\\d+)" [$inst getName] -> index]} { return $index }
  return ""
}

proc flow::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc flow::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc flow::is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock]}
}

# cells behind the given input pins, back to and including the registers that start their paths
proc flow::fanin_cells {iterms} {
  set seen [dict create]
  set registers {}
  set work $iterms
  while {[llength $work]} {
    set iterm [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [flow::driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] $inst
    if {[flow::is_register $inst] || [[$inst getMaster] isBlock]} {
      lappend registers $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend work $input }
    }
  }
  list [dict values $seen] $registers
}

proc flow::input_pins {inst names} {
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $names {
      if {[string match $pattern $name]} { lappend found $iterm; break }
    }
  }
  return $found
}

proc flow::report {name} {
  return [flow::setting FLOW_DIR]/reports/$name
}

# the scan flop of the same edge and drive, or "" for a cell without one
proc flow::scan_twin {master} {
  if {![regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} name]} { return "" }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} { return "" }
  return $twin
}

# registers that the given output pins reach through logic
proc flow::fanout_registers {iterms} {
  set seen [dict create]
  set registers {}
  set work $iterms
  while {[llength $work]} {
    set iterm [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach load [flow::loads $net] {
      set inst [$load getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[flow::is_register $inst]} {
        lappend registers $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend work $output }
        }
      }
    }
  }
  return $registers
}

proc flow::place_pins_by_side {} {
  set sides {}
  foreach side {WEST EAST SOUTH NORTH} {
    foreach prefix [flow::setting PINS_$side] { lappend sides [list $prefix $side] }
  }
  set sides [lsort -decreasing -command {apply {{a b} {expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}}}} $sides]
  set pins [dict create WEST {} EAST {} SOUTH {} NORTH {}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set found ""
    foreach item $sides {
      if {[string match "[lindex $item 0]*" $name]} { set found [lindex $item 1]; break }
    }
    if {$found eq ""} { error "port $name has no side" }
    dict lappend pins $found $name
  }
  set_io_pin_constraint -pin_names [dict get $pins WEST] -region left:*
  set_io_pin_constraint -pin_names [dict get $pins EAST] -region right:*
  set_io_pin_constraint -pin_names [dict get $pins SOUTH] -region bottom:*
  set_io_pin_constraint -pin_names [dict get $pins NORTH] -region top:*
  place_pins -hor_layers [flow::setting PIN_LAYER_HORIZONTAL] -ver_layers [flow::setting PIN_LAYER_VERTICAL]
}

# removes the logic that only drove a net which nothing reads any more
proc flow::remove_dead_logic {net} {
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[llength [flow::loads $net]] || [llength [$net getBTerms]]} continue
    set driver [flow::driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
      if {[$iterm isOutputSignal]} { lappend outputs [$iterm getNet] }
    }
    if {[llength [lsort -unique $outputs]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend work {*}[lsort -unique $inputs]
  }
}

# each output port matched by the patterns, walked back through one-input cells to the register
# that launches it: a list of {net pin} steps, pin being the path's own load on the net and empty on
# the port's net, and the register, or empty where the walk ends on another cell
proc flow::output_paths {patterns} {
  set paths {}
  foreach port [get_ports $patterns -filter "direction == output"] {
    set net [get_nets -of_objects $port]
    set pin ""
    set steps {}
    set register ""
    while {$net ne ""} {
      lappend steps [list $net $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set inst [get_cells -of_objects $driver]
      if {[flow::is_register [sta::sta_to_db_inst $inst]]} {
        set register $inst
        break
      }
      set inputs [get_pins -of_objects $inst -filter "direction == input"]
      if {[llength $inputs] != 1} break
      set pin $inputs
      set net [get_nets -quiet -of_objects $inputs]
    }
    lappend paths [list $steps $register]
  }
  return $paths
}

proc flow::output_path_nets {patterns} {
  set found {}
  foreach path [flow::output_paths $patterns] {
    foreach step [lindex $path 0] { lappend found [lindex $step 0] }
  }
  return $found
}

# moves every cell of each dequeue output path, the register included, to the core's east edge at
# the given height, its port pin's where the pin is placed and else the register's own
proc flow::pull_output_paths {patterns by_pin} {
  set block [ord::get_db_block]
  set edge [expr {[[$block getCoreArea] xMax] - [flow::setting OUTPUT_PULL_INSET]}]
  set moved 0
  foreach path [flow::output_paths $patterns] {
    lassign $path steps register
    if {$register eq ""} { error "an output path of $patterns starts at no register" }
    set cells {}
    foreach step $steps {
      set driver [get_pins -of_objects [lindex $step 0] -filter "direction == output"]
      lappend cells [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    if {$by_pin} {
      set port [get_ports -of_objects [lindex [lindex $steps 0] 0]]
      set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set y [lindex [[sta::sta_to_db_inst $register] getLocation] 1]
    }
    foreach inst $cells {
      $inst setLocation $edge $y
      incr moved
    }
  }
  return $moved
}

