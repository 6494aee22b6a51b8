eco-05: ECO route passes that keep the clock wires
=================================================

Start: the build of route-08 (release 1.2, commit 9d6dc29), copied to a work folder. In release 1.2 each incremental route pass removed the wires of the 184 clock nets that carry the tree's non-default rule and routed them again, because kept, they read as spacing markers against the rails (runs/eco-04). The base's hold ECO took 48 minutes for two delay cells, and the revision's change 50. The trials below ran at 14 threads unless noted, on the placed databases that the stages write before they route (``6_route_eco_placed.odb`` of the hold ECO, ``6_eco_placed.odb`` of the revision, ``6_metal_placed.odb`` of the metal fix of runs/metal-01), with ``flow/scripts/route_pass.tcl`` in its several modes. Several ran side by side on the loaded machine, so their minutes are upper bounds.

Release 1.2, for comparison
---------------------------

The hold ECO's one pass of route-08, from its log::

    [INFO DRT-0199]   Number of violations = 959.
    [INFO DRT-0199]   Number of violations = 153.
    [INFO DRT-0199]   Number of violations = 76.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:44:27, elapsed time = 00:43:28, memory = 22612.83 (MB), peak = 26729.35 (MB)

The new ECO count (``scripts/eco_count.tcl``, ``make route-eco-count``) on route-08's databases before and after the hold ECO fails, as it should::

    nets_rerouted_clock 136
    nets_rerouted_own 4
    nets_rerouted_other 70
    FAIL: 136 clock nets routed again without gaining a sink (clknet_0_cfg_clk, clknet_0_cfg_clk_regs, clknet_0_clk, ...)

(184 clock wires were removed and routed again; 48 came back with the same shapes. Its first version compared the wires' encoding and read 156 clock nets and 76 others.) The revision of route-08 against its base: the changed leaf ``clknet_leaf_103_clk_regs`` reached its 20 registers at 488.0 to 546.7 ps at SS in the base and its 24 at 495.2 to 556.3 ps in the revision, and the worst path's launch clock (``u_core.u_tracker.install_bank_set[1]_reg``, slack +14.9 and +14.7 ps) arrived at 464.3 and 464.4 ps (``scripts/clock_arrivals.tcl``).

Every net held
--------------

Each net with wires was made a special net of its own shapes (vias at their origins, checked equal to the wire's via boxes on four nets) without its rule and guides, its wire detached, and the nets without wires routed; afterwards the wires, rules and guides were put back. The router's writer then crashed (signal 11 in ``dbITerm::setAccessPoint``) on the access points that the first route had stored for pins it had not accessed, and clearing those of the held nets' pins cured it.

- Hold ECO: 4 nets, clean after iteration 0 in 9 seconds of detailed routing (4.9 GB peak, 1.6 minutes in all), and the count gave 4 nets routed again, none of them a clock net.
- Metal fix: 20 nets, clean in four iterations. Its sign-off failed ``routing`` on four corner-spacing markers between new wires and held ones (``_04715_`` and ``metal_eco_axi_rresp_1_middle_n`` on M2, for one). The router does not judge corner spacing against special wiring. ``drt::check_drc`` in a session of its own on the written database finds them, while in the routing session it sees the held nets as the router does and finds none.
- The check after each pass (``flow/scripts/route_check.tcl``) then failed the metal fix's passes on 4, 2 and 1 markers, each time against another held neighbour of the nets routed again; with the 496 signal nets along the new routes released as well, it found 52. The hold ECO's pass, with the 7 nets over its two cells released, left 5 such markers around ``net10202``.
- Revision: the 275 nets of the change left 720, 156, 101, 48, 37, 33 and finally 26 markers in ten iterations; with the 445 signal nets over the 151 changed cells also released (720 nets), iteration 0 left 1,894; with every signal net within 2 um of them released (3,553 nets), 3,340.

Holding every net keeps every wire, but the router cannot be relied on for the rules against the held wiring, and releasing neighbours only moves the edge.

Only the clock nets held
------------------------

Clock nets held as above and every signal net kept as a routed net: the revision's first iteration took 9.5 minutes and left 3,459 markers (shorts and end-of-line keep-out on M2 to M4, across the block) with the access points of every pin cleared, and 4,352 with only the held nets' cleared. This mode was dropped.

Rule lifted, nothing held
-------------------------

Every net kept as a routed net, with the non-default rule of every kept net lifted for the pass and put back after it, so that the kept clock wires are judged by the rules they were routed to:

- Hold ECO (8 threads, beside other runs): 10 markers after iteration 0, against 959 with the rule (the run was stopped in iteration 1 to free memory). In the stage itself (``make gds`` on main, 14 threads, beside the CI run), the same two delay cells routed clean in one pass with no marker after iteration 0: detailed routing 7.5 minutes, the stage 16.7 minutes and 25.1 GB peak, against 52.4 minutes for release 1.2's stage. ``make route-eco-count`` then gave 4 nets of the change's own, no clock net and no other net (PASS), ``make base-digest-check`` passed, and the final timing read +14.86 ps setup and +11.08 ps hold.
- Revision (14 threads, partly beside a sign-off run): 1,413, 123, 71 and 0 markers after iterations 0 to 3, against 2,632 after iteration 0 in eco-04 with the clock wires removed. Pin access took about 6 minutes and detailed routing 24.9 (iteration 0 9.8, iteration 1 12.3); 32 minutes in all, 25.9 GB peak.

The router writes every wire of the block back. The wires of the 184 nets with a rule lost the rule's marks in their encoding, so the count first read all of them as routed again although their shapes are equal (the rule sets double spacing only, not width: ``clknet_0_clk_regs`` has the same 29 shapes, in 173 entries against 196). The count now compares each wire's sorted shapes. With it, the revision against its base::

    cells_added 150
    cells_resized 1
    nets_rerouted_clock 3
    nets_rerouted_own 274
    nets_rerouted_other 45
    FAIL: 2 clock nets routed again without gaining a sink (clknet_3_3__leaf_u_core.u_lookup.u_set_state.g_group\[29\].group_clk, clknet_3_7__leaf_u_core.u_lookup.u_set_state.g_group\[2\].group_clk)

The third clock net is the leaf that gains the four flops. The check after the pass found 47 markers between two nets over the area of the routed nets (31 corner spacing on M2 to M4 and 16 end-of-line keep-out), which the router had not reported, some of them between nets that the pass did not touch (``net12020`` and ``u_core.match_id[20]``). The same check over the same area of release 1.2's signed-off base reports 45 (30 corner spacing, 15 end-of-line keep-out), which its sign-off did not fail, so most or all of the 47 stand in the base too. The check now compares with a run on the placed change, and it is run only when the pass holds nets: over the revision's area it took 29.8 GB, and beside a route pass it drove the machine out of memory (the kernel stopped the base's hold ECO pass).

This is the mode that ``route_passes.tcl`` now uses (``route_pass_hold none``), because it is the only one in which the router judges every rule that it judges in the first route. It is not yet fit for the release of the revision: a clock net that the router rips up in a marker is routed again, and the ECO count fails on it, as on the two leaves above.

Not run
-------

The revision's stage was not run with the final mode (only its pass, above), and no sign-off of the base, the revision or the fix was made with it. The revision's arrivals at its changed leaf and worst launch with the final mode are left to the run that fixes its clock leaves.
