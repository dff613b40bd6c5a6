source [file dirname [info script]]/lib.tcl

set mode [flow::setting REPORT_MODE]
flow::read_libraries
read_db [flow::setting FLOW_DIR]/4_placed.odb
set_thread_count [flow::setting THREADS]
puts "flow: constraints $mode begin"
read_sdc [flow::setting SDC_[string toupper $mode]]
puts "flow: constraints $mode end"
source [flow::setting PLATFORM_DIR]/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open [flow::report checks_$mode.rpt] w]
puts $report "mode $mode"

# constraints
check_setup -verbose -unconstrained_endpoints -no_clock -loops > [flow::report check_setup_$mode.rpt]
puts $report "check_setup check_setup_$mode.rpt"

# setup at the slow corner by clock, ideal clocks
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    puts $report "setup $name [get_property $clock period] [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]"
  } else {
    puts $report "setup $name [get_property $clock period] none"
  }
}
puts $report "setup_total_negative [format %.1f [total_negative_slack -max]]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > [flow::report setup_paths_$mode.rpt]

if {$mode eq "func"} {
  # macros inside the core, on tracks and apart
  set core [$block getCoreArea]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set rows [lsort -integer -unique [$tracks getGridY]]
  set macros [flow::macros]
  foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "status [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set centre [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      if {[lsearch -sorted -integer $rows $centre] < 0} {
        lappend faults "pin [[$iterm getMTerm] getName] off the M4 tracks"
        break
      }
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "overlaps [$other getName]"
      }
    }
    puts $report "macro [$inst getName] [$inst getOrient] [expr {[llength $faults] ? "illegal: [join $faults {, }]" : "legal"}]"
  }

  # every supply pin on its net, each grid connected
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        puts $report "supply_open [$inst getName] [[$iterm getMTerm] getName]"
      }
    }
  }
  puts $report "supply_open_pins $open"
  foreach net {VDD VSS} {
    puts $report "grid $net [expr {[catch {check_power_grid -net $net}] ? "open" : "connected"}]"
  }

  # placement
  puts $report "placement [expr {[catch {check_placement}] ? "illegal" : "legal"}]"
}

puts $report "end"
close $report
