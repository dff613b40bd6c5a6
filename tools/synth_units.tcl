set out $::env(SYNTH_DIR)/units

set_thread_count $::env(THREADS)

foreach file $::env(LIBERTY) { read_liberty $file }
set_dont_use $::env(SYNTH_DONT_USE)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every module keeps its borders, so that each cell belongs to exactly one instance
set_keep_hierarchy -all

read_rtl -top ilrx {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt

# cells, registers and area per instance of the top, and of the write side and ring below it
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set units [dict create]
foreach cell [get_cells -hierarchical *] {
  set levels [split [get_full_name $cell] /]
  set depth [expr {[lindex $levels 0] in {u_write u_ring} ? 2 : 1}]
  set depth [expr {min($depth, [llength $levels] - 1)}]
  set unit [expr {$depth ? [join [lrange $levels 0 $depth-1] /] : "ilrx"}]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0 0 0.0}
  }
  lassign [dict get $units $unit] cells regs area macros macro_area
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    incr cells
    if {[dict exists $registers [get_full_name $cell]]} { incr regs }
    set area [expr {$area + [get_property $cell area]}]
  }
  dict set units $unit [list $cells $regs $area $macros $macro_area]
}

set report [open $::env(SYNTH_DIR)/units.rpt w]
puts $report "# synthesis with every module kept, by tools/synth_units.tcl"
puts $report [format "%-28s %8s %9s %11s %7s %11s" instance cells registers "area um2" macros "macro um2"]
set totals {0 0 0.0 0 0.0}
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $report [format "%-28s %8d %9d %11.1f %7d %11.1f" $unit {*}$row]
  set sum {}
  foreach a $totals b $row { lappend sum [expr {$a + $b}] }
  set totals $sum
}
puts $report [format "%-28s %8d %9d %11.1f %7d %11.1f" total {*}$totals]
close $report
