# Hold ECO on the routed, filled database with the extracted parasitics of the post-route stage. It starts
# from the written database, because extraction drops the router's patch metal from the one in memory.
set corners {ss ff}
source flow/scripts/load.tcl
source flow/settings/hold.tcl
source flow/settings/route_eco.tcl
source flow/settings/route_eco_repair.tcl
source flow/scripts/hold_repair.tcl
source flow/scripts/route_passes.tcl
read_db $::env(FLOW_INPUT)
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
set_dont_use [get_lib_cells -filter "name !~ ICG*" */*_ASAP7_75t_R]
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
source flow/scripts/clock_rematch.tcl

report_worst_slack -max > $reports/route_eco_before.txt
report_tns >> $reports/route_eco_before.txt
report_worst_slack -min >> $reports/route_eco_before.txt
report_tns -min >> $reports/route_eco_before.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/route_eco_before.txt

# cells before the ECO, without the fillers
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]

set report [open $reports/route_eco.txt w]

# slew and capacitance on the extracted wires
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
puts $report "slew or capacitance misses: $electrical_before before repair,\
 [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] after"

set endpoints [hold_endpoints $route_hold_margin]
set buffers [hold_buffer_count]
unset_dont_use $hold_delay_cells
reset_delay_cells $report

# The remaining hold misses. Hold repair checks setup only against the slack that it needs, and then inserts a
# whole delay cell, so the setup margin is an HB4's delay.
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_hold_setup_margin \
  -max_buffer_percent $route_hold_buffer_percent
set_dont_use $hold_delay_cells
puts $report "hold endpoints short of $route_hold_margin ps: $endpoints before repair,\
 [hold_endpoints $route_hold_margin] after; delay cells added [expr {[hold_buffer_count] - $buffers}]"

# only the new cells move
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new, resized or moved cells, and the wires of their nets
set changed 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  lappend route_pass_cells $name
  puts $report "changed [$inst getName] [[$inst getMaster] getName]"
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts $report "cells new or changed: $changed, nets routed again: [dict size $changed_nets]"
dict for {name net} $changed_nets {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The change is routed on the kept wires, in the passes of the revision's layout stage. A full route from the
# guides is the fallback.
set output_root [file rootname $::env(FLOW_OUTPUT)]
if {!$changed} {
  set route_path "none, no cell changed"
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  write_db $::env(FLOW_OUTPUT)
} else {
  global_connect
  set placed ${output_root}_placed.odb
  write_db $placed
  lassign [route_in_passes $placed $::env(FLOW_OUTPUT) {} $route_eco_iterations $route_eco_passes \
    $reports ${output_root}_incremental] outcome passes reroute lines
  foreach line $lines {
    puts $report "incremental $line"
  }
  if {$outcome eq "clean"} {
    set route_path "incremental in $passes passes, [llength $reroute] nets routed again besides the change's"
  } else {
    set route_path "from guides, after the incremental route failed in $passes passes"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set drc_report $reports/route_eco_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $drt_end_iteration -verbose 1
    check_antennas -report_file $reports/route_eco_antenna.txt
    set markers [drc_marker_count $drc_report]
    if {$markers != 0 || [ant::antenna_violation_count]} {
      puts $report "detailed route $route_path: $markers markers, [ant::antenna_violation_count] antenna violations"
      close $report
      error "route_eco: $markers markers, [ant::antenna_violation_count] antenna violations after the route from the guides"
    }
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
    write_db $::env(FLOW_OUTPUT)
  }
}
puts $report "detailed route: $route_path"
close $report
puts "route_eco: detailed route $route_path"
