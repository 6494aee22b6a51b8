# clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift with the reset synchronisers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
set tester_budget 3000

# clk: scan chains 0 to 14
set outside [at_mean_arrival clk]
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_inputs [get_ports scan_in[$chain]]
  lappend scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$outside -max $tester_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $tester_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# clk: functional ports and reset, held steady by the tester
set main_inputs [get_ports {rst_n rec_valid rec_data[*] xlt_ready fill_req_ready fill_rsp_valid fill_rsp_tag[*] fill_rsp_error fill_rsp_data[*] node_in[*]}]
set main_outputs [get_ports {rec_ready xlt_valid xlt_data[*] fill_req_valid fill_req_tag[*] fill_req_addr[*] fill_rsp_ready node_out[*]}]
set_input_delay {*}$outside -max $tester_budget $main_inputs
set_input_delay {*}$outside -min 0 $main_inputs
set_output_delay {*}$outside -max $tester_budget $main_outputs
set_output_delay {*}$outside -min 0 $main_outputs
# scan_mode bypasses the synchroniser stages, so their removal from the reset input is not checked
set_false_path -hold -from [get_ports rst_n] -to [get_cells *u_main_reset_sync*stage*]

# cfg_clk: scan chain 15
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max $tester_budget [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $tester_budget [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# cfg_clk: AXI4-Lite and reset, held steady by the tester
set cfg_inputs [get_ports {cfg_rst_n axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set cfg_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$outside -max $tester_budget $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $tester_budget $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs
# scan_mode bypasses the synchroniser stages, so their removal from the reset input is not checked
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells *u_cfg_reset_sync*stage*]
