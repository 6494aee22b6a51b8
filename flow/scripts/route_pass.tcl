source flow/scripts/load.tcl
source flow/scripts/route_passes.tcl
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# wires of the nets that earlier passes named
set file [open $::env(ROUTE_PASS_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set removed 0
foreach name $names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    puts "route_pass: no signal net $name to route again"
    exit 1
  }
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "route_pass: wires of $removed of [llength $names] named nets removed"

# Boxes of the new and moved cells, with a margin. When every net is held, a signal net whose M1 or M2 wiring,
# or a first via, lies within the margin of one of them is routed again, because the cell's pins need that room.
set cells {}
if {[info exists ::env(ROUTE_PASS_CELLS)] && [file exists $::env(ROUTE_PASS_CELLS)]} {
  set file [open $::env(ROUTE_PASS_CELLS)]
  set cells [split [string trim [read $file]] \n]
  close $file
}
set bin 2000
set margin [expr {[info exists ::env(ROUTE_PASS_MARGIN)] ? $::env(ROUTE_PASS_MARGIN) : 72}]
set cell_bins [dict create]
foreach name $cells {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "route_pass: no cell $name"
    exit 1
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set x [expr {[lindex $area 0] / $bin}]} {$x <= [lindex $area 2] / $bin} {incr x} {
    for {set y [expr {[lindex $area 1] / $bin}]} {$y <= [lindex $area 3] / $bin} {incr y} {
      dict lappend cell_bins $x,$y $area
    }
  }
}

proc over_cells {x1 y1 x2 y2} {
  for {set x [expr {$x1 / $::bin}]} {$x <= $x2 / $::bin} {incr x} {
    for {set y [expr {$y1 / $::bin}]} {$y <= $y2 / $::bin} {incr y} {
      if {![dict exists $::cell_bins $x,$y]} continue
      foreach area [dict get $::cell_bins $x,$y] {
        lassign $area left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
          return 1
        }
      }
    }
  }
  return 0
}

# The non-default rule of every kept net is lifted for the pass and put back after it, so the router judges the
# kept wires by the rules that they were routed to. With the rule in place the kept clock wires read as spacing
# markers against the rails, where the first route had left them at pin-access spacing, and every pass routed
# the 184 clock nets again (runs/eco-04). ROUTE_PASS_HOLD all or clock instead holds every net, or the clock
# nets, as fixed special wiring of their own shapes (the wire is detached and attached again afterwards); the
# router then leaves corner spacing against the held wiring unjudged and, with only the clocks held, reported
# thousands of markers in its first iteration (runs/eco-05).
set hold_mode [expr {[info exists ::env(ROUTE_PASS_HOLD)] ? $::env(ROUTE_PASS_HOLD) : "none"}]
set hold_clocks_only [expr {$hold_mode eq "clock"}]
set hold_none [expr {$hold_mode eq "none"}]
set unruled {}
set kept 0
set held {}
set routed {}
set released {}
set clocks_over_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend routed [$net getName]
    }
    continue
  }
  if {$hold_none || ($hold_clocks_only && [$net getSigType] ne "CLOCK")} {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend unruled [list $net $rule]
    }
    incr kept
    continue
  }
  set shapes {}
  set over 0
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set origin [odb::dbWirePathShape_point_get $shape]
        lappend shapes [list via $via [$origin getX] [$origin getY]]
        set low [[$via getBottomLayer] getName]
      } else {
        set layer [$box getTechLayer]
        lappend shapes [list segment $layer {*}$corners]
        set low [$layer getName]
      }
      if {!$over && [dict size $cell_bins] && $low in {M1 M2} && [over_cells {*}$corners]} {
        set over 1
      }
    }
  }
  if {$over && $hold_mode eq "all" && [$net getSigType] ne "CLOCK"} {
    odb::dbWire_destroy $wire
    lappend released [$net getName]
    lappend routed [$net getName]
    continue
  }
  if {$over} {
    lappend clocks_over_cells [$net getName]
  }
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $shapes {
    if {[lindex $entry 0] eq "via"} {
      lassign $entry - via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $entry - layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  set guides [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }]
  $net clearGuides
  $wire detach
  if {$rule ne "NULL"} {
    $net setNonDefaultRule NULL
  }
  $net setSpecial
  lappend held [list $net $wire $swire $rule $guides]
}
puts "route_pass: [llength $released] nets over [llength $cells] new or moved cells routed again"
puts "route_pass: clock nets held over new or moved cells: [expr {[llength $clocks_over_cells] ? [join $clocks_over_cells {, }] : "none"}]"
puts "route_pass: [llength $held] nets held, $kept kept as routed nets that the router may route again, [llength $routed] routed"
set file [open $::env(ROUTE_PASS_ROUTED) w]
puts $file [join [lsort $routed] \n]
close $file

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The router computes no access for the pins of held nets, and its writer crashed (signal 11 in
# dbITerm::setAccessPoint) on the access points that the first route had stored for them.
foreach entry $held {
  foreach iterm [[lindex $entry 0] getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# spots that an earlier pass found against held wiring are blocked on their layer
set blockages {}
if {[info exists ::env(ROUTE_PASS_BLOCKS)] && [file exists $::env(ROUTE_PASS_BLOCKS)]} {
  set file [open $::env(ROUTE_PASS_BLOCKS)]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL" || ![string is integer -strict $x1] || ![string is integer -strict $y2]} {
      puts "route_pass: blockage line not read: $line"
      exit 1
    }
    lappend blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  close $file
}
puts "route_pass: [llength $blockages] blockages from earlier passes"
detailed_route -output_drc $::env(ROUTE_PASS_DRC) -droute_end_iter $::env(ROUTE_PASS_ITERATIONS) -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# held nets back as they were
foreach entry $unruled {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
foreach entry $held {
  lassign $entry net wire swire rule guides
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $connected
  }
}

check_antennas -report_file $::env(ROUTE_PASS_ANTENNA)
set markers [drc_marker_count $::env(ROUTE_PASS_DRC)]
if {$markers != 0 || [ant::antenna_violation_count]} {
  puts "route_pass: $markers markers, [ant::antenna_violation_count] antenna violations"
  exit 1
}

if {![info exists ::env(ROUTE_PASS_FILL)] || $::env(ROUTE_PASS_FILL)} {
  filler_placement $filler_cells
}
check_placement -verbose
global_connect
write_db $::env(FLOW_OUTPUT)
