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
source [flow::setting SIGNOFF_TIMING_HOOK]
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

set raw_path [file join [flow::setting REPORT_DIR] hold_$corner.raw]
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
set listing [file join [flow::setting REPORT_DIR] unannotated_hold_$corner.txt]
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

# worst hold slack and ends that miss, by mode
foreach mode {func shift} {
  set_mode $mode
  set scene ${mode}_$corner
  set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set violations 0
  set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]
  foreach end $ends {
    if {[$end slack] < 0} { incr violations }
  }
  puts $raw "hold $mode [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $violations"
}

# hold buffers by cause
proc is_buffer {inst} {
  set cell [[sta::db_inst_to_sta $inst] liberty_cell]
  expr {$cell ne "NULL" && [$cell is_buffer]}
}

proc is_inverter {inst} {
  set cell [[sta::db_inst_to_sta $inst] liberty_cell]
  expr {$cell ne "NULL" && [$cell is_inverter]}
}

proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} { return [$iterm getNet] }
  }
  return NULL
}

proc has_port {net direction} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $direction} { return 1 }
  }
  return 0
}

# the pins that a hold buffer feeds, through buffers and inverters, decide its cause: a scan input is shift, an
# sram input is macro, a block output or a chain from a block input is port, anything else is
# functional
proc cause {buffer} {
  set kinds {}
  set seen [dict create]
  set work [list [pin_net $buffer 1]]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL"} continue
    if {[has_port $net OUTPUT]} { lappend kinds port }
    foreach load [flow::loads $net] {
      set inst [$load getInst]
      if {[is_buffer $inst] || [is_inverter $inst]} {
        if {![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          lappend work [pin_net $inst 1]
        }
      } elseif {[[$inst getMaster] isBlock]} {
        lappend kinds macro
      } elseif {[flow::is_register $inst] && [[$load getMTerm] getName] eq "SI"} {
        lappend kinds shift
      } else {
        lappend kinds functional
      }
    }
  }

  set net [pin_net $buffer 0]
  while {$net ne "NULL"} {
    if {[has_port $net INPUT]} {
      lappend kinds port
      break
    }
    set driver [flow::driver $net]
    if {$driver eq "" || !([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} break
    set net [pin_net [$driver getInst] 0]
  }

  foreach kind {shift macro port functional} {
    if {$kind in $kinds} { return $kind }
  }
  return functional
}

# every cell that a hold repair or an ECO adds for hold, by the name its origin gives it
set patterns {}
foreach entry [flow::setting HOLD_CELL_PATTERNS] {
  if {![regexp {^([a-z]+)=(.+)$} $entry -> origin pattern]} { error "HOLD_CELL_PATTERNS entry $entry is not ORIGIN=PATTERN" }
  lappend patterns $origin $pattern
}
if {![llength $patterns]} { error "HOLD_CELL_PATTERNS is empty" }
set cell_area 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [flow::area $inst]
  set cell_area [expr {$cell_area + $area}]
  set origin ""
  foreach {name pattern} $patterns {
    if {[string match $pattern [$inst getName]]} {
      set origin $name
      break
    }
  }
  if {$origin eq ""} continue
  if {![is_buffer $inst]} { error "[$inst getName] matches $pattern but is no buffer ([$master getName])" }
  puts $raw "buffer [$inst getName] [$master getName] [format %.4f $area] [cause $inst] $origin"
  incr count
}
puts $raw "buffers $count"
puts $raw "standard_cell_area [format %.2f $cell_area]"
puts $raw "end"
close $raw
file rename -force $raw_path.part $raw_path
