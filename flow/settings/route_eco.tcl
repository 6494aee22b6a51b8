# hold ECO on the routed database
# The margin covers the flow's single extraction against sign-off's corner RC (-41.6 ps here against -43.8 ps
# in sign-off on the reset input, runs/signoff-04) and the reroute of the nets that the repair changes.
set route_hold_margin 10
# With no setup margin, one HB4 went on the xlt_ready load tree for a 10 ps hold fix and took 570 endpoints
# to -62.5 ps at SS (runs/route-05). An HB4 adds about 100 ps at SS.
set route_hold_setup_margin 100
# the reset inputs reach only the synchronisers' set pins, whose removal is not checked, so none needs delay cells
set reset_hold_pins {}
set reset_hold_margin 10
set reset_delay_cell HB4xp67_ASAP7_75t_L
set reset_delay_max 8
# the SLVT twin of the cfg_clk delay buffer, for the match on extracted wires (flow/scripts/clock_rematch.tcl)
set match_fast_buffer BUFx4_ASAP7_75t_SL
# The change is routed on the kept wires in passes, as in the revision's layout stage (eco_incremental_iterations).
# A pass that stops on a pin without access points adds that pin's net and starts again, so the stage allows six.
set route_eco_iterations 10
set route_eco_passes 6
