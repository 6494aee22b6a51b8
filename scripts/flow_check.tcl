source $::env(FLOW_SETTINGS)
set failures 0
set input $::env(CHECK_INPUT)

proc result {name ok detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# design
if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $input
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no design in $input"
}
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# areas by kind
set macros {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# utilisation as sign-off counts it, on the placed scan netlist before timing repair, within one point of the target
# the placement stage's record beside the database, or CHECK_PREREPAIR for a revision placed on another's rows
set prerepair_file [expr {[info exists ::env(CHECK_PREREPAIR)] ? $::env(CHECK_PREREPAIR) \
  : [file join [file dirname $input] reports place_prerepair_area.txt]}]
set prerepair_line ""
if {[file exists $prerepair_file]} {
  set channel [open $prerepair_file]
  set prerepair_line [gets $channel]
  close $channel
}
if {[scan $prerepair_line "prerepair_area cells %f taps %f macros %f" before_cells before_taps before_macros] == 3} {
  set utilisation [expr {($before_cells + $before_taps + $before_macros) / $core_area}]
  result utilisation [expr {abs($utilisation - $target_utilisation) <= 0.01}] \
    [format "%.1f%% before repair (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2), target %.0f%%" \
      [expr {100 * $utilisation}] $before_cells $before_taps $before_macros $core_area [expr {100 * $target_utilisation}]]
} else {
  result utilisation 0 "no readable $prerepair_file"
}
set placed_utilisation [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "INFO placed utilisation %.1f%% after repair" [expr {100 * $placed_utilisation}]]
result outline [expr {abs(($die_right - $die_left) / ($die_top - $die_bottom) - $aspect_ratio) < 0.01}] \
  [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# macros: count, flush with the north or south core edge, inside the core
set macro_boxes {}
set bad {}
foreach inst $macros {
  set box [box_microns [$inst getBBox]]
  dict set macro_boxes $inst $box
  lassign $box x1 y1 x2 y2
  set flush [expr {abs($y2 - $core_top) < 0.3 || abs($y1 - $core_bottom) < 0.3}]
  if {!$flush || $x1 < $core_left - 0.001 || $x2 > $core_right + 0.001} {
    lappend bad [$inst getName]
  }
}
result macro_edges [expr {[llength $macros] == 20 && ![llength $bad]}] \
  "[llength $macros] macros, [llength $bad] not flush with a core edge [lrange $bad 0 3]"

# macros legal: placed and fixed, on the manufacturing grid, apart from each other
set bad {}
set grid [$block getDbUnitsPerMicron]
set grid_step [expr {int(0.001 * $grid)}]
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {![$inst isFixed] || $x % $grid_step || $y % $grid_step} {
    lappend bad [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [dict get $macro_boxes $inst] [dict get $macro_boxes $other]]} {
      lappend bad [$inst getName]
    }
  }
}
result macro_legal [expr {![llength $bad]}] "[llength [lsort -unique $bad]] macros unfixed, off grid or overlapping [lrange [lsort -unique $bad] 0 3]"

# every supply pin of every instance on a supply net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supplies [expr {![llength $unconnected]}] "[llength $unconnected] supply pins off their net [lrange $unconnected 0 3]"

# pin edge of each macro from its signal pins, and the macro that faces it across the channel
set bad {}
set widths {}
foreach inst $macros {
  lassign [dict get $macro_boxes $inst] x1 y1 x2 y2
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend xs [microns [[$iterm getBBox] xMin]]
    }
  }
  set west [expr {abs([tcl::mathfunc::max {*}$xs] - $x1) < 0.1}]
  set east [expr {abs([tcl::mathfunc::min {*}$xs] - $x2 + 0.024) < 0.1}]
  if {$west == $east} {
    lappend bad "[$inst getName] (pins on no single edge)"
    continue
  }
  set facing ""
  foreach other $macros {
    lassign [dict get $macro_boxes $other] ox1 oy1 ox2 oy2
    if {$other eq $inst || $oy1 >= $y2 || $oy2 <= $y1} {
      continue
    }
    if {$west && $ox2 <= $x1 && ($facing eq "" || $ox2 > [lindex [dict get $macro_boxes $facing] 2])} {
      set facing $other
    }
    if {$east && $ox1 >= $x2 && ($facing eq "" || $ox1 < [lindex [dict get $macro_boxes $facing] 0])} {
      set facing $other
    }
  }
  if {$facing eq ""} {
    lappend bad "[$inst getName] (nothing across its pin edge)"
    continue
  }
  lassign [dict get $macro_boxes $facing] fx1 fy1 fx2 fy2
  set gap [expr {$west ? $x1 - $fx2 : $fx1 - $x2}]
  set facing_pins {}
  foreach iterm [$facing getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend facing_pins [microns [[$iterm getBBox] xMin]]
    }
  }
  set back [expr {$west ? abs([tcl::mathfunc::min {*}$facing_pins] - $fx2 + 0.024) < 0.1 : abs([tcl::mathfunc::max {*}$facing_pins] - $fx1) < 0.1}]
  lappend widths $gap
  if {$gap < $macro_channel - 0.001 || !$back} {
    lappend bad [format "%s (channel %.2f um, facing pins %d)" [$inst getName] $gap $back]
  }
}
result macro_facing [expr {![llength $bad]}] \
  [format "channels %.2f to %.2f um; %s" [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] [join [lrange $bad 0 3] ", "]]

