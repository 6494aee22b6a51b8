# repairs of the hold ECO on the extracted wires
# A buffer tree of the set-state valid clear came out of the first route with 379 ps of slew at FF on its loads
# (runs/route-09), so slew and capacitance are repaired ahead of hold, with some margin against sign-off's own
# extraction.
set route_slew_margin 10
set route_cap_margin 10
