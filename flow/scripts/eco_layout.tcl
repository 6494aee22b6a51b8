set corners {ss ff}
source flow/scripts/load.tcl
source flow/settings/hold.tcl
source flow/settings/eco.tcl
source flow/scripts/route_passes.tcl
read_db $::env(FLOW_INPUT)
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
set_dont_use [get_lib_cells -filter "name !~ ICG*" */*_ASAP7_75t_R]
set db [ord::get_db]
set block [ord::get_db_block]
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
set detailed [expr {![info exists ::env(ECO_DETAILED_ROUTE)] || $::env(ECO_DETAILED_ROUTE)}]
set output_root [file rootname $::env(FLOW_OUTPUT)]

# names in the database keep the netlist's escaped brackets
proc indexed {name index} {
  return "$name\\\[$index\\\]"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name not found"
  }
  return $inst
}

proc output_net {inst_name} {
  return [[[find_inst $inst_name] findITerm QN] getNet]
}

set new_cells {}
set is_new [dict create]
proc add_cell {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name"
  }
  lappend ::new_cells $cell
  dict set ::is_new $cell 1
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

# gate on the given pins, driving a new net named after it
proc add_gate {master name inputs} {
  set cell [add_cell $master $name]
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
  }
  set net [add_net ${name}_net]
  [$cell findITerm Y] connect $net
  return $net
}

# Equality (or difference) of two bits, each given as a net and whether that net carries the bit inverted.
proc compare_bit {name equal first first_inverted second second_inverted} {
  set xnor [expr {($first_inverted == $second_inverted) == $equal}]
  return [add_gate [expr {$xnor ? "XNOR2x2_ASAP7_75t_L" : "XOR2x2_ASAP7_75t_L"}] $name [list A $first B $second]]
}

# legalise the new and resized cells with every other cell locked
proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::is_new $inst] || [[$inst getMaster] getName] ne [lindex [dict get $::start [$inst getName]] 0]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc new_cell_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {$iterm ne "NULL" && [dict exists $::is_new [$iterm getInst]]}]
}

proc worst_slack {delay corner pins} {
  if {![llength $pins]} {
    return ""
  }
  set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc timing_summary {label} {
  set line [list $label]
  foreach delay {max min} {
    lappend line [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
    lappend line [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
  }
  set slacks [lmap path [find_timing_paths -path_delay min -corner ff] {get_property $path slack}]
  lappend line [format %.1f [tcl::mathfunc::min {*}$slacks]]
  return $line
}

proc through_summary {label} {
  return [list $label [worst_slack max ss $::new_pins] [worst_slack min ss $::new_pins] [worst_slack min ff $::new_pins]]
}

# start timing, on the extracted parasitics where they are given
set timing {}
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  lappend timing [timing_summary "start, extracted"]
}

# start state, without the fillers
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
estimate_parasitics -placement
lappend timing [timing_summary "start, placement estimate"]
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]

# signals of the change
set valid_flop [find_inst ${eco_prefix}newest_valid_reg]
set bank_set_flops {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend bank_set_flops [find_inst [indexed ${eco_prefix}newest_bank_set $bit]_reg]
}
set hold_cells [lmap inst [$block getInsts] {
  if {![string match ${eco_prefix}* [$inst getName]]} continue
  set inst
}]
set window_depth 0
while {[$block findNet [indexed u_core.u_window.newest_match $window_depth]] ne "NULL"} {
  incr window_depth
}
if {$window_depth < 12 || $window_depth > 20} {
  error "found $window_depth newest_match outputs"
}

# the new flops take the clock leaf that most of the bank and set flops share
set leaf_count [dict create]
foreach flop $bank_set_flops {
  dict incr leaf_count [[[$flop findITerm CLK] getNet] getName]
}
set clock_leaf [find_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]]
set scan_enable [[[lindex $bank_set_flops 0] findITerm SE] getNet]

# the allocation enable as the hold match reads it, behind its placement buffers
set enable_loads [dict create]
foreach inst $hold_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL"} continue
    set root $net
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$root getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set root [[[$driver getInst] findITerm A] getNet]
    }
    if {[$root getName] eq "u_core.alloc_valid"} {
      dict incr enable_loads [$net getName]
    }
  }
}
if {![dict size $enable_loads]} {
  error "no hold match input is driven from u_core.alloc_valid"
}
set enable [find_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_loads] 0]]

# The hold match keeps its cells, and each of its outputs is qualified by a compare of identifier bits 12:9.

# entering identifier bits, from the stage C data register
set enter_tag {}
foreach bit $eco_tag_bits {
  set inverted [output_net [indexed u_core.u_lookup.c_data [expr {9 + $bit}]]_reg]
  lappend enter_tag [add_gate INVx2_ASAP7_75t_L ${eco_prefix}eco_enter_tag_$bit [list A $inverted]]
}

# newest-miss identifier bits, loaded like the bank and set, on QN
set tag_flops {}
set newest_tag {}
foreach bit $eco_tag_bits {
  set flop [add_cell $eco_flop_cell [indexed ${eco_prefix}newest_tag_low $bit]_reg]
  set flop_output [add_net ${eco_prefix}eco_newest_tag_inverted_$bit]
  [$flop findITerm QN] connect $flop_output
  [$flop findITerm CLK] connect $clock_leaf
  [$flop findITerm SE] connect $scan_enable
  set keep [add_gate NOR2x1_ASAP7_75t_L ${eco_prefix}eco_newest_tag_keep_$bit [list A $flop_output B $enable]]
  set load [add_gate AO21x1_ASAP7_75t_L ${eco_prefix}eco_newest_tag_load_$bit [list A1 $enable A2 [lindex $enter_tag $bit] B $keep]]
  [$flop findITerm D] connect $load
  lappend tag_flops $flop
  lappend newest_tag [add_gate BUFx4_ASAP7_75t_L ${eco_prefix}eco_newest_tag_$bit [list A $flop_output]]
}

# entry hold: each tracker compare is qualified at its output, which has slack to spare
for {set tracker 0} {$tracker < 8} {incr tracker} {
  set output [find_net [indexed u_core.u_window.enter_hold $tracker]]
  set driver [$output getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$output getName] has no driver"
  }
  set inputs [list [add_net ${eco_prefix}eco_enter_hold_set_$tracker]]
  $driver disconnect
  $driver connect [lindex $inputs 0]
  foreach bit $eco_tag_bits {
    set tracker_tag [output_net [indexed [indexed u_core.u_tracker.g_entry $tracker].id_q [expr {9 + $bit}]]_reg]
    lappend inputs [compare_bit ${eco_prefix}eco_enter_tag_equal_${tracker}_$bit 1 $tracker_tag 1 [lindex $enter_tag $bit] 0]
  }
  set cell [add_cell AND5x1_ASAP7_75t_L ${eco_prefix}eco_enter_hold_$tracker]
  foreach pin {A B C D E} input $inputs {
    [$cell findITerm $pin] connect $input
  }
  [$cell findITerm Y] connect $output
}

# The newest-miss compares are on the select loop. Each takes the tag compare at the input of its last
# gate with the most setup slack, so that the worst input of that gate gains no gate level.
set qualifying_pins {
  {^AND\d}    {A B C D E} 1
  {^NOR\d}    {A B C D E} 0
  {^OA21x}    {B} 1
  {^OA211x}   {B C} 1
  {^OA31x}    {B} 1
  {^AOI21x}   {B} 0
  {^AOI211x}  {B C} 0
  {^BUF}      {A} 1
  {^INV}      {A} 0
}
set qualified_outputs {}
for {set entry 0} {$entry < $window_depth} {incr entry} {
  set output [find_net [indexed u_core.u_window.newest_match $entry]]
  set driver [$output getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$output getName] has no driver"
  }
  set last [$driver getInst]
  set master [[$last getMaster] getName]
  set best ""
  foreach {pattern pins positive} $qualifying_pins {
    if {![regexp $pattern $master]} continue
    foreach pin_name $pins {
      set pin [$last findITerm $pin_name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      set slack [worst_slack max ss [list [sta::find_pin [$last getName]/$pin_name]]]
      if {$slack ne "" && ($best eq "" || $slack > $best_slack)} {
        set best $pin
        set best_slack $slack
        set sense $positive
      }
    }
    break
  }

  set entry_tag {}
  foreach bit $eco_tag_bits {
    lappend entry_tag [output_net [indexed u_core.u_window.g_entry $entry].[indexed static_q [expr {90 + $bit}]]_reg]
  }
  set equal [expr {$best eq "" || $sense}]
  set compare {}
  foreach bit $eco_tag_bits pin {A B C D} {
    lappend compare $pin [compare_bit ${eco_prefix}eco_newest_tag_compare_${entry}_$bit $equal \
      [lindex $newest_tag $bit] 1 [lindex $entry_tag $bit] 1]
  }
  if {$equal} {
    set compare [add_gate AND4x1_ASAP7_75t_L ${eco_prefix}eco_newest_tag_match_$entry $compare]
    set gate AND2x2_ASAP7_75t_L
  } else {
    set compare [add_gate OR4x1_ASAP7_75t_L ${eco_prefix}eco_newest_tag_mismatch_$entry $compare]
    set gate OR2x2_ASAP7_75t_L
  }

  # a last gate without such an input gets the compare after it
  if {$best eq ""} {
    set set_match [add_net ${eco_prefix}eco_newest_match_set_$entry]
    $driver disconnect
    $driver connect $set_match
    set cell [add_cell $gate ${eco_prefix}eco_newest_match_$entry]
    [$cell findITerm A] connect $set_match
    [$cell findITerm B] connect $compare
    [$cell findITerm Y] connect $output
    lappend qualified_outputs $entry
    continue
  }
  set qualified [add_gate $gate ${eco_prefix}eco_newest_match_$entry [list A [$best getNet] B $compare]]
  $best disconnect
  $best connect $qualified
}

# Scan: the four flops go into the chain after a hold-match flop whose output drives the next scan input
# directly, so that no hold buffer of the chain lies between them.
set link ""
set candidates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat $bank_set_flops [list $valid_flop]]]
foreach inside {1 0} {
  foreach flop $candidates {
    set scan_loads [lmap pin [[[$flop findITerm QN] getNet] getITerms] {
      if {[[$pin getMTerm] getName] ne "SI"} continue
      set pin
    }]
    if {[llength $scan_loads] != 1} continue
    set next [[lindex $scan_loads 0] getInst]
    if {$inside && ($next ni $candidates || [[$next findITerm CLK] getNet] ne $clock_leaf)} continue
    set link [list $flop [lindex $scan_loads 0]]
    break
  }
  if {$link ne ""} break
}
if {$link eq ""} {
  error "no hold-match flop drives a scan input directly"
}
lassign $link scan_before scan_after_pin
set scan_net [[$scan_before findITerm QN] getNet]
foreach flop $tag_flops {
  [$flop findITerm SI] connect $scan_net
  set scan_net [[$flop findITerm QN] getNet]
}
set scan_after [$scan_after_pin getInst]
$scan_after_pin disconnect
$scan_after_pin connect $scan_net

# chain and position of the insertion, traced back to its scan input
set position 0
set chain ""
set net [[$scan_before findITerm SI] getNet]
for {set step 0} {$step < 20000 && $chain eq ""} {incr step} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> chain]} break
  }
  if {$chain ne ""} break
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} break
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr position
    set net [[$inst findITerm SI] getNet]
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$inst findITerm A] getNet]
  } else {
    break
  }
}
if {$chain eq ""} {
  error "scan input of [$scan_before getName] does not trace back to a scan_in port"
}

# new cells start at the mean of the cells they connect to
for {set pass 0} {$pass < 3} {incr pass} {
  foreach cell $new_cells {
    set xs {}
    set ys {}
    foreach pin [$cell getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net eq $clock_leaf || $net eq $scan_enable} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell || (!$pass && [dict exists $is_new $inst])} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    $cell setPlacementStatus PLACED
  }
}

place_new_cells
check_placement -verbose
estimate_parasitics -placement
set new_pins [lmap cell $new_cells {
  sta::find_pin [$cell getName]/[expr {[string match SDFH* [[$cell getMaster] getName]] ? "QN" : "Y"}]
}]
lappend timing [timing_summary "ECO placed, placement estimate"]
set through [list [through_summary "ECO placed, placement estimate"]]

# Hold of the new paths. A delay cell goes in front of the first new cell on a failing path, or in front of
# its endpoint where it enters none, so that no path of the base is made slower.
set hold_endpoints [list [sta::find_pin [$scan_after getName]/SI]]
foreach flop $tag_flops {
  lappend hold_endpoints [sta::find_pin [$flop getName]/D] [sta::find_pin [$flop getName]/SI]
}
set hold_buffers {}
set hold_skipped {}
unset_dont_use $hold_delay_cells
for {set pass 0} {$pass < $eco_hold_passes} {incr pass} {
  set targets [dict create]
  foreach corner $corners {
    set paths [find_timing_paths -through $new_pins -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_hold_margin]
    foreach endpoint $hold_endpoints {
      lappend paths {*}[find_timing_paths -to $endpoint -path_delay min -corner $corner -slack_max $eco_hold_margin]
    }
    foreach path $paths {
      set target [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && [new_cell_of $pin]} {
          set target $pin
          break
        }
      }
      dict set targets $target 1
    }
  }
  if {![dict size $targets]} break
  foreach target [dict keys $targets] {
    set iterm [sta::sta_to_db_pin $target]
    set setup_slack [worst_slack max ss [list $target]]
    if {$iterm eq "NULL" || ($setup_slack ne "" && $setup_slack < 2 * $eco_hold_margin)} {
      lappend hold_skipped [get_full_name $target]
      continue
    }
    set name ${eco_prefix}eco_hold_[llength $hold_buffers]
    insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -net [get_nets -of_objects $target] -load_pins $target \
      -buffer_name $name -net_name ${name}_net
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    dict set is_new $buffer 1
    lappend new_cells $buffer
    lappend hold_buffers $buffer
    lappend new_pins [sta::find_pin [$buffer getName]/Y]
  }
  place_new_cells
  estimate_parasitics -placement
}
set_dont_use $hold_delay_cells
set hold_skipped [lsort -unique $hold_skipped]

# Setup through the change is held to the worst slack of the start, so that the change sets no new worst
# path. Only the new cells and the logic cells on the failing paths through them may be resized for it.
set setup_target [expr {max(0.0, $start_setup)}]
set setup_through [worst_slack max ss $new_pins]
if {$setup_through ne "" && $setup_through < $setup_target} {
  set resizable $is_new
  foreach path [find_timing_paths -through $new_pins -path_delay max -corner ss -group_path_count 200 \
      -endpoint_path_count 4 -slack_max $setup_target] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isSequential]} {
        dict set resizable [$iterm getInst] 1
      }
    }
  }
  set frozen [lmap inst [$block getInsts] {
    if {[dict exists $resizable $inst] || [$inst isDoNotTouch]} continue
    set inst
  }]
  foreach inst $frozen {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin $setup_target -sequence sizeup
  foreach inst $frozen {
    $inst setDoNotTouch 0
  }
  place_new_cells
  estimate_parasitics -placement
}
lappend timing [timing_summary "ECO repaired, placement estimate"]
lappend through [through_summary "ECO repaired, placement estimate"]

# cells added, resized or moved against the start
set changes {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start $name]} {
    set kind added
  } else {
    lassign [dict get $start $name] start_master start_location start_orient
    if {$start_master ne $master} {
      set kind resized
    } elseif {$start_location ne [$inst getLocation] || $start_orient ne [$inst getOrient]} {
      set kind moved
    } else {
      continue
    }
  }
  lappend changes [list $kind $name $master]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}

# wires of every net on a changed cell, and of the nets that lost a pin
foreach net [list [$scan_after_pin getNet] [[$scan_before findITerm QN] getNet]] {
  dict set changed_nets [$net getName] $net
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_layout_congestion.rpt

# reports of the placed change
set file [open $reports/eco_layout_cells.txt w]
puts $file [format "%-8s %-24s %s" change master cell]
foreach change [lsort -index 1 $changes] {
  lassign $change kind name master
  puts $file [format "%-8s %-24s %s" $kind $master $name]
}
close $file

set counts [dict create added 0 resized 0 moved 0]
foreach change $changes {
  dict incr counts [lindex $change 0]
}
set summary [list \
  "cells added [dict get $counts added], resized [dict get $counts resized], moved [dict get $counts moved]" \
  "flops added [llength $tag_flops] on [$clock_leaf getName], hold buffers [llength $hold_buffers]" \
  "hold not repaired for want of setup slack: [expr {[llength $hold_skipped] ? [join $hold_skipped {, }] : "none"}]" \
  "newest-miss compares after their last gate: [expr {[llength $qualified_outputs] ? [join $qualified_outputs ,] : "none"}]" \
  "scan chain $chain: newest_tag_low 0 to 3 follow [$scan_before getName] (flop [expr {$position + 1}] from scan_in\[$chain\]) and precede [$scan_after getName]" \
  "nets rerouted [dict size $changed_nets]"]

# Without detailed routing the stage ends here, on the global route and the placement estimate.
global_connect
if {!$detailed} {
  write_db $::env(FLOW_OUTPUT)
  lappend summary "detailed route not run"
} else {
  set placed ${output_root}_placed.odb
  write_db $placed
  set drc_report $reports/eco_layout_drc.rpt
  set route_pass_cells [lmap change $changes {lindex $change 1}]

  lassign [route_in_passes $placed $::env(FLOW_OUTPUT) {} $eco_incremental_iterations \
    $eco_incremental_passes $reports ${output_root}_incremental] outcome passes reroute lines
  lappend summary {*}[lmap line $lines {string cat "incremental " $line}]
  if {$outcome eq "clean"} {
    set route_path "incremental in $passes passes, [llength $reroute] nets routed again besides the change's"
    set markers 0
    set antenna_violations 0
  } else {
    puts "eco_layout: the incremental route failed in $passes passes, so every signal net is routed again from its guides"
    set route_path "from guides, after the incremental route failed in $passes passes"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    file delete $drc_report $::env(FLOW_OUTPUT)
    detailed_route -output_drc $drc_report -droute_end_iter $drt_end_iteration -verbose 1
    set markers [drc_marker_count $drc_report]
    check_antennas -report_file $reports/eco_layout_antenna.txt
    set antenna_violations [ant::antenna_violation_count]
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
    write_db [expr {$markers || $antenna_violations ? "${output_root}_failed.odb" : $::env(FLOW_OUTPUT)}]
  }
  lappend summary "detailed route $route_path: $markers markers, $antenna_violations antenna violations"
}

set file [open $reports/eco_layout.txt w]
puts $file [join $summary \n]
close $file

set file [open $reports/eco_layout_timing.txt w]
puts $file [format "%-34s %10s %10s %10s %10s %10s" state "setup WNS" "setup TNS" "hold WNS" "hold TNS" "hold ff"]
foreach line $timing {
  puts $file [format "%-34s %10s %10s %10s %10s %10s" {*}$line]
}
puts $file ""
puts $file [format "%-34s %10s %10s %10s" "through the new cells" "setup ss" "hold ss" "hold ff"]
foreach line $through {
  puts $file [format "%-34s %10.1f %10.1f %10.1f" {*}$line]
}
puts $file ""
close $file
report_checks -through $new_pins -path_delay max -corner ss -format full_clock_expanded -digits 1 >> $reports/eco_layout_timing.txt
report_checks -through $new_pins -path_delay min -corner ff -format full_clock_expanded -digits 1 >> $reports/eco_layout_timing.txt

if {$detailed && ($markers || $antenna_violations)} {
  puts "eco_layout: $markers DRC markers and $antenna_violations antenna violations remain, see ${output_root}_failed.odb"
  exit 1
}
