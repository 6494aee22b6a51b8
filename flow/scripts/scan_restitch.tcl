# The chains are cut again once the tree is balanced, so that consecutive flops share a leaf buffer or at
# least a clock gate. Stitched by location alone, two thirds of the links crossed leaves and needed hold
# buffers against the skew between them (runs/hold-01).
set restitch_start [clock milliseconds]
set block [ord::get_db_block]
set main_chains 15

# the input port, first clock gate and leaf behind a net, through buffers, inverters and clock gates
proc net_origin {net} {
  global origin_of
  if {[info exists origin_of($net)]} {
    return $origin_of($net)
  }
  set start $net
  set port ""
  set gate ""
  set leaf ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$port ne "" || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set origin_of($start) [list $port $gate $leaf]
  return $origin_of($start)
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# the scan flop that launches into a net, through buffers and inverters
proc launching_flop {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# flops by clock, leaf and gate, spare flops left off the chains
set flops(clk) {}
set flops(cfg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [net_origin [[$inst findITerm CLK] getNet]] clock gate leaf
  if {$clock ni {clk cfg_clk}} {
    error "[$inst getName] is clocked from '$clock', not from clk or cfg_clk"
  }
  lappend flops($clock) $inst
  set leaf_of($inst) $leaf
  set gate_of($inst) $gate
  lappend members_of($leaf) $inst
  set gate_of_leaf($leaf) $gate
  set clock_of_leaf($leaf) $clock
  lassign [$inst getLocation] x y
  set position($inst) [list $x $y]
}

# clock arrival of every flop at the hold corner
estimate_parasitics -placement
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk cfg_clk} {
  foreach inst $flops($clock) {
    set pin [get_pins [$inst getName]/CLK]
    if {![dict exists $arrivals $clock $pin $restitch_corner]} {
      error "no $restitch_corner clock arrival at [$inst getName]/CLK"
    }
    set arrival($inst) [expr {[dict get $arrivals $clock $pin $restitch_corner] * 1e12}]
  }
}

proc link_class {launch capture} {
  global leaf_of gate_of
  if {$leaf_of($launch) eq $leaf_of($capture)} {
    return leaf
  } elseif {$gate_of($launch) eq $gate_of($capture)} {
    return gate
  }
  return cross
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# links, wire and hold skew of a set of chains
proc link_summary {chains} {
  global position arrival
  set summary [dict create leaf 0 gate 0 cross 0 length 0.0 skew 0.0]
  foreach members $chains {
    foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
      dict incr summary [link_class $launch $capture]
      dict set summary length [expr {[dict get $summary length] + [distance $position($launch) $position($capture)]}]
      set skew [expr {max(0.0, $arrival($capture) - $arrival($launch))}]
      dict set summary skew [expr {[dict get $summary skew] + $skew}]
    }
  }
  return $summary
}

# chains as stitched
set chains_before {}
for {set chain 0} {$chain <= $main_chains} {incr chain} {
  set members {}
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  while {[set inst [launching_flop $net]] ne ""} {
    if {[info exists leaf_of($inst)]} {
      lappend members $inst
    }
    set net [[$inst findITerm SI] getNet]
    if {[llength $members] > [llength $flops(clk)]} {
      error "chain $chain loops"
    }
  }
  lappend chains_before [lreverse $members]
}
set summary_before [link_summary $chains_before]

# A route of points by nearest neighbour from a start; each entry is {x y item}.
proc nearest_route {entries start} {
  set route {}
  while {[llength $entries]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach entry $entries {
      set gap [distance $start $entry]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $index
      }
      incr index
    }
    set start [lindex $entries $best]
    lappend route [lindex $start 2]
    set entries [lreplace $entries $best $best]
  }
  return $route
}

