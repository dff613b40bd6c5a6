source [file dirname [info script]]/lib.tcl

# one corner, both modes
# with several corners loaded the fast corner is timed with slow delays, so each corner gets a
# session of its own
set corner [flow::setting REPORT_CORNER]
if {$corner ni {SS TT FF}} { error "corner $corner is not SS, TT or FF" }
set libraries [string map [list _SS_ _${corner}_] [flow::setting LIBERTY]]
if {$corner ne "SS" && $libraries eq [flow::setting LIBERTY]} { error "no file of LIBERTY names the SS corner" }
foreach file $libraries { read_liberty $file }

# the flow may write the database again while the corners run, so its size and date are kept
# with the figures
set database [flow::setting REPORT_DB]
set stamp "[file size $database] [file mtime $database]"
read_db $database
set_thread_count [flow::setting THREADS]
set ::clock_tree_built 1
read_sdc -mode func [flow::setting SDC_FUNC]
read_sdc -mode shift [flow::setting SDC_SHIFT]
foreach mode {func shift} {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
source [flow::setting PLATFORM_DIR]/setRC.tcl
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

set raw_path [file join [flow::setting REPORT_DIR] clock_$corner.raw]
set raw [open $raw_path.part w]
puts $raw "corner $corner"
puts $raw "database $database $stamp"

# parasitics
switch [flow::setting REPORT_PARASITICS] {
  spef {
    set spef [file join [flow::setting SPEF_DIR] $corner.spef]
    read_spef $spef
    puts $raw "parasitics spef $spef"
  }
  estimate {
    set_routing_layers -signal [flow::setting SIGNAL_LAYERS] -clock [flow::setting SIGNAL_LAYERS]
    set_wire_rc -clock -layer [flow::setting CLOCK_WIRE_LAYER]
    estimate_parasitics -placement
    puts "reports: parasitics are estimated from the placement, not extracted"
    puts $raw "parasitics estimate"
  }
  default { error "REPORT_PARASITICS is neither spef nor estimate" }
}

# constraints again, now that the scenes and parasitics stand
# the port delays count from the register nearest the mean clock arrival, which the constraints
# choose as they are read; read before the parasitics they chose another register than sign-off,
# which reads its parasitics first, and put the ports' hold up to 5 ps apart from its figures
read_sdc -mode func [flow::setting SDC_FUNC]
read_sdc -mode shift [flow::setting SDC_SHIFT]
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
if {[flow::setting REPORT_PARASITICS] eq "spef"} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# drivers without parasitics
# a net that nothing loads or that is constant in both modes may have none, every other one must
set listing [file join [flow::setting REPORT_DIR] unannotated_clock_$corner.txt]
report_parasitic_annotation -report_unannotated > $listing
set file [open $listing]
set lines [split [read $file] \n]
close $file
set missing 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { error "unannotated driver $name is neither a pin nor a port" }
    set pin [sta::get_port_pin $port]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  set constant 1
  foreach mode {func shift} {
    set_mode $mode
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} { set constant 0 }
  }
  if {!$constant} { incr missing }
}
puts $raw "unannotated $missing"

# tree roots at the clock muxes, behind the buffer at each clock port
# the mux is the one cell that both the functional clock and scan_clk enter
proc port_clock_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [flow::loads $net]
  if {[llength $loads] != 1} { return $net }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return $net
}
set block [ord::get_db_block]
set scan_net [port_clock_net scan_clk]
set roots {}
foreach clock [flow::setting SCAN_CLOCKS] {
  set muxes [dict create]
  foreach load [flow::loads [port_clock_net $clock]] {
    set inst [$load getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $scan_net} { dict set muxes [$inst getName] $inst }
    }
  }
  if {[dict size $muxes] != 1} { error "clock $clock enters [dict size $muxes] clock muxes" }
  set mux [lindex [dict values $muxes] 0]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} { set root [$iterm getNet] }
  }
  dict set roots $clock $root
  puts $raw "root $clock [$mux getName] [$root getName]"
}

# sinks of each tree: register clock pins and sram clock pins
proc tree_sinks {root} {
  set sinks {}
  set seen [dict create]
  set work [list $root]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach load [flow::loads $net] {
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks $load
      } elseif {[flow::is_register $inst]} {
        if {[[$load getMTerm] getSigType] ne "CLOCK"} {
          error "the tree of [$root getName] reaches [$inst getName]/[[$load getMTerm] getName], which is no clock pin"
        }
        lappend sinks $load
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
        }
      }
    }
  }
  return $sinks
}

set sinks [dict create]
dict for {tree root} $roots {
  dict set sinks $tree [tree_sinks $root]
}

# skew as timed, with the derates, for information
foreach mode {func shift} {
  set_mode $mode
  set listing [file join [flow::setting REPORT_DIR] clock_skew_${mode}_$corner.rpt]
  report_clock_skew -setup -scenes ${mode}_$corner -digits 1 > $listing
  set file [open $listing]
  set clock ""
  set uncertainty ""
  foreach line [split [read $file] \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set clock $name
      set uncertainty ""
    }
    regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> uncertainty
    if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value] && $clock ne "" && $uncertainty ne ""} {
      puts $raw "skew_derated $mode $clock $value $uncertainty"
    }
  }
  close $file
}

# arrival at each sink, without derates
# the tree's own skew is asked for, so the derates of the constraints are taken off here
proc arrival {pin scene clock transition edge_time} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set mark [expr {$transition eq "rise" ? "^" : "v"}]
  set found ""
  set paths [sta::Vertex_path_iterator $vertex $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) [\^v]max (\S+) ([\^v]) } [$path tag] -> path_scene path_clock path_edge]} {
      error "cannot read the path tag '[$path tag]' at [get_full_name $pin]"
    }
    if {$path_scene eq $scene && $path_clock eq $clock && $path_edge eq $mark} {
      set found [format %.1f [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]]
    }
  }
  $paths finish
  if {$found eq ""} { return none }
  return $found
}

foreach mode {func shift} {
  set_mode $mode
  unset_timing_derate
  set scene ${mode}_$corner
  foreach tree [dict keys $roots] {
    set clock [expr {$mode eq "func" ? $tree : "scan_clk"}]
    set fall_time [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]
    set falling [dict create]
    foreach pin [all_registers -fall_clock $clock -clock_pins] { dict set falling [get_full_name $pin] 1 }
    foreach iterm [dict get $sinks $tree] {
      set pin [sta::db_to_sta_pin $iterm]
      set name [get_full_name $pin]
      set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
      set rise [arrival $pin $scene $clock rise 0.0]
      set fall [arrival $pin $scene $clock fall $fall_time]
      puts $raw "sink $mode $tree $clock $edge $rise $fall $name"
    }
    puts $raw "sinks $mode $tree [llength [dict get $sinks $tree]]"
  }
}
puts $raw "end"
close $raw
file rename -force $raw_path.part $raw_path
