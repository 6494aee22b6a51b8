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
# Hold is repaired after the tree and again after routing, so global route leaves it (runs/route-03).
set grt_hold_repair 0

# post-route repair
set route_hold_buffer_percent 1
