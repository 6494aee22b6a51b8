set input $::env(FREEZE_CASE_INPUT)
set folder $::env(FREEZE_CASE_DIR)

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  return $db
}

# first macro by name
proc first_macro {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no macro"
  }
  return [$block findInst [lindex [lsort -ascii $names] 0]]
}

# first wire of a net on a layer, or its first via
proc first_box {block net_name layer_name} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {$layer_name eq "via" && [$box isVia]} {
        return $box
      }
      if {$layer_name ne "via" && ![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        return $box
      }
    }
  }
  error "no $layer_name shape on $net_name"
}

proc describe {box} {
  if {[$box isVia]} {
    set name [[$box getBlockVia] getName]
  } else {
    set name [[$box getTechLayer] getName]
  }
  return "[[[$box getSWire] getNet] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# the shape again with other corners, then the old one removed
proc redraw {box x_min y_min x_max y_max} {
  set swire [$box getSWire]
  set shape [odb::dbSBox_create $swire [$box getTechLayer] $x_min $y_min $x_max $y_max [$box getWireShapeType] [$box getDirection]]
  odb::dbSBox_destroy $box
  return $shape
}

foreach change {same macro_moved macro_flipped via_removed strap_shrunk rail_moved no_macros no_supply} {
  set db [load $input]
  set block [[$db getChip] getBlock]
  switch $change {
    same {
      set text "unchanged"
    }
    macro_moved {
      set inst [first_macro $block]
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      set site [[[lindex [$block getRows] 0] getSite] getWidth]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $site}] $y
      $inst setPlacementStatus $status
      set text "[$inst getName] $x $y -> [$inst getLocation]"
    }
    macro_flipped {
      # mirrored in place, then put back on its old location, since the origin stays put on a flip
      set inst [first_macro $block]
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]
      $inst setPlacementStatus PLACED
      $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      set text "[$inst getName] $orient -> [$inst getOrient] at [$inst getLocation]"
    }
    via_removed {
      set box [first_box $block VDD via]
      set text [describe $box]
      odb::dbSBox_destroy $box
    }
    strap_shrunk {
      # one strap of the macro grid cut back by 1 um at its top end
      set box [first_box $block VDD M5]
      set text [describe $box]
      set box [redraw $box [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - [$block micronsToDbu 1]}]]
      append text " -> [describe $box]"
    }
    rail_moved {
      # one rail moved up by one database unit
      set box [first_box $block VSS M1]
      set text [describe $box]
      set box [redraw $box [$box xMin] [expr {[$box yMin] + 1}] [$box xMax] [expr {[$box yMax] + 1}]]
      append text " -> [describe $box]"
    }
    no_macros {
      set count 0
      foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
          odb::dbInst_destroy $inst
          incr count
        }
      }
      set text "$count macros removed"
    }
    no_supply {
      set count 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
          foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
            incr count
          }
        }
      }
      set text "$count special wires removed"
    }
  }
  puts "$change: $text"
  odb::write_db $db $folder/$change.odb
  odb::dbDatabase_destroy $db
}
