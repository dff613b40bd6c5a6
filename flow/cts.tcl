source [file dirname [info script]]/lib.tcl

# both modes at the slow and fast corners
set slow [flow::setting LIBERTY]
set fast [string map {_SS_ _FF_} $slow]
foreach file [lsort -unique [concat $slow $fast]] { read_liberty $file }
read_db [flow::setting FLOW_DIR]/4_placed.odb
set_thread_count [flow::setting THREADS]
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
set block [ord::get_db_block]

# a buffer at each clock port, since every port that switches needs one
proc port_buffer_output {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [[[lindex [flow::loads $net] 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}
foreach port [concat [flow::setting SCAN_CLOCKS] scan_clk] {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell [flow::setting CLOCK_PORT_BUFFER] -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered
  if {[llength [flow::loads $net]] != 1} { error "port $port drives [llength [flow::loads $net]] pins after its buffer" }
}

# tree roots at the clock muxes
# synthesis flattens each clock mux into one gate, so the mux is the cell that both its functional
# clock and scan_clk enter, and its output is the root of the domain's tree
set scan_net [port_buffer_output scan_clk]
set roots {}
foreach clock [flow::setting SCAN_CLOCKS] {
  set muxes [dict create]
  foreach load [flow::loads [port_buffer_output $clock]] {
    set inst [$load getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $scan_net} { dict set muxes [$inst getName] $inst }
    }
  }
  if {[dict size $muxes] != 1} { error "clock $clock enters [dict size $muxes] clock muxes" }
  set muxes [dict values $muxes]
  foreach iterm [[lindex $muxes 0] getITerms] {
    if {[$iterm isOutputSignal]} { set root [$iterm getNet] }
  }
  dict set roots $clock $root
  puts "flow: clock $clock root [[lindex $muxes 0] getName] net [$root getName]"
}

# sram clock pins off the tree
# the tree builder would give the srams a macro tree of their own, clocked well apart from the
# registers, so their clock pins are taken off now and joined to the register tree afterwards
set sram_pins {}
foreach inst [flow::macros] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set clock ""
    dict for {name root} $roots {
      if {$root eq $net} { set clock $name }
    }
    if {$clock eq ""} { error "[$inst getName]/$pin is not on a clock root" }
    lappend sram_pins [list $iterm $clock]
    $iterm disconnect
  }
}

clock_tree_synthesis -clk_nets [lmap net [dict values $roots] {$net getName}] -max_skew [flow::setting CLOCK_MAX_SKEW] \
  -buf_list [flow::setting CLOCK_BUFFERS]

# sram clock pins onto their tree
# each pin gets a buffer of its own beside the nearest leaf buffer of its tree, driven from that
# buffer's input and placed at the pin, so that the sram is clocked with the registers and no leaf
# wire runs to it; a copy of a small leaf buffer made the sram pins the tree's latest sinks
proc leaf_buffers {root} {
  set leaves {}
  set work [list $root]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach load [flow::loads $net] {
      set inst [$load getInst]
      if {[flow::is_register $inst] || [[$inst getMaster] isBlock]} {
        lappend leaves [[flow::driver $net] getInst]
        break
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
      }
    }
  }
  return $leaves
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves [dict create]
dict for {clock root} $roots {
  dict set leaves $clock [leaf_buffers $root]
}
set index 0
foreach item $sram_pins {
  lassign $item iterm clock
  lassign [centre [$iterm getBBox]] x y
  set best ""
  foreach leaf [dict get $leaves $clock] {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $length < $best_length} {
      set best $leaf
      set best_length $length
    }
  }
  foreach pin [$best getITerms] {
    if {[$pin isInputSignal]} { set trunk [$pin getNet] }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [flow::setting SRAM_CLOCK_BUFFER]] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $trunk }
    if {[$pin isOutputSignal]} { $pin connect $net }
  }
  $iterm connect $net
  puts "flow: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $clock, beside [$best getName] ([[$best getMaster] getName]) at [format %.1f [flow::microns $best_length]] um"
  incr index
}
global_connect

