set corners {ss ff}
source flow/scripts/load.tcl
source flow/settings/hold.tcl
source flow/scripts/hold_repair.tcl
read_db $::env(FLOW_INPUT)
set ::flow_scan_free 1
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] -capacitance [lindex $wire_rc_clock 1]
set_dont_use $place_dont_use
set_dont_use [get_lib_cells -filter "name !~ ICG*" */*_ASAP7_75t_R]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min > $reports/cts_pre_hold.txt
report_tns -min >> $reports/cts_pre_hold.txt

# hold at both corners, keeping the setup slack
set endpoints [hold_endpoints $hold_margin]
set buffers [hold_buffer_count]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use $hold_delay_cells
set report [open $reports/cts_hold.txt w]
puts $report "hold endpoints short of $hold_margin ps: $endpoints before repair,\
 [hold_endpoints $hold_margin] after; delay cells added [expr {[hold_buffer_count] - $buffers}]"
close $report
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max > $reports/cts_timing.txt
report_tns >> $reports/cts_timing.txt
report_worst_slack -min >> $reports/cts_timing.txt
report_tns -min >> $reports/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $reports/cts_timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
tee -file $reports/cts_area.txt -quiet {report_design_area}
report_cell_usage -file $reports/cts_cells.txt
global_connect
write_db $::env(FLOW_OUTPUT)
