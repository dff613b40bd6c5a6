set block [ord::get_db_block]
set clocks [flow::setting SCAN_CLOCKS]

# registers by clock domain and edge, from the functional constraints
set domain_of [dict create]
set members [dict create]
foreach clock $clocks {
  dict set members $clock {}
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} {
        error "$name is clocked by [dict get $domain_of $name] and $clock"
      }
      dict set domain_of $name $clock
      if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend members $clock [list $inst $edge]
      }
    }
  }
}
set total 0
dict for {clock flops} $members { incr total [llength $flops] }
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
    error "scan flop [$inst getName] is in no clock domain"
  }
}

# chains per domain in proportion to its flops, each domain at least one
set chains [flow::setting SCAN_CHAINS]
set shares {}
set given 0
set remainders {}
foreach clock $clocks {
  set count [llength [dict get $members $clock]]
  if {$count == 0} continue
  set exact [expr {double($chains) * $count / $total}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $clock $whole
  lappend remainders [list $clock [expr {$exact - int($exact)}]]
  incr given $whole
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chains} break
  dict incr shares [lindex $item 0]
  incr given
}
if {$given != $chains} { error "cannot share $chains chains among [dict keys $shares]" }

# a register that samples another domain never ends a chain, as scan_out would load it
proc receives_foreign {inst clock domain_of} {
  lassign [flow::fanin_cells [flow::input_pins $inst D]] cells registers
  foreach register $registers {
    set name [$register getName]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} { return 1 }
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  list [flow::microns [expr {([$box xMin] + [$box xMax]) / 2}]] [flow::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order in bands from north to south
proc serpentine {flops} {
  set band 5.4
  set rows [dict create]
  foreach flop $flops {
    lassign [location [lindex $flop 0]] x y
    dict lappend rows [expr {-int(floor($y / $band))}] [list $x $flop]
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {!$forward} { set sorted [lreverse $sorted] }
    foreach item $sorted { lappend order [lindex $item 1] }
    set forward [expr {!$forward}]
  }
  return $order
}

# stripes by location, falling-edge flops at the head of each chain
set chain_list {}
foreach clock $clocks {
  if {![dict exists $shares $clock]} continue
  set count [dict get $shares $clock]
  set flops {}
  foreach flop [dict get $members $clock] {
    lappend flops [list [lindex [location [lindex $flop 0]] 0] $flop]
  }
  set flops [lmap item [lsort -real -index 0 $flops] {lindex $item 1}]
  set size [llength $flops]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $size / $count}]
    set last [expr {($stripe + 1) * $size / $count - 1}]
    set falling {}
    set rising {}
    foreach flop [lrange $flops $first $last] {
      if {[lindex $flop 1] eq "fall"} { lappend falling $flop } else { lappend rising $flop }
    }
    set order [lmap flop [concat [serpentine $falling] [serpentine $rising]] {lindex $flop 0}]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![receives_foreign [lindex $order $index] $clock $domain_of]} break
    }
    if {$index < 0 || ($index < [llength $falling] && [llength $rising])} {
      error "every rising-edge flop of a $clock chain samples another domain"
    }
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
    lappend chain_list [list $clock $order]
  }
}

# scan_in[k], chain k, scan_out[k]
set report [open [flow::report chains.rpt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $chain_list $chain] clock order
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} { error "scan port of chain $chain is missing" }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL"} { flow::remove_dead_logic $old }
  set head_edge [expr {[string match SDFL* [[[lindex $order 0] getMaster] getName]] ? "fall" : "rise"}]
  puts $report "chain $chain $clock [llength $order] $head_edge [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