# Groups are gated leaves by clock gate, and each ungated leaf alone. They are visited in a serpentine of
# columns over their centres.
proc centre {insts} {
  global position
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign $position($inst) inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc stitch_order {clock} {
  global block members_of gate_of_leaf clock_of_leaf arrival restitch_column_width position
  set leaves_of_group [dict create]
  foreach leaf [array names members_of] {
    if {$clock_of_leaf($leaf) ne $clock} {
      continue
    }
    set group [expr {$gate_of_leaf($leaf) eq "" ? $leaf : $gate_of_leaf($leaf)}]
    dict lappend leaves_of_group $group $leaf
  }

  set core [$block getCoreArea]
  set width [ord::microns_to_dbu $restitch_column_width]
  set groups {}
  dict for {group leaves} $leaves_of_group {
    set insts [concat {*}[lmap leaf $leaves {set members_of($leaf)}]]
    lassign [centre $insts] x y
    set column [expr {int(($x - [$core xMin]) / $width)}]
    lappend groups [list $column [expr {$column % 2 ? -$y : $y}] $group]
  }
  set groups [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $groups]] {lindex $entry 2}]

  # Leaves of one gate are taken latest clocked first, so the links between them launch late and capture
  # early and gain hold slack, and the flops of a leaf by nearest neighbour.
  set order {}
  set point [list [$core xMin] [$core yMin]]
  foreach group $groups {
    set leaves {}
    foreach leaf [dict get $leaves_of_group $group] {
      set total 0.0
      foreach inst $members_of($leaf) {
        set total [expr {$total + $arrival($inst)}]
      }
      lappend leaves [list [expr {$total / [llength $members_of($leaf)]}] $leaf]
    }
    foreach entry [lsort -real -decreasing -index 0 $leaves] {
      set leaf [lindex $entry 1]
      set entries [lmap inst $members_of($leaf) {list {*}$position($inst) $inst}]
      set route [nearest_route $entries $point]
      lappend order {*}$route
      set point $position([lindex $route end])
    }
  }
  return $order
}

# chains of equal length, each turned round where that gives the smaller hold skew
set chains {}
set ordered [stitch_order clk]
set total [llength $ordered]
for {set chain 0} {$chain < $main_chains} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $total / $main_chains}] [expr {($chain + 1) * $total / $main_chains - 1}]]
}
lappend chains [stitch_order cfg_clk]
set turned 0
for {set chain 0} {$chain <= $main_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {[dict get [link_summary [list [lreverse $members]]] skew] < [dict get [link_summary [list $members]] skew]} {
    lset chains $chain [lreverse $members]
    incr turned
  }
}

for {set chain 0} {$chain <= $main_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] < 2} {
    error "chain $chain has [llength $members] flops"
  }
}

# Each SI goes to the QN net of its predecessor, the head to the net of the scan_in buffer and the scan_out
# buffer to the tail. Buffers that fed the old links are kept for removal once they drive nothing.
set candidates {}
proc reconnect {pin net} {
  global candidates
  set old [$pin getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      lappend candidates [[$driver getInst] getName]
    }
    $pin disconnect
  }
  $pin connect $net
}

for {set chain 0} {$chain <= $main_chains} {incr chain} {
  set members [lindex $chains $chain]
  set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set net $port_net
  foreach pin [$port_net getITerms] {
    if {[$pin isInputSignal] && [is_buffer [$pin getInst]]} {
      set net [[[$pin getInst] findITerm Y] getNet]
    }
  }
  foreach inst $members {
    reconnect [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
  }

  set driver [[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  reconnect [[$driver getInst] findITerm A] $net
}

# buffers and inverters left without a load, back to the first one that still drives something
set removed 0
while {[llength $candidates]} {
  set inst [$block findInst [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed
  if {$input ne "NULL"} {
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      lappend candidates [[$driver getInst] getName]
    }
  }
}

# report
set summary_after [link_summary $chains]
set report [open $reports/scan_restitch.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "last flop"]
for {set chain 0} {$chain <= $main_chains} {incr chain} {
  set members [lindex $chains $chain]
  puts $report [format "%-6d %-8s %7d  %s" $chain [expr {$chain < $main_chains ? "clk" : "cfg_clk"}] \
    [llength $members] [[lindex $members end] getName]]
}
puts $report ""
puts $report [format "%-8s %11s %11s %11s %12s %16s" links "one leaf" "one gate" "across" "wire (um)" "hold skew (ns)"]
foreach {label summary} [list before $summary_before after $summary_after] {
  puts $report [format "%-8s %11d %11d %11d %12.0f %16.2f" $label [dict get $summary leaf] [dict get $summary gate] \
    [dict get $summary cross] [expr {[dict get $summary length] / [$block getDbUnitsPerMicron]}] [expr {[dict get $summary skew] / 1000.0}]]
}
puts $report ""
puts $report "chains turned round: $turned"
puts $report "buffers and inverters removed: $removed"
close $report
puts [format "scan restitch: %d flops, %d buffers removed, %.1f s" [expr {[llength $flops(clk)] + [llength $flops(cfg_clk)]}] \
  $removed [expr {([clock milliseconds] - $restitch_start) / 1000.0}]]