# port budgets from the tree
set ::clock_tree_built 1
read_sdc -mode func [flow::setting SDC_FUNC]
read_sdc -mode shift [flow::setting SDC_SHIFT]
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sw_clk tree delayed to the core_clk tree's mean insertion
# in shift mode every tree carries scan_clk, and the port budgets count from a register near the
# mean of all its sinks, which the core_clk tree holds; a sw_clk tree that ends earlier than that
# needed hold buffers on every dequeue output, which then missed setup in func mode. Buffer stages
# at the root, not wire, so that the delay follows the core_clk tree's buffers over the corners
set stage_buffer [flow::setting CLOCK_DELAY_BUFFER]
set target [mean_clock_arrival core_clk func_slow]
foreach clock [flow::setting CLOCK_DELAYED_TREES] {
  set root [dict get $roots $clock]
  set mean [mean_clock_arrival $clock func_slow]
  set stages 0
  set last_stage 0.0
  # the stages stop at CLOCK_DELAY_STAGES_MAX, which the insertion limit sets: the tree's latest
  # sinks (the sram read clocks and the late dequeue ready registers) end some 35 ps after its mean
  while {$target - $mean > $last_stage / 2 && $stages < [flow::setting CLOCK_DELAY_STAGES_MAX]} {
    insert_buffer -net [$root getName] -buffer_cell $stage_buffer -buffer_name ${clock}_delay -net_name ${clock}_delayed
    foreach net [$block getNets] {
      if {[string match ${clock}_delayed* [$net getName]]} { $net setSigType CLOCK }
    }
    incr stages
    estimate_parasitics -placement
    set last_stage [expr {[mean_clock_arrival $clock func_slow] - $mean}]
    set mean [expr {$mean + $last_stage}]
    puts "flow: $clock mean insertion [format %.1f $mean] ps after $stages root stages, core_clk [format %.1f $target] ps"
  }
  if {$target - $mean > $last_stage / 2} {
    puts "flow: $clock stops at $stages root stages, [format %.1f [expr {$target - $mean}]] ps before the core_clk mean"
  }
}
source [flow::setting CLOCK_TREE_HOOK]

# dequeue ready registers clocked late
# they capture the worst input path (deq_grant and deq_channel against each channel) and also drive
# deq_ready, whose outputs have the larger margin once they carry no hold buffers; one buffer on each
# leaf net that clocks them, placed amid its registers
set ready_ports [get_ports [flow::setting CLOCK_LATE_PORTS]]
set ready_registers {}
foreach cell [get_fanin -to $ready_ports -startpoints_only -only_cells] {
  if {[get_full_name $cell] ne ""} { lappend ready_registers $cell }
}
if {[llength $ready_registers] != [llength $ready_ports]} {
  error "[llength $ready_registers] registers drive the [llength $ready_ports] ports [flow::setting CLOCK_LATE_PORTS]"
}

# synthesis picks each register's threshold flavour, and the closed output path keeps the repairs
# from changing it, so the registers that capture the worst input path are set to the fast flavour here
foreach cell $ready_registers {
  set inst [sta::sta_to_db_inst $cell]
  set name [[$inst getMaster] getName]
  set wanted [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_[flow::setting CLOCK_LATE_FLAVOUR]]
  set master [[ord::get_db] findMaster $wanted]
  if {$master eq "NULL"} { error "no master $wanted for [$inst getName]" }
  if {$wanted ne $name} { $inst swapMaster $master }
}

