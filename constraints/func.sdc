# clocks
create_clock -name clk -period 1111 -waveform {0 555.5} [get_ports clk]
create_clock -name cfg_clk -period 2222 -waveform {0 1111} [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# cfg_clk is divided from clk outside the block and may reach its pin up to 50 ps before or after clk. Paths
# between the two clocks take that phase error on top of the common uncertainty, in both directions.
set phase_error 50
set_clock_uncertainty -from clk -to cfg_clk -setup [expr {35 + $phase_error}]
set_clock_uncertainty -from clk -to cfg_clk -hold [expr {8 + $phase_error}]
set_clock_uncertainty -from cfg_clk -to clk -setup [expr {35 + $phase_error}]
set_clock_uncertainty -from cfg_clk -to clk -hold [expr {8 + $phase_error}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan is held off in functional mode. The flow leaves both inputs free so that shift paths also get hold repair.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# clk: record input
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 445 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -max 445 [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

# clk: translated output
set_input_delay {*}$outside -max 555 [get_ports xlt_ready]
set_input_delay {*}$outside -min 0 [get_ports xlt_ready]
set_output_delay {*}$outside -max 555 [get_ports {xlt_valid xlt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xlt_valid xlt_data[*]}]

# clk: fill port
set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_tag[*] fill_rsp_error fill_rsp_data[*]}]
set fill_outputs [get_ports {fill_req_valid fill_req_tag[*] fill_req_addr[*] fill_rsp_ready}]
set_input_delay {*}$outside -max 500 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 500 $fill_outputs
set_output_delay {*}$outside -min 0 $fill_outputs

# clk: node-return bus
set_input_delay {*}$outside -max 610 [get_ports {node_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {node_in[*]}]
set_output_delay {*}$outside -max 555 [get_ports {node_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {node_out[*]}]

# clk: scan chains 0 to 14
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_inputs [get_ports scan_in[$chain]]
  lappend scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$outside -max 555 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 555 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# clk: reset
# The timer skips asynchronous set arcs by default. They are timed here, so that the assertion from rst_n through
# the synchroniser stages' set pins to every flop and handshake output of the domain is held to one clk cycle from
# the pin, and a fall of rst_n at or before a clk edge blocks every transfer of the domain from the next edge.
set ::sta_preset_clear_arcs_enabled 1
# The release of rst_n at the stages' set pins is asynchronous to clk, so recovery there is only bounded in length.
# The bound keeps both stages released within one cycle, and the second stage samples the 1 that it is set to.
set_max_delay 555 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells *u_main_reset_sync*stage*]
# rst_n has no hold relation to clk, and the synchroniser absorbs a late or early edge. In shift mode the tester
# drives it from the mean arrival of clk, so the flow times that hold in the same database. The late edge is
# launched from a virtual clock without latency, as in functional mode: given on clk with -add_delay, it took the
# reference pin of the early edge and read 416 ps of clock latency against the max-delay bound.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  create_clock -name rst_n_async -period 1111 -waveform {0 555.5}
  set_input_delay -clock rst_n_async -max 0 [get_ports rst_n]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports rst_n]
  # scan_mode bypasses the stages in shift, and in functional mode their removal is asynchronous, so no hold check
  set_false_path -hold -from [get_ports rst_n] -to [get_cells *u_main_reset_sync*stage*]
} else {
  set_input_delay -clock clk 0 [get_ports rst_n]
  # Asynchronous in functional mode, so its paths are bounded to one clk cycle from the pin rather than timed
  # against clk, and have no hold check.
  set_max_delay 1111 -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# cfg_clk: AXI4-Lite
set outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$outside -max 1100 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1100 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# cfg_clk: scan chain 15
set_input_delay {*}$outside -max 555 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 555 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# cfg_clk: reset
# The assertion from cfg_rst_n through the set arcs is held to one cfg_clk cycle, as for rst_n. Its release at the
# stages' set pins is asynchronous to cfg_clk, so recovery there is only bounded in length.
set_max_delay 555 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells *u_cfg_reset_sync*stage*]
# cfg_rst_n has no hold relation to cfg_clk; in shift mode the flow times it as for rst_n
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  create_clock -name cfg_rst_n_async -period 2222 -waveform {0 1111}
  set_input_delay -clock cfg_rst_n_async -max 0 [get_ports cfg_rst_n]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports cfg_rst_n]
  # scan_mode bypasses the stages in shift, and in functional mode their removal is asynchronous, so no hold check
  set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells *u_cfg_reset_sync*stage*]
} else {
  set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
  # asynchronous in functional mode, bounded to one cfg_clk cycle from the pin as for rst_n, and no hold check
  set_max_delay 2222 -from [get_ports cfg_rst_n]
  set_false_path -hold -from [get_ports cfg_rst_n]
}
