set limit [expr {[info exists ::env(ECO_LIMIT)] ? $::env(ECO_LIMIT) : 400}]
if {![string is integer -strict $limit] || $limit < 0} {
  puts "ECO_LIMIT '$limit' is not a count"
  exit 1
}

proc cells_of {path} {
  if {![file readable $path]} {
    puts "cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "cannot read $path: $message"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "$path holds no design"
    exit 1
  }
  set block [$chip getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set clock ""
    set flop [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
    if {$flop} {
      set pin [$inst findITerm CLK]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set clock [[$pin getNet] getName]
      }
    }

    # a cell that drives a clock pin belongs to the clock tree
    set drives_clock 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK"} {
          set drives_clock 1
        }
      }
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $flop $clock $drives_clock]
  }

  # Each signal net with its class, terminals and a checksum of its wire's shapes. The shapes are compared
  # rather than the wire's encoding, because a route pass writes the wires of nets with a non-default rule
  # again without the rule's marks while their shapes stay the same.
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
    lappend terms {*}[lmap pin [$net getBTerms] {$pin getName}]
    set wire [$net getWire]
    set checksum none
    if {$wire ne "NULL"} {
      set shapes {}
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          set box [odb::dbWirePathShape_shape_get $shape]
          if {[$box isVia]} {
            set via [$box getTechVia]
            set layer [expr {$via ne "NULL" ? [$via getName] : [[$box getVia] getName]}]
          } else {
            set layer [[$box getTechLayer] getName]
          }
          lappend shapes "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
      set checksum [zlib crc32 [join [lsort $shapes] \n]]
    }
    dict set nets [$net getName] [list [expr {[$net getSigType] eq "CLOCK"}] [lsort $terms] $checksum]
  }
  return [list $cells $nets]
}

lassign [cells_of $::env(ECO_START)] start start_nets
lassign [cells_of $::env(ECO_RESULT)] result result_nets
if {![dict size $start] || ![dict size $result]} {
  puts "a database has no cells"
  exit 1
}

# cells added, removed, resized or moved, each counted once, fillers and taps aside
set figures [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 cells_changed 0 \
  flops_added 0 flops_added_on_existing_clock 0 clock_cells_added 0]
set new_flops {}
dict for {name cell} $result {
  lassign $cell master location orient flop clock drives_clock
  if {![dict exists $start $name]} {
    dict incr figures cells_added
    dict incr figures cells_changed
    if {$drives_clock} {
      dict incr figures clock_cells_added
    }
    if {$flop} {
      dict incr figures flops_added
      lappend new_flops "$name $clock"
      if {$clock ne "" && [dict exists $start_nets $clock]} {
        dict incr figures flops_added_on_existing_clock
      }
    }
    continue
  }
  lassign [dict get $start $name] start_master start_location start_orient
  set resized [expr {$master ne $start_master}]
  set moved [expr {$location ne $start_location || $orient ne $start_orient}]
  dict incr figures cells_resized $resized
  dict incr figures cells_moved $moved
  dict incr figures cells_changed [expr {$resized || $moved}]
}
dict for {name cell} $start {
  if {![dict exists $result $name]} {
    dict incr figures cells_removed
    dict incr figures cells_changed
  }
}

# nets whose wires differ from the start, by class: clock, the change's own (new, with other terminals or on
# a changed cell) and other
set changed_cells [dict create]
dict for {name cell} $result {
  if {![dict exists $start $name] || [lrange [dict get $start $name] 0 2] ne [lrange $cell 0 2]} {
    dict set changed_cells $name 1
  }
}
dict for {name cell} $start {
  if {![dict exists $result $name]} {
    dict set changed_cells $name 1
  }
}
set rerouted [dict create clock {} own {} other {}]
set clock_failures {}
dict for {name net} $result_nets {
  lassign $net clock terms checksum
  if {[dict exists $start_nets $name]} {
    lassign [dict get $start_nets $name] start_clock start_terms start_checksum
    if {$checksum eq $start_checksum} continue
  } else {
    lassign {0 {} new} start_clock start_terms start_checksum
  }
  set own [expr {$terms ne $start_terms}]
  foreach term $terms {
    if {[dict exists $changed_cells [file dirname $term]]} {
      set own 1
    }
  }
  if {$clock || $start_clock} {
    dict lappend rerouted clock $name
    set gained [lmap term $terms {if {$term in $start_terms} continue; set term}]
    set lost [lmap term $start_terms {if {$term in $terms} continue; set term}]
    set sinks [lmap term $gained {if {![dict exists $changed_cells [file dirname $term]] || [file tail $term] ne "CLK"} continue; set term}]
    if {![llength $gained] || [llength $lost] || [llength $sinks] != [llength $gained]} {
      lappend clock_failures $name
    }
  } elseif {$own} {
    dict lappend rerouted own $name
  } else {
    dict lappend rerouted other $name
  }
}
foreach class {clock own other} {
  dict set figures nets_rerouted_$class [llength [dict get $rerouted $class]]
}

dict for {name value} $figures {
  puts "$name $value"
}
foreach class {clock own other} {
  foreach name [lsort [dict get $rerouted $class]] {
    puts "rerouted $class $name"
  }
}
foreach line [lsort $new_flops] {
  puts "new flop $line"
}
puts "limit $limit"
set failures {}
if {[dict get $figures cells_changed] > $limit} {
  lappend failures "[dict get $figures cells_changed] cells changed, more than $limit"
}
if {[dict get $figures flops_added_on_existing_clock] != [dict get $figures flops_added]} {
  lappend failures "a new flop is not on a clock net of the start"
}
if {[dict get $figures clock_cells_added]} {
  lappend failures "[dict get $figures clock_cells_added] new cells drive clock pins"
}
if {[llength $clock_failures]} {
  lappend failures "[llength $clock_failures] clock nets routed again without gaining a sink ([join [lsort $clock_failures] {, }])"
}
if {[llength $failures]} {
  puts "FAIL: [join $failures {; }]"
  exit 1
}
puts "PASS: [dict get $figures cells_changed] cells changed"