# keep-outs: no cell on a macro or its halo, no row segment under 14 um
set bad {}
foreach inst $cells {
  set box [box_microns [$inst getBBox]]
  dict for {macro macro_box} $macro_boxes {
    lassign $macro_box x1 y1 x2 y2
    if {[overlaps $box [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]]} {
      lappend bad [$inst getName]
    }
  }
}
set short 0
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x1 y1 x2 y2
  if {$x2 - $x1 < $row_min_width} {
    incr short
  }
}
result keepouts [expr {![llength $bad] && !$short}] \
  "[llength $bad] cells in a macro halo [lrange $bad 0 2], $short rows under $row_min_width um"

# pin sides, node bits aligned and in order
set sides {west {rec_* axi_* scan_* clk cfg_clk rst_n cfg_rst_n} east {xlt_*} north {fill_* node_in*} south {node_out*}}
set bad {}
set node_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [box_microns [$bterm getBBox]] x1 y1 x2 y2
  if {$x1 <= $die_left + 0.5} {
    set side west
  } elseif {$x2 >= $die_right - 0.5} {
    set side east
  } elseif {$y2 >= $die_top - 0.5} {
    set side north
  } elseif {$y1 <= $die_bottom + 0.5} {
    set side south
  } else {
    set side inside
  }
  set expected ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend bad "$name ($side)"
  }
  if {[regexp {^node_(in|out)\[(\d+)\]$} $name -> direction bit]} {
    dict set node_x $direction $bit [expr {($x1 + $x2) / 2}]
  }
}
result pin_sides [expr {![llength $bad]}] "[llength $bad] pins on a wrong edge [lrange $bad 0 3]"

set bits [dict size [dict get $node_x in]]
set misaligned 0
set disordered 0
for {set bit 0} {$bit < $bits} {incr bit} {
  set x [dict get $node_x in $bit]
  if {![dict exists $node_x out $bit] || abs([dict get $node_x out $bit] - $x) > 0.001} {
    incr misaligned
  }
  if {$bit > 0 && $x <= [dict get $node_x in [expr {$bit - 1}]]} {
    incr disordered
  }
}
set band_west [dict get $node_x in 0]
set band_east [dict get $node_x in [expr {$bits - 1}]]
set band_middle [expr {($band_west + $band_east) / 2}]
set die_width [expr {$die_right - $die_left}]
set central [expr {$band_middle > $die_left + $die_width / 3 && $band_middle < $die_right - $die_width / 3}]
result node_pins [expr {$bits == 528 && !$misaligned && !$disordered && $central}] \
  [format "%d bits, %d not below their input, %d out of order, band %.1f to %.1f um" $bits $misaligned $disordered $band_west $band_east]

