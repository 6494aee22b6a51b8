# layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# global and detailed route
set grt_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set drt_end_iteration 64
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# Hold is repaired after the tree, bounded in iterations (flow/settings/cts.tcl); global route does not
# repair it again in this pass, so the routed misses are measured as they stand (runs/route-03).
set grt_hold_repair 0

# post-route repair
set route_hold_buffer_percent 1
