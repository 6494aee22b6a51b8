set block [ord::get_db_block]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]

proc intersect {intervals others} {
  set result {}
  foreach a $intervals {
    lassign $a a1 a2
    foreach b $others {
      lassign $b b1 b2
      if {max($a1, $b1) < min($a2, $b2)} {
        lappend result [list [expr {max($a1, $b1)}] [expr {min($a2, $b2)}]]
      }
    }
  }
  return $result
}

proc subtract {intervals x1 x2} {
  set result {}
  foreach a $intervals {
    lassign $a a1 a2
    if {$x2 <= $a1 || $x1 >= $a2} {
      lappend result $a
      continue
    }
    if {$a1 < $x1} {
      lappend result [list $a1 $x1]
    }
    if {$x2 < $a2} {
      lappend result [list $x2 $a2]
    }
  }
  return $result
}

proc signal_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# cluster contents and tie cells
set contents {}
set high_pins 0
set low_pins 0
dict for {kind spec} $spare_kinds {
  lassign $spec name count
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name for spare kind $kind"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend contents [list $kind $i $master]
  }
  set pins [expr {$count * [llength [signal_inputs $master]]}]
  if {$kind in $spare_tie_high} {
    incr high_pins $pins
  } else {
    incr low_pins $pins
  }
}
foreach {polarity cell pins} [list hi [lindex $tie_hi 0] $high_pins lo [lindex $tie_lo 0] $low_pins] {
  set master [[ord::get_db] findMaster $cell]
  for {set i 0} {$i < ($pins + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr i} {
    lappend contents [list tie_$polarity $i $master]
  }
}

# cells laid out in rows of about equal width
set total 0
foreach entry $contents {
  incr total [[lindex $entry 2] getWidth]
}
set row_width [expr {($total / $spare_cluster_rows + $site_width - 1) / $site_width * $site_width}]
set layout {}
set dx 0
set dy 0
set cluster_width 0
foreach entry $contents {
  set width [[lindex $entry 2] getWidth]
  if {$dx > 0 && $dx + $width > $row_width} {
    set dx 0
    incr dy $row_height
  }
  lappend layout [concat $entry $dx $dy]
  incr dx $width
  set cluster_width [expr {max($cluster_width, $dx)}]
}
set cluster_height [expr {$dy + $row_height}]
set cluster_rows [expr {$cluster_height / $row_height}]

# macros with their halos and the node stage fences are kept clear
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set blocked $keepouts
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free slots for the lower left corner of a cluster
set segments {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set slots {}
foreach y [lsort -integer [dict keys $segments]] {
  set free [dict get $segments $y]
  for {set k 1} {$k < $cluster_rows} {incr k} {
    set above [expr {$y + $k * $row_height}]
    set free [expr {[dict exists $segments $above] ? [intersect $free [dict get $segments $above]] : {}}]
  }
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$y1 < $y + $cluster_height && $y < $y2} {
      set free [subtract $free $x1 $x2]
    }
  }
  foreach interval $free {
    lassign $interval x1 x2
    set x1 [expr {[$core xMin] + ($x1 - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
    set x2 [expr {$x2 - $cluster_width}]
    if {$x1 <= $x2} {
      lappend slots [list $y $x1 $x2]
    }
  }
}
if {![llength $slots]} {
  error "no row area free for a spare cluster of [ord::dbu_to_microns $cluster_width] um"
}

# cluster centre on the free slot nearest to a point
proc nearest_slot {x y} {
  global slots cluster_width cluster_height site_width core
  set left [expr {$x - $cluster_width / 2}]
  set bottom [expr {$y - $cluster_height / 2}]
  set best ""
  set best_distance 1e30
  foreach slot $slots {
    lassign $slot slot_y x1 x2
    set slot_x [expr {min(max($left, $x1), $x2)}]
    set slot_x [expr {$slot_x - ($slot_x - [$core xMin]) % $site_width}]
    if {$slot_x < $x1} {
      incr slot_x $site_width
    }
    set distance [expr {double($slot_x - $left) ** 2 + double($slot_y - $bottom) ** 2}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {$slot_x + $cluster_width / 2}] [expr {$slot_y + $cluster_height / 2}]]
    }
  }
  return $best
}

# grid of cluster sites, each moved onto free rows, duplicates dropped
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + int(($line + 0.5) * [$core dy] / $lines)}]
    lassign [nearest_slot $x $y] x y
    set duplicate 0
    foreach centre $centres {
      lassign $centre cx cy
      if {hypot($cx - $x, $cy - $y) < $pitch / 2} {
        set duplicate 1
      }
    }
    if {!$duplicate} {
      lappend centres [list $x $y]
    }
  }
}
set grid_clusters [llength $centres]