# node-return stages against their edges
foreach {stage edge} {1 north 2 south} {
  set far 0
  set count 0
  foreach inst $cells {
    if {![string match *node_stage${stage}* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr count
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    set distance [expr {$edge eq "north" ? $core_top - $y1 : $y2 - $core_bottom}]
    if {$distance > $node_stage_depth} {
      incr far
    }
  }
  result node_stage$stage [expr {$count == 528 && !$far}] "$count flops, $far beyond $node_stage_depth um of the $edge edge"
}

# density of the window region between the bank rows and the descriptor pairs
set window_west 0.0
set window_east $core_right
dict for {macro box} $macro_boxes {
  lassign $box x1 y1 x2 y2
  if {[string match *u_tag_* [$macro getName]] || [string match *u_entry_* [$macro getName]]} {
    set window_west [expr {max($window_west, $x2 + $macro_halo)}]
  } elseif {[string match *u_desc_* [$macro getName]]} {
    set window_east [expr {min($window_east, $x1 - $macro_halo)}]
  }
}
set window [list $window_west [expr {$core_bottom + $node_stage_depth}] $window_east [expr {$core_top - $node_stage_depth}]]
set free 0.0
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x1 y1 x2 y2
  if {[overlaps [list $x1 $y1 $x2 $y2] $window]} {
    set free [expr {$free + (min($x2, $window_east) - max($x1, $window_west)) * ($y2 - $y1)}]
  }
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [box_microns [$inst getBBox]]
  if {[overlaps $box $window]} {
    lassign $box x1 y1 x2 y2
    set used [expr {$used + ($x2 - $x1) * ($y2 - $y1)}]
  }
}
set density [expr {$free > 0 ? $used / $free : 1.0}]
result window_density [expr {$density < $window_density}] \
  [format "%.1f%% of %.0f um2 between x %.1f and %.1f um, limit %.0f%%" [expr {100 * $density}] $free $window_west $window_east [expr {100 * $window_density}]]

# spare cells: counts by cluster, placement, ties, open outputs and reach
set spares {}
set spare_faults {}
set clusters {}
set spares_used {}
set kind_counts {}
dict for {kind spec} $spare_kinds {
  dict set kind_counts $kind 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend spare_faults "$name not placed"
  }
  set master [$inst getMaster]
  if {[string match spare_tie_* $name]} {
    if {![$inst isDoNotTouch]} {
      lappend spare_faults "$name not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && ($net eq "NULL" || ![$net isDoNotTouch])} {
        lappend spare_faults "$name output not on a dont_touch net"
      }
    }
    continue
  }
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind] || ![dict exists $spare_kinds $kind]} {
    lappend spare_faults "$name of no kind in the settings"
    continue
  }
  if {[$master getName] ne [lindex [dict get $spare_kinds $kind] 0]} {
    lappend spare_faults "$name is [$master getName]"
  }
  dict incr kind_counts $kind
  dict incr clusters $cluster.$kind
  set box [box_microns [$inst getBBox]]
  lappend spares [list $kind [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
  # a used spare drives logic, and its unused inputs stay on a spare tie net
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {$used} {
    dict lappend spares_used $kind c$cluster
  }
  set clock_net ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getName] eq "CLK"} {
      set clock_net $net
    } elseif {[$iterm isOutputSignal]} {
      continue
    } elseif {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      lappend spare_faults "$name/[$mterm getName] not driven"
    } elseif {!$used && ![string match spare_tie_* [[[$net getFirstOutput] getInst] getName]]} {
      lappend spare_faults "$name/[$mterm getName] not on a spare tie net"
    }
  }
  # A spare flop is on the clk port net before the tree and free of dont_touch, and on a leaf buffer's
  # net and dont_touch after it.
  if {$kind eq "flop"} {
    set on_leaf 0
    set on_port 0
    if {$clock_net ne "" && $clock_net ne "NULL"} {
      set on_port [expr {[llength [$clock_net getBTerms]] > 0}]
      set driver [$clock_net getFirstOutput]
      set on_leaf [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
    }
    if {!($on_port && ![$inst isDoNotTouch]) && !($on_leaf && [$inst isDoNotTouch])} {
      lappend spare_faults "$name dont_touch [$inst isDoNotTouch], clock on [expr {$on_leaf ? {a leaf} : $on_port ? {the port} : {no clock}}]"
    }
  } elseif {![$inst isDoNotTouch]} {
    lappend spare_faults "$name not dont_touch"
  }
}
set cluster_ids [lsort -unique -integer [lmap key [dict keys $clusters] {lindex [split $key .] 0}]]
set cluster_count [llength $cluster_ids]
dict for {kind spec} $spare_kinds {
  set per_cluster [lindex $spec 1]
  if {[dict get $kind_counts $kind] != $cluster_count * $per_cluster} {
    lappend spare_faults "[dict get $kind_counts $kind] $kind, settings give $per_cluster in each of $cluster_count clusters"
  }
}
if {!$cluster_count} {
  lappend spare_faults "no spare clusters"
}

# worst distance from a logic cell to its nearest spare of each kind, over bins of the distance limit
set bin $spare_distance_limit
set bins {}
foreach spare $spares {
  lassign $spare kind x y
  dict lappend bins $kind,[expr {int($x / $bin)}],[expr {int($y / $bin)}] [list $x $y]
}
set worst {}
dict for {kind spec} $spare_kinds {
  dict set worst $kind [list 0.0 ""]
}
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set box [box_microns [$inst getBBox]]
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set column [expr {int($x / $bin)}]
  set line [expr {int($y / $bin)}]
  dict for {kind spec} $spare_kinds {
    set nearest 1e9
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key $kind,[expr {$column + $dx}],[expr {$line + $dy}]
        if {[dict exists $bins $key]} {
          foreach point [dict get $bins $key] {
            set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
          }
        }
      }
    }
    # beyond the neighbouring bins the distance is over the limit, and is measured on every spare
    if {$nearest > $bin} {
      foreach spare $spares {
        lassign $spare spare_kind spare_x spare_y
        if {$spare_kind eq $kind} {
          set nearest [expr {min($nearest, hypot($spare_x - $x, $spare_y - $y))}]
        }
      }
    }
    if {$nearest > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $nearest [$inst getName]]
    }
  }
}
# Spare flops move beside their clock leaf in the tree stage, so the reach rule holds for the gates only.
set far {}
dict for {kind entry} $worst {
  lassign $entry distance name
  if {$distance >= 1e9} {
    lappend far "no $kind"
  } elseif {$kind eq "flop"} {
    continue
  } elseif {$distance > $spare_distance_limit} {
    lappend far [format "%s %.1f um from %s" $kind $distance $name]
  }
}

