source flow/scripts/load.tcl
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set file [open $::env(ROUTE_PASS_ROUTED)]
set routed [split [string trim [read $file]] \n]
close $file

# The router does not judge corner spacing against held wiring (4 misses in the fix's first sign-off), and in
# the routing session the check sees the held nets as it does, so the written database is checked in a session
# of its own, over the area of the routed nets. The check also reports markers that the signed-off base has (45
# between two nets in the revision's area, runs/eco-05), so a marker fails the pass only if the same check on
# the pass's input, given as ROUTE_CHECK_BASELINE, did not report it there. The next pass routes the nets of a
# failing marker again, and blocks the spot where one of them is a held clock net. Markers of a single net are
# left to the router and to sign-off.
set units [$block getDbUnitsPerMicron]
set baseline [dict create]
if {[info exists ::env(ROUTE_CHECK_BASELINE)]} {
  if {![file exists $::env(ROUTE_CHECK_BASELINE)]} {
    puts "route_check: no baseline $::env(ROUTE_CHECK_BASELINE)"
    exit 1
  }
  set file [open $::env(ROUTE_CHECK_BASELINE)]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
      dict set baseline $line 1
    }
  }
  close $file
}
set routed_names [dict create]
set area {}
foreach name $routed {
  dict set routed_names $name 1
  set net [$block findNet $name]
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  lappend boxes {*}[lmap pin [$net getITerms] {[$pin getInst] getBBox}]
  foreach box $boxes {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $area]} {
      set area $corners
    }
    set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
      [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
  }
}
set found {}
if {[llength $area]} {
  lassign $area x1 y1 x2 y2
  set check_report [file rootname $::env(ROUTE_PASS_DRC)]_check.rpt
  file delete $check_report
  drt::check_drc -box [list [expr {$x1 - 1000}] [expr {$y1 - 1000}] [expr {$x2 + 1000}] [expr {$y2 + 1000}]] -output_file $check_report
  if {![file exists $check_report]} {
    puts "route_check: the check wrote no report"
    exit 1
  }
  set file [open $check_report]
  set text [read $file]
  close $file
  set entries [regexp -all -inline -line -- {violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
  if {[llength $entries] != 8 * [regexp -all -line {^\s*violation type:} $text]} {
    puts "route_check: the check's report holds a marker that cannot be read"
    exit 1
  }
  foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline -line -- {violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set nets [lsort -unique [lmap source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set name
    }]]
    if {[llength $nets] < 2 || [dict exists $baseline [list $type $nets $layer $x1 $y1 $x2 $y2]]} continue
    set clocks [lmap name $nets {
      if {[dict exists $routed_names $name] || [[$block findNet $name] getSigType] ne "CLOCK"} continue
      set name
    }]
    lappend found [list $type $nets $clocks $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]]
  }
}
if {[info exists ::env(ROUTE_CHECK_WRITE_BASELINE)]} {
  set file [open $::env(ROUTE_CHECK_WRITE_BASELINE) w]
  foreach marker $found {
    lassign $marker type nets clocks layer x1 y1 x2 y2
    puts $file [list $type $nets $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.4f [expr {$value / double($units)}]}]]
  }
  close $file
  puts "route_check: [llength $found] markers between two nets written as the baseline"
  exit 0
}
if {[llength $found]} {
  set file [open $::env(ROUTE_PASS_DRC) w]
  set blocks [open $::env(ROUTE_PASS_BLOCKS_FOUND) w]
  foreach marker $found {
    lassign $marker type nets clocks layer x1 y1 x2 y2
    puts $file [format "violation type: %s\n\tsrcs: %s\n\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" $type \
      [join [lmap name $nets {string cat net: $name}]] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($units)}}] $layer]
    if {[llength $clocks]} {
      puts $blocks [list $layer [expr {$x1 - 36}] [expr {$y1 - 36}] [expr {$x2 + 36}] [expr {$y2 + 36}]]
    }
  }
  close $file
  close $blocks
  puts "route_check: [llength $found] markers against other nets"
  exit 1
}

puts "route_check: no marker against other nets"