# clusters added where a cell is out of reach of the grid
# Global placement leaves some cells off the rows, in the macro halos, channels and channel mouths.
# They are skipped, because legalisation moves them onto the rows.
set reach [ord::microns_to_dbu [expr {$spare_distance_limit - $spare_distance_margin}]]
set uncovered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_y [expr {$y - ($y - [$core yMin]) % $row_height}]
  set on_row 0
  if {[dict exists $segments $row_y]} {
    foreach segment [dict get $segments $row_y] {
      if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
        set on_row 1
      }
    }
  }
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set on_row 0
    }
  }
  if {!$on_row} {
    continue
  }
  set covered 0
  foreach centre $centres {
    lassign $centre cx cy
    if {hypot($cx - $x, $cy - $y) <= $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend uncovered [list $x $y [$inst getName]]
  }
}
set unreachable {}
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] x y name
  set centre [nearest_slot $x $y]
  lassign $centre cx cy
  if {hypot($cx - $x, $cy - $y) > $reach} {
    lappend unreachable $name
    set uncovered [lrange $uncovered 1 end]
    continue
  }
  lappend centres $centre
  set uncovered [lmap cell $uncovered {
    lassign $cell x y
    if {hypot($cx - $x, $cy - $y) <= $reach} continue
    set cell
  }]
}
if {[llength $unreachable]} {
  puts "WARNING spares: [llength $unreachable] cells farther than [expr {$spare_distance_limit - $spare_distance_margin}] um from any free row area, first [lindex $unreachable 0]"
}

# spares and their tie cells
# Spare flops are clocked from the clk port until the tree stage hangs them on a leaf, so that every
# register has a clock at every stage.
set spare_clock_net [[$block findBTerm clk] getNet]
set untouchable {}
set count 0
set area 0.0
set cluster -1
foreach centre $centres {
  lassign $centre cx cy
  incr cluster
  set left [expr {$cx - $cluster_width / 2}]
  set bottom [expr {$cy - $cluster_height / 2}]
  set instances {}
  set ties {hi {} lo {}}
  foreach entry $layout {
    lassign $entry kind index master dx dy
    if {[string match tie_* $kind]} {
      set polarity [string range $kind 4 end]
      set name spare_tie_c${cluster}_${polarity}_$index
    } else {
      set name spare_c${cluster}_${kind}_$index
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients [expr {$bottom + $dy}]]
    $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    $inst setPlacementStatus PLACED
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count
    if {[string match tie_* $kind]} {
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [lindex [expr {$polarity eq "hi" ? $tie_hi : $tie_lo}] 1]] connect $net
      lappend untouchable $inst $net
      dict lappend ties $polarity $net
    } else {
      lappend instances [list $inst $kind]
    }
  }

  # inputs shared out over the cluster's tie cells
  set used {hi 0 lo 0}
  foreach entry $instances {
    lassign $entry inst kind
    set polarity [expr {$kind in $spare_tie_high ? "hi" : "lo"}]
    foreach pin [signal_inputs [$inst getMaster]] {
      set load [dict get $used $polarity]
      [$inst findITerm $pin] connect [lindex [dict get $ties $polarity] [expr {$load / $spare_tie_fanout}]]
      dict incr used $polarity
    }
    if {$kind ne "flop"} {
      lappend untouchable $inst
    } else {
      [$inst findITerm CLK] connect $spare_clock_net
    }
  }
}

# Supplies are connected before dont_touch is set, because global_connect skips dont_touch cells.
# Spare flops stay free of dont_touch until the clock tree stage puts them on a leaf, because the tree
# builder stops on a dont_touch sink.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
puts [format "spares: %d clusters (%d on the %.0f um grid), %d cells, %.1f um2" [llength $centres] \
  $grid_clusters $spare_pitch $count $area]
