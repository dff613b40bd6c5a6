source [file dirname [info script]]/lib.tcl

# both modes at the slow and fast corners, clocks propagated
set slow [flow::setting LIBERTY]
set fast [string map {_SS_ _FF_} $slow]
foreach file [lsort -unique [concat $slow $fast]] { read_liberty $file }
read_db [flow::setting FLOW_DIR]/6_groute.odb
set_thread_count [flow::setting THREADS]
set ::clock_tree_built 1
read_sdc -mode func [flow::setting SDC_FUNC]
read_sdc -mode shift [flow::setting SDC_SHIFT]
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow
  define_scene ${mode}_fast -mode $mode -liberty $fast
}
source [flow::setting PLATFORM_DIR]/setRC.tcl
set_extraction_rules_file [flow::setting PLATFORM_DIR]/rcx_patterns.rules
set_dont_use [flow::setting SYNTH_DONT_USE]
set_mode func
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_routing_layers -signal [flow::setting SIGNAL_LAYERS] -clock [flow::setting SIGNAL_LAYERS]
foreach {layer adjustment} [flow::setting ROUTE_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# detailed route on the saved guides
detailed_route -output_drc [flow::report route_drc.rpt] -droute_end_iter [flow::setting ROUTE_ITERATIONS] \
  -droute_time_limit [flow::setting ROUTE_TIME_LIMIT] \
  -bottom_routing_layer [lindex [split [flow::setting SIGNAL_LAYERS] -] 0] \
  -top_routing_layer [lindex [split [flow::setting SIGNAL_LAYERS] -] 1]

# repair on extracted wires, then fill the rows and mend what the route left
set hold_free [flow::output_path_nets [flow::setting HOLD_FREE_OUTPUTS]]
set_dont_touch $hold_free
source [flow::setting ROUTE_REPAIR_HOOK]
unset_dont_touch $hold_free
filler_placement [flow::setting FILL_CELLS]
global_connect
check_placement
source [flow::setting ROUTE_FINISH_HOOK]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![string match FILLER_* [$inst getName]]} { incr added }
}

# the database is written before extraction, which drops the router's patches
flow::save 7_route

# slack by mode, clock and corner on the extracted wires
extract_parasitics -ext_model_file [flow::setting PLATFORM_DIR]/rcx_patterns.rules
set report [open [flow::report route.rpt] w]
puts $report "router_violations $::route_violations"
puts $report "wiring_faults $::wiring_faults"
puts $report "cells_added $added"
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_group $name -path_delay $delay -scenes ${mode}_$corner -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
        puts $report "$check $mode $corner $name $slack"
      }
    }
  }
}
puts $report "end"
close $report
set_mode func
report_clock_latency -scenes func_slow -digits 1 > [flow::report route_latency.rpt]
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -digits 1 > [flow::report route_setup_paths.rpt]
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -digits 1 > [flow::report route_hold_paths.rpt]
