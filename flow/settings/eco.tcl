# reordering revision on the routed database
set eco_prefix u_core.u_window.u_hold_match.
set eco_tag_bits {0 1 2 3}
set eco_flop_cell SDFHx1_ASAP7_75t_L

# hold of the paths that the change makes
set eco_hold_margin 10.0
set eco_hold_passes 4

# The detailed route runs on the kept wires first, in passes of this many iterations, each in a session of its
# own from the placed change. The wires of the change's nets are removed by the stage; a pass also removes those
# of the clock nets with a non-default rule, whose kept wires the router reads as spacing markers against the
# rails (639 of the 776 markers after two iterations), and of every net that an earlier pass named in a marker or
# in DRT-1231 (runs/eco-04). Earlier tries without the second removal left 1,478 markers at 60% of the first
# iteration (runs/eco-01) and stopped on DRT-1231 in the third (runs/eco-03). If no pass routes clean, every
# signal net is routed again from its guides.
set eco_incremental_iterations 10
set eco_incremental_passes 3
