source flow/scripts/load.tcl
read_db $::env(FLOW_INPUT)
read_guides $::env(FLOW_GUIDES)

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# markers of every iteration are kept, to show where the router spends its iterations
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $drt_end_iteration -verbose 1
check_antennas -report_file $reports/route_antenna.txt

# fillers follow the post-route repair
write_db $::env(FLOW_OUTPUT)
