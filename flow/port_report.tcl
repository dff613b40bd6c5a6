source [file dirname [info script]]/lib.tcl

# the dequeue port's worst paths in one corner and mode, timed as sign-off times them or as the
# hand-off views give them, one session each, since at_mean_arrival ranks its registers over every
# scene that is loaded
set corner [flow::setting REPORT_CORNER]
set mode [flow::setting PORT_MODE]
set kind [flow::setting PORT_KIND]
if {$corner ni {SS TT FF} || $mode ni {func shift} || $kind ni {signoff view}} {
  error "no port report of corner $corner, mode $mode, kind $kind"
}
set libraries [string map [list _SS_ _${corner}_] [flow::setting LIBERTY]]
if {$corner ne "SS" && $libraries eq [flow::setting LIBERTY]} { error "no file of LIBERTY names the SS corner" }
foreach file $libraries { read_liberty $file }
set database [flow::setting REPORT_DB]
read_db $database
set_thread_count [flow::setting THREADS]
set folder [flow::setting PORT_DIR]
file mkdir $folder
set stem $folder/${kind}_${mode}_$corner
source [flow::setting PLATFORM_DIR]/setRC.tcl
source [flow::setting SIGNOFF_TIMING_HOOK]

proc parasitics {} {
  if {[flow::setting REPORT_PARASITICS] eq "spef"} {
    read_spef [file join [flow::setting SPEF_DIR] $::corner.spef]
  } else {
    set_routing_layers -signal [flow::setting SIGNAL_LAYERS] -clock [flow::setting SIGNAL_LAYERS]
    set_wire_rc -clock -layer [flow::setting CLOCK_WIRE_LAYER]
    estimate_parasitics -placement
  }
}

proc rising_arrival {name pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $pin]"
  }
  return [list $early $late]
}

# constraints read on the wires, so that at_mean_arrival picks its registers there
set ::clock_tree_built 1
set sdc [flow::setting SDC_[string toupper $mode]]
parasitics
set references {}
if {$kind eq "signoff"} {
  read_sdc $sdc
  parasitics
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      set pin [lindex $words $at+1]
      lappend references "reference $name [get_full_name $pin] [rising_arrival $name $pin]"
    }
  }
} else {
  # the views' constraints: no input drivers, port delays counted from the reference registers'
  # arrivals without derates, read as a mode of their own
  set model $stem.model.sdc
  set out [open $model w]
  set in [open $sdc]
  foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $out $line }
  }
  close $in
  close $out
  read_sdc $model
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      dict set found $name none
    } else {
      set pin [lindex $words $at+1]
      dict set found $name [concat [list $pin] [rising_arrival $name $pin]]
    }
  }
  unset_timing_derate
  set raw [open $stem.reference.raw w]
  puts $raw "mode $mode"
  puts $raw "corner $corner"
  puts $raw "database $database [file size $database] [file mtime $database]"
  dict for {name reference} $found {
    if {$reference eq "none"} {
      puts $raw "reference $name none"
      continue
    }
    lassign $reference pin early late
    lassign [rising_arrival $name $pin] plain_early plain_late
    set nominal [format %.3f [expr {($plain_early + $plain_late) / 2.0}]]
    puts $raw "reference $name [get_full_name $pin] $early $late $nominal"
    lappend references "reference $name [get_full_name $pin] $early $late $nominal"
  }
  puts $raw "end"
  close $raw
  if {[catch {exec [flow::setting PYTHON] scripts/handoff_sdc.py --sdc $sdc --reference $stem.reference.raw \
      --out $stem.sdc} message]} {
    error "hand-off constraints: $message"
  }
  read_sdc -mode view $stem.sdc
  define_scene view -mode view -liberty $libraries
  set_mode view
  parasitics
}

# worst path of each group, every pin and both clock paths
set outputs [get_ports {deq_ready[*] deq_valid deq_line_channel[*] deq_line[*] deq_data[*] deq_desc_valid[*] deq_desc0[*] deq_desc1[*]}]
set inputs [get_ports {deq_grant deq_channel[*]}]
set ready_outputs [get_ports {deq_ready[*]}]
proc registers {cells} {
  set found {}
  foreach cell $cells {
    if {[get_full_name $cell] ne ""} { lappend found $cell }
  }
  return $found
}
set ready_registers [registers [get_fanin -to $ready_outputs -startpoints_only -only_cells]]
set ready_data [get_pins -of_objects $ready_registers -filter "name == D"]
set paths [open $stem.paths w]
puts $paths "corner $corner"
puts $paths "mode $mode"
puts $paths "kind $kind"
puts $paths "database $database [file size $database] [file mtime $database]"
foreach line $references { puts $paths $line }
foreach {delay check} {max setup min hold} {
  foreach {group through} [list outputs [list -to $outputs] inputs [list -from $inputs] \
      ready_outputs [list -to $ready_outputs] ready_inputs [list -from $inputs -to $ready_data]] {
    with_output_to_variable text {report_checks -path_delay $delay {*}$through -format full_clock_expanded \
      -fields {input_pin} -digits 2 -group_path_count 1}
    puts $paths "path $check $group"
    puts $paths [string trim $text]
    puts $paths "end path"
  }
}

# clock arrivals of every register, marked where it is a port or a ready register
if {$kind eq "signoff"} {
  set port_registers [concat [registers [get_fanin -to $outputs -startpoints_only -only_cells]] \
    [registers [get_fanout -from $inputs -endpoints_only -only_cells]]]
  set marks [dict create]
  foreach cell $port_registers { dict set marks [get_full_name $cell] port }
  foreach cell $ready_registers { dict set marks [get_full_name $cell] ready }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      with_output_to_variable text {report_arrival -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0} continue
      scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
      set cell [get_full_name [get_cells -of_objects $pin]]
      set mark [expr {[dict exists $marks $cell] ? [dict get $marks $cell] : "other"}]
      puts $paths "arrival $name $mark $early $late"
    }
  }
}
puts $paths "end"
close $paths
