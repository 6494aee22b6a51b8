set corners {ss ff}
source flow/scripts/load.tcl
source flow/settings/hold.tcl
source flow/settings/route_eco.tcl
source flow/scripts/hold_repair.tcl
read_db $::env(FLOW_INPUT)
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
set_dont_use $place_dont_use
set_dont_use [get_lib_cells -filter "name !~ ICG*" */*_ASAP7_75t_R]
set_propagated_clock [all_clocks]

# global route
# Setup is not repaired here: with every move routed again the repair made no progress in 20 minutes, and
# repair_design left a buffer that detailed placement could not legalise (runs/route-01).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_pre_repair.txt
report_worst_slack -min >> $reports/grt_pre_repair.txt

# Hold at both corners on global-route parasitics, so that the routed database has few misses left for the
# hold ECO. The reset inputs get their delay cells here too.
global_route -start_incremental
# insert_buffer legalises the delay cell that it places, and crashed in the detailed placer (SIGFPE in
# pointOffMacro) when the placer had not yet run in the session; on the legal placement this moves nothing
detailed_placement
set report [open $reports/grt_hold.txt w]
set endpoints [hold_endpoints $grt_hold_margin]
set buffers [hold_buffer_count]
unset_dont_use $hold_delay_cells
reset_delay_cells $report
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $route_hold_setup_margin \
  -max_buffer_percent $grt_hold_buffer_percent
set_dont_use $hold_delay_cells
puts $report "hold endpoints short of $grt_hold_margin ps: $endpoints before repair,\
 [hold_endpoints $grt_hold_margin] after; delay cells added [expr {[hold_buffer_count] - $buffers}]"
close $report
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt
estimate_parasitics -global_routing

check_antennas -report_file $reports/grt_antenna.txt
report_worst_slack -max > $reports/grt_timing.txt
report_tns >> $reports/grt_timing.txt
report_worst_slack -min >> $reports/grt_timing.txt
report_tns -min >> $reports/grt_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $reports/grt_timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
tee -file $reports/grt_area.txt -quiet {report_design_area}
global_connect
write_guides $::env(FLOW_GUIDES)
write_db $::env(FLOW_OUTPUT)
