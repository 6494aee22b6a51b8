foreach variable {FREEZE_BASE FREEZE_REVISION} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set base $::env(FREEZE_BASE)
set revision $::env(FREEZE_REVISION)
set shown 10

proc load {path} {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL: cannot read $path: $message"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL: $path holds no design"
    exit 1
  }
  return [$chip getBlock]
}

# one line per macro: name, master, location and orientation
proc macro_lines {block} {
  set lines {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    lassign [$inst getLocation] x y
    lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return [lsort -ascii $lines]
}

# one line per special wire shape or via of every supply net
proc supply_lines {block} {
  set lines {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      set type [$swire getWireType]
      foreach box [$swire getWires] {
        set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set shape [$box getWireShapeType]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          lappend lines [list $name $type via [$via getName] $layers $rectangle $shape]
        } else {
          lappend lines [list $name $type wire [[$box getTechLayer] getName] $rectangle $shape]
        }
      }
    }
  }
  return [lsort -ascii $lines]
}

# lines of two sorted lists that the other lacks, counted with repeats
proc differences {left right} {
  set only_left {}
  set only_right {}
  set i 0
  set j 0
  while {$i < [llength $left] || $j < [llength $right]} {
    if {$i == [llength $left]} {
      set order 1
    } elseif {$j == [llength $right]} {
      set order -1
    } else {
      set order [string compare [lindex $left $i] [lindex $right $j]]
    }
    if {$order == 0} {
      incr i
      incr j
    } elseif {$order < 0} {
      lappend only_left [lindex $left $i]
      incr i
    } else {
      lappend only_right [lindex $right $j]
      incr j
    }
  }
  return [list $only_left $only_right]
}

set start [clock milliseconds]
set lists [dict create]
foreach side {base revision} {
  set block [load [set $side]]
  dict set lists $side macros [macro_lines $block]
  dict set lists $side supply [supply_lines $block]
  foreach kind {macros supply} {
    if {![llength [dict get $lists $side $kind]]} {
      puts "FAIL: [set $side] holds no [dict get {macros macro supply {supply wiring}} $kind]"
      exit 1
    }
  }
}

set failed 0
foreach kind {macros supply} {
  set left [dict get $lists base $kind]
  set right [dict get $lists revision $kind]
  puts "$kind: [llength $left] in the base, [llength $right] in the revision"
  lassign [differences $left $right] only_base only_revision
  set count [expr {[llength $only_base] + [llength $only_revision]}]
  if {!$count} continue
  set failed 1
  puts "$kind: $count [expr {$count == 1 ? {line differs} : {lines differ}}], [llength $only_base] only in the base and\
    [llength $only_revision] only in the revision"
  foreach line [lrange $only_base 0 [expr {$shown - 1}]] {
    puts "  base only: $line"
  }
  foreach line [lrange $only_revision 0 [expr {$shown - 1}]] {
    puts "  revision only: $line"
  }
}
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]

if {$failed} {
  puts "FAIL: the macros or the supply wiring of $revision differ from $base ($seconds s)"
  exit 1
}
puts "PASS: [llength [dict get $lists base macros]] macros and [llength [dict get $lists base supply]] supply shapes and vias\
  of $revision match $base ($seconds s)"