# spares by region: node band, between the macro rows, open area
set regions {node_band 0 macro_channels 0 open_area 0}
foreach spare $spares {
  lassign $spare kind x y
  if {$x >= $band_west - $node_band_margin && $x <= $band_east + $node_band_margin} {
    dict incr regions node_band
  } elseif {$x < $window_west || $x > $window_east} {
    dict incr regions macro_channels
  } else {
    dict incr regions open_area
  }
}
puts "INFO spares by kind: [join [lmap {kind count} $kind_counts {list $kind $count}] {, }]"
puts "INFO spares worst distance (um): [join [lmap {kind entry} $worst {
  expr {[lindex $entry 0] < 1e9 ? [format {%s %.1f} $kind [lindex $entry 0]] : "$kind none"}
}] {, }]"
puts "INFO spares used: [expr {[dict size $spares_used] ? [join [lmap {kind where} $spares_used {
  string cat $kind " " [llength $where] " (" [join [lsort -dictionary $where] " "] ")"
}] {, }] : "none"}]"
puts "INFO spares left by kind: [join [lmap {kind count} $kind_counts {
  list $kind [expr {$count - ([dict exists $spares_used $kind] ? [llength [dict get $spares_used $kind]] : 0)}]
}] {, }]"
puts "INFO spares by region: node band [dict get $regions node_band], macro channels [dict get $regions macro_channels], open area [dict get $regions open_area]"
set worst_distance [tcl::mathfunc::max {*}[lmap {kind entry} $worst {
  if {$kind eq "flop"} continue
  lindex $entry 0
}]]
result spares [expr {![llength $spare_faults] && ![llength $far]}] \
  [format "%d clusters, %d spares, worst distance of a gate %s of %.0f um; %s" $cluster_count [llength $spares] \
    [expr {$worst_distance < 1e9 ? [format "%.1f um" $worst_distance] : "unbounded"}] $spare_distance_limit \
    [join [lrange [concat $spare_faults $far] 0 3] ", "]]

# scan chains, traced from scan_in through buffers to scan_out
proc clock_port {net} {
  global clock_of_net
  set start $net
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  set port ""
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
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_of_net($start) $port
  return $port
}

# the SI pins and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# spare flops stay off the chains until a fix stitches them in
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set chained 0
set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected_clock [expr {$chain < 15 ? "clk" : "cfg_clk"}]
  set net [[$block findBTerm scan_in[$chain]] getNet]
  set length 0
  set clocks {}
  set last ""
  set ended ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    set flops {}
    foreach load $loads {
      if {[string match scan_out* [$load getName]]} {
        set ended [$load getName]
      } else {
        lappend flops [$load getInst]
      }
    }
    if {$ended ne "" || [llength $flops] != 1} {
      break
    }
    set last [lindex $flops 0]
    incr length
    dict set clocks [clock_port [[$last findITerm CLK] getNet]] 1
    set net [[$last findITerm QN] getNet]
  }
  incr chained $length
  lappend chain_lengths $length
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ended' after $length flops"
  } elseif {[dict keys $clocks] ne [list $expected_clock]} {
    lappend chain_faults "chain $chain clocked by [dict keys $clocks]"
  }
}
result scan_chains [expr {![llength $chain_faults] && $chained == $scan_flops}] \
  "16 chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops, $chained of $scan_flops scan flops, $spare_flops spare flops left out; [join [lrange $chain_faults 0 3] ", "]"

# routing layers in the flow settings
result routing_layers [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] \
  "signal routing $min_routing_layer to $max_routing_layer, with M1 inside the cells"

# Vt mix
source scripts/vt_mix.tcl
result slvt_share [expr {$slvt_share <= $slvt_share_limit}] $vt_summary

if {$failures} {
  puts "flow check: $failures failed"
  exit 1
}
puts "flow check: all passed"
