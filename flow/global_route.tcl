source [file dirname [info script]]/lib.tcl

# both modes at the slow and fast corners, clocks propagated
set slow [flow::setting LIBERTY]
set fast [string map {_SS_ _FF_} $slow]
foreach file [lsort -unique [concat $slow $fast]] { read_liberty $file }
read_db [flow::setting FLOW_DIR]/5_cts.odb
set_thread_count [flow::setting THREADS]
set ::clock_tree_built 1
read_sdc -mode func [flow::setting SDC_FUNC]
read_sdc -mode shift [flow::setting SDC_SHIFT]
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow
  define_scene ${mode}_fast -mode $mode -liberty $fast
}
source [flow::setting PLATFORM_DIR]/setRC.tcl
set_dont_use [flow::setting SYNTH_DONT_USE]
set_mode func
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_routing_layers -signal [flow::setting SIGNAL_LAYERS] -clock [flow::setting SIGNAL_LAYERS]
set_wire_rc -clock -layer [flow::setting CLOCK_WIRE_LAYER]

# the rails on M2 and the pin access on M2 and M3 leave those layers less room than the tracks suggest
foreach {layer adjustment} [flow::setting ROUTE_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -congestion_report_file [flow::report congestion.rpt] -verbose

# repair on the global routes, in both modes at both corners
estimate_parasitics -global_routing
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental
repair_design
set hold_free [flow::output_path_nets [flow::setting HOLD_FREE_OUTPUTS]]
set_dont_touch $hold_free
repair_timing -setup -setup_margin [flow::setting SETUP_MARGIN]
repair_timing -hold -hold_margin [flow::setting HOLD_MARGIN]
unset_dont_touch $hold_free
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [flow::report congestion_repaired.rpt]
check_placement
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr added }
}

# slack by mode, clock and corner on the global routes
estimate_parasitics -global_routing
set report [open [flow::report groute.rpt] w]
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
report_clock_latency -scenes func_slow -digits 1 > [flow::report groute_latency.rpt]
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -digits 1 > [flow::report groute_setup_paths.rpt]
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -digits 1 > [flow::report groute_hold_paths.rpt]

flow::save 6_groute
