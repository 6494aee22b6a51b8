# reordering revision on the routed database
set eco_prefix u_core.u_window.u_hold_match.
set eco_tag_bits {0 1 2 3}
set eco_flop_cell SDFHx1_ASAP7_75t_L

# hold of the paths that the change makes
set eco_hold_margin 10.0
set eco_hold_passes 4

# The change's nets are routed on the kept wires in passes of this many iterations, each in a session of its own
# from the placed change (flow/scripts/route_pass.tcl). A pass also routes again every net that an earlier pass
# named in a marker or in DRT-1231 (runs/eco-04). If no pass routes clean, every signal net is routed again from
# its guides.
set eco_incremental_iterations 10
set eco_incremental_passes 3
