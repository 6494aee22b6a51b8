# layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# global and detailed route
set grt_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set drt_end_iteration 64
# The filler placer needs fillers of each Vt that the rows hold (DPL-0050 with LVT fillers alone).
set filler_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
# Hold is repaired again on global-route parasitics, to the hold ECO's margin plus 4 ps. Against the extracted
# wires of runs/route-06, hold at FF moved by -4.9 ps at the 1st percentile of endpoints (median -0.4 ps), and a
# 14 ps margin there would have left 4 endpoints short of 10 ps once extracted, none short of 5 ps (runs/hold-02).
set grt_hold_margin 14
set grt_hold_buffer_percent 2

# post-route repair
set route_hold_buffer_percent 1
