# Spare flops go onto the nearest ungated clk leaf, the net of a tree buffer that drives scan flops, as
# found by the query above for the macros. They are set dont_touch only now, because the tree builder
# stops on a dont_touch sink.
if {![info exists leaves] || ![llength $leaves]} {
  error "no clk leaves for the spare flops"
}

# pin positions of each leaf net
set leaf_points {}
foreach leaf $leaves {
  set net [[$leaf findITerm Y] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend leaf_points $net $points
}

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_flops 0
set moved 0
set farthest 0.0
set loads {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne "NULL"} {
    error "spare flop [$inst getName] already has its clock on [[$pin getNet] getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e30
  foreach {net points} $leaf_points {
    foreach {point_x point_y} $points {
      set distance [expr {hypot($point_x - $x, $point_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $net
        set target [list $point_x $point_y]
      }
    }
  }

  # A flop far from its leaf would break the clock slew limit on the leaf's wire (73.5 ps at TT on a
  # flop 31 um away, runs/route-07), so it moves beside the nearest pin of the leaf for the legaliser.
  if {$best > [ord::microns_to_dbu $spare_clock_reach]} {
    lassign $target target_x target_y
    set row_y [expr {$target_y - ($target_y - [$core yMin]) % $row_height}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $row_y} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation [expr {$target_x - ($target_x - [$core xMin]) % $site_width}] $row_y
    incr moved
  }
  $pin connect $nearest
  $inst setDoNotTouch 1
  dict incr loads [$nearest getName]
  incr spare_flops
  set farthest [expr {max($farthest, $best / [$block getDbUnitsPerMicron])}]
}
if {!$spare_flops} {
  error "no spare flops found"
}
puts [format "spare clocks: %d spare flops on %d clk leaves, at most %d on one leaf, %d moved to their leaf,\
 farthest %.1f um from a pin of its leaf before the move" $spare_flops [dict size $loads] \
  [tcl::mathfunc::max {*}[dict values $loads]] $moved $farthest]
