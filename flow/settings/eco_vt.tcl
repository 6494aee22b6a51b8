# setup of the paths through the reordering change on the routed database (flow/scripts/eco_vt.tcl)
# Target slack at SS through the new cells on extracted wires. The flow's extracted timing equalled the
# sign-off's worst setup slack of the base (+15.8 ps in both, runs/signoff-06), so the target needs no
# correlation margin; 10 ps keeps the change off the base's worst paths by that much.
set eco_setup_margin 10.0
# rounds of swaps, each over every failing path through the new cells
set eco_vt_rounds 6