set leaf_nets [dict create]
foreach pin [get_pins -of_objects $ready_registers -filter "name == CLK"] {
  dict lappend leaf_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set index 0
dict for {net pins} $leaf_nets {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [centre [[sta::sta_to_db_inst [$pin instance]] getBBox]] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  for {set stage 0} {$stage < [flow::setting CLOCK_LATE_STAGES]} {incr stage} {
    insert_buffer -load_pins $pins -buffer_cell [flow::setting CLOCK_LATE_BUFFER] \
      -location [list [flow::microns [expr {$x / $count}]] [flow::microns [expr {$y / $count}]]] \
      -buffer_name deq_ready_clock_${index}_$stage -net_name deq_ready_clock_${index}_$stage
  }
  incr index
}
foreach net [$block getNets] {
  if {[string match deq_ready_clock_* [$net getName]]} { $net setSigType CLOCK }
}
puts "flow: [llength $ready_registers] registers late behind $index buffers of [flow::setting CLOCK_LATE_STAGES] stages"
estimate_parasitics -placement

# trunk nets at double width and spacing
# every clock net above the leaves runs far on M6 and M7, where the resistance of a plain wire
# set most of each stage's delay; the leaf nets keep the plain rule
create_ndr -name clock_trunk -width [flow::setting CLOCK_TRUNK_RULE] -spacing [flow::setting CLOCK_TRUNK_RULE]
proc trunk_nets {root} {
  set trunk {}
  set work [list $root]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    set next {}
    set leaf 0
    foreach load [flow::loads $net] {
      set inst [$load getInst]
      if {[flow::is_register $inst] || [[$inst getMaster] isBlock]} {
        set leaf 1
        break
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    if {$leaf} continue
    lappend trunk $net
    lappend work {*}$next
  }
  return $trunk
}
set trunk_count 0
dict for {clock root} $roots {
  foreach net [trunk_nets $root] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "flow: $trunk_count trunk nets on the rule clock_trunk"

# the tree at the slow corner, before the repairs
report_clock_latency -scenes func_slow -digits 1 > [flow::report cts_latency_tree.rpt]
report_clock_skew -setup -scenes func_slow -digits 1 > [flow::report cts_skew_tree.rpt]
set report [open [flow::report cts.rpt] w]

# dequeue outputs: one hold buffer each, scan links off the path
# in shift the sw_clk tree reaches the output registers up to about 45 ps (FF) before the outputs'
# scan_clk reference, so each output path needs about one buffer's delay for hold. the router's
# timer reads that reference's late arrival and padded the paths with two or three buffers, which
# cost the hand-off views' output setup its margin, so the flow puts in one buffer at the register
# and keeps the rest of the path out of the repairs. a scan link from the output register gets a
# buffer of its own, behind which the repairs pad the link alone
set link_count 0
set output_hold_count 0
foreach path [flow::output_paths [flow::setting HOLD_FREE_OUTPUTS]] {
  lassign $path steps register
  foreach step $steps {
    foreach pin [get_pins -quiet -of_objects [lindex $step 0] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "SI"} continue
      insert_buffer -load_pins [list $pin] -buffer_cell [flow::setting SCAN_LINK_BUFFER] \
        -buffer_name scan_link -net_name scan_link
      incr link_count
    }
  }
  set first [lindex $steps end 1]
  if {$register eq "" || $first eq ""} continue
  insert_buffer -load_pins [list $first] -buffer_cell [flow::setting OUTPUT_HOLD_BUFFER] \
    -buffer_name output_hold -net_name output_hold
  incr output_hold_count
}
puts "flow: $output_hold_count output hold buffers, $link_count scan links off the dequeue output paths"
estimate_parasitics -placement

# repairs in both modes at both corners
# the setup repair mends hold misses too, so the output paths stay closed through both
set hold_free [flow::output_path_nets [flow::setting HOLD_FREE_OUTPUTS]]
set_dont_touch $hold_free
repair_timing -setup -setup_margin [flow::setting SETUP_MARGIN]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin [flow::setting HOLD_MARGIN]
unset_dont_touch $hold_free
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [flow::area $inst]}]
  }
}
puts $report "output_hold_buffers $output_hold_count"
puts $report "scan_link_buffers $link_count"
puts $report "hold_buffers $hold_count"
puts $report "hold_buffer_area [format %.1f $hold_area]"

detailed_placement
check_placement

# slack by mode, clock and corner
estimate_parasitics -placement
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
set_mode func
report_clock_latency -scenes func_slow -digits 1 > [flow::report cts_latency.rpt]
report_clock_skew -setup -scenes func_slow -digits 1 > [flow::report cts_skew.rpt]
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -digits 1 > [flow::report cts_hold_paths.rpt]
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -digits 1 > [flow::report cts_setup_paths.rpt]
puts $report "end"
close $report

flow::save 5_cts
