set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# The fakeram pins are 24 nm squares on M4 at the macro edge. The detailed router reaches such a pin only
# along an M4 track through its centre, or by a via onto an M5 track through it: with the pins half a pitch
# off the M4 tracks, pin access found no planar access point on any macro and routing stopped with DRT-0255
# (runs/route-03). Each macro is therefore moved by less than one pitch, towards the core, so that every
# signal pin centre lies on an M4 track in y and on an M5 track in x.
proc track_shift {layer_name axis coord direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set rest [expr {($coord - $origin) % $step}]
  if {$rest == 0} {
    return 0
  }
  if {$direction > 0} {
    return [expr {$step - $rest}]
  }
  return [expr {-$rest}]
}

proc signal_pin_centres {inst} {
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $centres
}

proc place_on_tracks {inst x y orient x_direction y_direction} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  lassign [signal_pin_centres $inst] pin_x pin_y
  set dx [track_shift M5 x $pin_x $x_direction]
  set dy [track_shift M4 y $pin_y $y_direction]
  lassign [$inst getLocation] origin_x origin_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$origin_x + $dx}] [expr {$origin_y + $dy}]
  $inst setPlacementStatus LOCKED
  set x [expr {$x + [ord::dbu_to_microns $dx]}]
  set y [expr {$y + [ord::dbu_to_microns $dy]}]
  foreach {pin_x pin_y} [signal_pin_centres $inst] {
    if {[track_shift M5 x $pin_x 1] != 0 || [track_shift M4 y $pin_y 1] != 0} {
      error "[$inst getName]: pin at ($pin_x $pin_y) is off the M4/M5 tracks after placement"
    }
  }
  return [list $x $y]
}

# A pair stands with its pin edges facing a shared channel: the left macro is mirrored so that its pins face
# east. On the south edge both are also mirrored top to bottom, so that the read data pins lie next to the
# channel mouth in both rows. x_direction says which way a macro may move onto the tracks: east from the
# west edge, west from the east edge.
proc place_pair {left right x edge x_direction} {
  global core_top core_bottom macro_channel
  set height [macro_height $left]
  if {$edge eq "north"} {
    set y [expr {$core_top - $height}]
    set orient_left MY
    set orient_right R0
    set y_direction -1
  } else {
    set y $core_bottom
    set orient_left R180
    set orient_right MX
    set y_direction 1
  }
  if {$x_direction > 0} {
    lassign [place_on_tracks $left $x $y $orient_left 1 $y_direction] x_left y_left
    set x_right [expr {$x_left + [macro_width $left] + $macro_channel}]
    lassign [place_on_tracks $right $x_right $y $orient_right 1 $y_direction] x_right y_right
  } else {
    set x_right [expr {$x + [macro_width $left] + $macro_channel}]
    lassign [place_on_tracks $right $x_right $y $orient_right -1 $y_direction] x_right y_right
    set x_left [expr {$x_right - $macro_channel - [macro_width $left]}]
    lassign [place_on_tracks $left $x_left $y $orient_left -1 $y_direction] x_left y_left
  }
  set channel [list [expr {$x_left + [macro_width $left]}] [expr {max($y_left, $y_right)}] $x_right \
    [expr {min($y_left, $y_right) + $height}]]
  return [list [expr {$x_right + [macro_width $right]}] $channel]
}

# bank rows from the west edge, tag and entry of one way per pair
set channels {}
foreach {bank edge} {0 north 1 south} {
  set x $core_left
  for {set way 0} {$way < 4} {incr way} {
    set tag [find_macro *u_tag_b${bank}_w${way}*]
    set entry [find_macro *u_entry_b${bank}_w${way}*]
    lassign [place_pair $tag $entry $x $edge 1] x channel
    lappend channels $edge $channel
  }
  set bank_east($edge) $x
}

# descriptor pairs flush with the east edge
foreach {first second edge} {0 1 north 2 3 south} {
  set left [find_macro *u_desc_${first}*]
  set right [find_macro *u_desc_${second}*]
  set x [expr {$core_right - [macro_width $left] - [macro_width $right] - $macro_channel}]
  set desc_west($edge) $x
  lassign [place_pair $left $right $x $edge -1] x channel
  lappend channels $edge $channel
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows are cut under each channel mouth, and pieces too short for a tap are dropped, so that the macro pins
# can be reached from the core without detours. Soft or hard blockages would serve in the top level, but the
# global placer then counts their area inside every fence as well and stops with GPL-0301.
proc cut_rows_under {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {($x1 - [$box xMin]) / $width}]
    set right_start [expr {[$box xMin] + (($x2 - [$box xMin] + $width - 1) / $width) * $width}]
    set right_sites [expr {([$box xMax] - $right_start) / $width}]
    set shortest [expr {[ord::microns_to_dbu $::row_min_width] / $width}]
    odb::dbRow_destroy $row
    if {$left_sites >= $shortest} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $width
    }
    if {$right_sites >= $shortest} {
      odb::dbRow_create $block ${name}_east $site $right_start [$box yMin] $orient HORIZONTAL $right_sites $width
    }
  }
}

foreach {edge channel} $channels {
  lassign $channel x1 y1 x2 y2
  if {$edge eq "north"} {
    cut_rows_under $x1 [expr {$y1 - $channel_mouth}] $x2 $y1
  } else {
    cut_rows_under $x1 $y2 $x2 [expr {$y2 + $channel_mouth}]
  }
}
set macro_row_height [macro_height [find_macro *u_desc_0*]]
