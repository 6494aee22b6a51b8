name,figure,value
mrigal_slc,bench_cycles,11661
mrigal_slc,bench_desc_commit_cycles_max,5
mrigal_slc,bench_hit_latency_cycles,6
mrigal_slc,bench_hit_phase_end_ns,8663
mrigal_slc,bench_hit_phase_start_ns,4206
mrigal_slc,bench_hit_throughput_pct,100
mrigal_slc,bench_install_hit_rate_pct,100
mrigal_slc,bench_tracker_busy_hit_rate_pct,100
mrigal_slc,cell_area_um2,8738.01
mrigal_slc,core_area_um2,31046.1
mrigal_slc,die_area_um2,33148
mrigal_slc,excepted_endpoints,10546
mrigal_slc,exceptions,12
mrigal_slc,hold_slack_ns,0.009978
mrigal_slc,max_delays_ns,3.888
mrigal_slc,period_ns,1.111
mrigal_slc,power_mw,97.3251
mrigal_slc,setup_slack_ns,0.020631
mrigal_slc,synth_cells,47360
mrigal_slc,timed_endpoints,45324
mrigal_slc,wire_length_um,558813
mrigal_slc_eco,bench_cycles,11559
mrigal_slc_eco,bench_desc_commit_cycles_max,5
mrigal_slc_eco,bench_hit_latency_cycles,6
mrigal_slc_eco,bench_hit_phase_end_ns,8663
mrigal_slc_eco,bench_hit_phase_start_ns,4206
mrigal_slc_eco,bench_hit_throughput_pct,100
mrigal_slc_eco,bench_install_hit_rate_pct,100
mrigal_slc_eco,bench_tracker_busy_hit_rate_pct,100
mrigal_slc_eco,cell_area_um2,8759.45
mrigal_slc_eco,core_area_um2,31046.1
mrigal_slc_eco,die_area_um2,33148
mrigal_slc_eco,excepted_endpoints,10546
mrigal_slc_eco,exceptions,12
mrigal_slc_eco,hold_slack_ns,0.00781
mrigal_slc_eco,max_delays_ns,3.888
mrigal_slc_eco,period_ns,1.111
mrigal_slc_eco,power_mw,97.4209
mrigal_slc_eco,setup_slack_ns,0.00915
mrigal_slc_eco,synth_cells,47582
mrigal_slc_eco,timed_endpoints,45340
mrigal_slc_eco,wire_length_um,563730
mrigal_slc_metal_eco,bench_cycles,11661
mrigal_slc_metal_eco,bench_desc_commit_cycles_max,5
mrigal_slc_metal_eco,bench_hit_latency_cycles,6
mrigal_slc_metal_eco,bench_hit_phase_end_ns,8663
mrigal_slc_metal_eco,bench_hit_phase_start_ns,4206
mrigal_slc_metal_eco,bench_hit_throughput_pct,100
mrigal_slc_metal_eco,bench_install_hit_rate_pct,100
mrigal_slc_metal_eco,bench_tracker_busy_hit_rate_pct,100
mrigal_slc_metal_eco,cell_area_um2,8738.01
mrigal_slc_metal_eco,core_area_um2,31046.1
mrigal_slc_metal_eco,die_area_um2,33148
mrigal_slc_metal_eco,excepted_endpoints,10546
mrigal_slc_metal_eco,exceptions,12
mrigal_slc_metal_eco,hold_slack_ns,0.009978
mrigal_slc_metal_eco,max_delays_ns,3.888
mrigal_slc_metal_eco,period_ns,1.111
mrigal_slc_metal_eco,power_mw,97.3254
mrigal_slc_metal_eco,setup_slack_ns,0.020631
mrigal_slc_metal_eco,synth_cells,47361
mrigal_slc_metal_eco,timed_endpoints,45324
mrigal_slc_metal_eco,wire_length_um,558965
