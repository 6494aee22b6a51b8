set input $::env(DIGEST_CASE_INPUT)
set folder $::env(DIGEST_CASE_DIR)

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  return $db
}

# the same cell at another Vt, for the cell's master
proc other_vt {db master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $name -> stem vt]} {
    return NULL
  }
  set other [$db findMaster $stem[dict get {L SL SL L R L} $vt]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return NULL
  }
  return $other
}

# first placed logic cell by name that has a counterpart at another Vt
set db [load $input]
set block [[$db getChip] getBlock]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    lappend names [$inst getName]
  }
}
set cell ""
foreach name [lsort -ascii $names] {
  if {[other_vt $db [[$block findInst $name] getMaster]] ne "NULL"} {
    set cell $name
    break
  }
}
if {$cell eq ""} {
  puts "no placed cell with a master at another Vt in $input"
  exit 1
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
odb::dbDatabase_destroy $db

foreach change {moved flipped resized removed} {
  set db [load $input]
  set inst [[[$db getChip] getBlock] findInst $cell]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  switch $change {
    moved {
      $inst setLocation [expr {$x + $site}] $y
      set done [expr {[$inst getLocation] eq [list [expr {$x + $site}] $y]}]
    }
    flipped {
      # mirrored within its row, then put back on its old location, since the origin stays put on a flip
      $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
      $inst setLocation $x $y
      set done [expr {[$inst getOrient] ne $orient && [$inst getLocation] eq [list $x $y]}]
    }
    resized {
      set done [$inst swapMaster [other_vt $db $master]]
      set done [expr {$done && [$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient}]
    }
    removed {
      odb::dbInst_destroy $inst
      set done [expr {[[[$db getChip] getBlock] findInst $cell] eq "NULL"}]
    }
  }
  if {!$done} {
    puts "$cell could not be $change"
    exit 1
  }
  if {$change ne "removed"} {
    puts "$change: $cell [$master getName] $x $y $orient -> [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  } else {
    puts "$change: $cell [$master getName] $x $y $orient"
  }
  odb::write_db $db $folder/$change.odb
  odb::dbDatabase_destroy $db
}
