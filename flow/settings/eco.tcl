# reordering revision on the routed database
set eco_prefix u_core.u_window.u_hold_match.
set eco_tag_bits {0 1 2 3}
set eco_flop_cell SDFHx1_ASAP7_75t_L

# hold of the paths that the change makes
set eco_hold_margin 10.0
set eco_hold_passes 4

# The detailed route can be tried on the kept wires first, for this many iterations, in a session of its own.
# On this block the incremental router left 751 and then 682 spacing markers around the first route's patch
# metal in the hold ECO, 844 at 40% of its first iteration on the change, and on the signed-off base 1,478 at 60%
# after 7.5 minutes of pin access (runs/eco-01). It is therefore not tried (0), and every signal net is routed
# again from its guides; with a count above 0, that route follows only if markers remain or a pin has no
# access point (DRT-1231).
set eco_incremental_iterations 0
