source [file dirname [info script]]/lib.tcl

# the boundary of the block timed flat on the routed database with the views' parasitics, or as
# the model inside a small top, both with the hand-off constraints of one mode and corner
set kind [flow::setting READBACK_KIND]
set mode [flow::setting READBACK_MODE]
set corner [flow::setting READBACK_CORNER]
set folder [flow::setting VIEWS_DIR]
set design [flow::setting DESIGN]
if {$mode ni {func shift} || $corner ni {SS TT FF}} { error "no read-back of mode $mode at corner $corner" }
set constraints $folder/${design}_${mode}_$corner.sdc

if {$kind eq "flat"} {
  set libraries [string map [list _SS_ _${corner}_] [flow::setting LIBERTY]]
  foreach file $libraries { read_liberty $file }
  read_db [flow::setting VIEWS_DB]
  set spef $folder/${design}_$corner.spef
  read_spef $spef
  set source "flat, [flow::setting VIEWS_DB] with $spef"
} elseif {$kind eq "model"} {
  set model [flow::setting READBACK_MODEL]
  read_liberty $model
  foreach file [flow::setting LEFS] {
    if {[string match *tech* [file tail $file]]} { read_lef $file }
  }
  read_lef $folder/$design.lef
  read_verilog [flow::setting READBACK_TOP]
  link_design ${design}_readback
  set source "model $model in [flow::setting READBACK_TOP]"
} else {
  error "READBACK_KIND $kind is neither flat nor model"
}
set_thread_count [flow::setting THREADS]
source [flow::setting SIGNOFF_TIMING_HOOK]
read_sdc $constraints
if {$kind eq "flat"} { read_spef $spef }

# worst setup and hold slack of the paths from each input group and to each output group
set groups {
  input pcs {pcs_valid pcs_data[*] pcs_ctrl[*] pcs_crc_err[*] pcs_aligned}
  input deq {deq_grant deq_channel[*]}
  input ring {ring_in_valid ring_in_data[*]}
  output xoff {xoff[*]}
  output deq {deq_ready[*] deq_valid deq_line_channel[*] deq_line[*] deq_data[*] deq_desc_valid[*] deq_desc0[*] deq_desc1[*]}
  output ring {ring_out_valid ring_out_data[*]}
}
# in func the resets and scan_out are bounded by set_max_delay -ignore_clock_latency alone, which
# the model cannot hold since its arcs start at the clock port, and scan_in is held at 0
if {$mode eq "shift"} {
  lappend groups input reset {core_rst_n sw_rst_n ring_rst_n} input scan {scan_in[*]} output scan {scan_out[*]}
}

proc worst {direction ports delay} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  set found ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$found eq "" || $slack < $found} { set found $slack }
  }
  if {$found eq ""} { return none }
  format %.2f $found
}

set raw_path [flow::setting READBACK_RAW]
set raw [open $raw_path.part w]
puts $raw "kind $kind"
puts $raw "mode $mode"
puts $raw "corner $corner"
puts $raw "source $source"
puts $raw "constraints $constraints"
foreach {direction name patterns} $groups {
  set ports [get_ports $patterns]
  puts $raw "group $direction $name [worst $direction $ports max] [worst $direction $ports min]"
}
puts $raw "end"
close $raw
file rename -force $raw_path.part $raw_path
