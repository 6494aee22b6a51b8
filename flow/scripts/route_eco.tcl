# Hold ECO on the routed, filled database with the extracted parasitics of the post-route stage. It starts
# from the written database, because extraction drops the router's patch metal from the one in memory.
set corners {ss ff}
source flow/scripts/load.tcl
source flow/settings/hold.tcl
source flow/settings/route_eco.tcl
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

proc hold_slack {pin} {
  set worst 1e9
  foreach corner $::corners {
    set path [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {[llength $path]} {
      set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
    }
  }
  return $worst
}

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

# Reset inputs: in shift mode the tester drives rst_n and cfg_rst_n from the mean clock arrival, and the
# first synchroniser stage is clocked after it. Hold repair does not buffer these port paths (it stopped on
# them in every round after the tree), so delay cells go in front of the D pin until the hold has margin.
set report [open $reports/route_eco.txt w]
unset_dont_use $hold_delay_cells
foreach pin_name $reset_hold_pins {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    puts "route_eco: reset pin $pin_name not found"
    exit 1
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set location [$inst getLocation]
  set count 0
  while {[set slack [hold_slack $pin]] < $reset_hold_margin} {
    if {$count == $reset_delay_max} {
      puts "route_eco: $pin_name hold slack [format %.1f $slack] ps after $count delay cells"
      exit 1
    }
    set net [get_nets -of_objects $pin]
    set name [string map {. _ / _ [ _ ] _} $pin_name]_hold_delay
    insert_buffer -buffer_cell $reset_delay_cell -net $net -load_pins $pin -buffer_name $name \
      -net_name ${name}_net -location [list [ord::dbu_to_microns [lindex $location 0]] \
      [ord::dbu_to_microns [lindex $location 1]]]
    incr count
  }
  puts $report "$pin_name: $count x $reset_delay_cell, hold slack [format %.1f $slack] ps"
}

# The remaining hold misses, mostly scan links between leaves. Hold repair checks setup only against the
# slack that it needs, and then inserts a whole delay cell, so the setup margin is an HB4's delay.
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_hold_setup_margin \
  -max_buffer_percent $route_hold_buffer_percent
set_dont_use $hold_delay_cells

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

# new, resized or moved cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  puts $report "changed [$inst getName] [[$inst getMaster] getName]"
}
puts $report "cells new or changed: $changed"
close $report
global_route -end_incremental

# Every net is routed again from its guides. Routed incrementally, the detailed router left 751 spacing
# markers on M1 and M2 after its first pass and 682 after the second, about 15 minutes each, and then stopped
# on the SI pin of an untouched flop that had no access point (DRT-1231).
foreach net [$block getNets] {
  if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $reports/route_eco_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
check_antennas -report_file $reports/route_eco_antenna.txt

filler_placement $filler_cells
check_placement -verbose
global_connect
write_db $::env(FLOW_OUTPUT)
