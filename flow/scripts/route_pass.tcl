source flow/scripts/load.tcl
source flow/scripts/route_passes.tcl
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# wires of the named nets
set file [open $::env(ROUTE_PASS_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set removed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    puts "route_pass: no signal net $name to route again"
    exit 1
  }
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "route_pass: wires of $removed of [llength $names] named nets removed"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $::env(ROUTE_PASS_DRC) -droute_end_iter $::env(ROUTE_PASS_ITERATIONS) -verbose 1
check_antennas -report_file $::env(ROUTE_PASS_ANTENNA)
set markers [drc_marker_count $::env(ROUTE_PASS_DRC)]
if {$markers != 0 || [ant::antenna_violation_count]} {
  puts "route_pass: $markers markers, [ant::antenna_violation_count] antenna violations"
  exit 1
}

filler_placement $filler_cells
check_placement -verbose
global_connect
write_db $::env(FLOW_OUTPUT)
