route-07: the base of release 1.2, with the chains restitched by leaf, hold at global route and spare cells
=========================================================================================================

The base was laid out again with every change of release 1.2 in the flow: the reset inputs' late edge from a virtual clock in the flow's constraints, 54 clusters of spare cells after global placement (``spares.tcl``), the spare flops on the nearest ``clk`` leaf and the chains restitched by leaf after the tree (``spare_clocks.tcl``, ``scan_restitch.tcl``), hold repaired again at global route to 14 ps, and a hold ECO that routes only its change in passes (runs/hold-02). Synthesis, the floorplan and the power grid were reused from the build of release 1.1, whose stamps they matched (the floorplan and grid databases came out byte for byte equal when rebuilt with the new constraints). The stages from placement on ran in one folder with ``make gds`` at the default thread counts (10, and ``ROUTE_THREADS`` 14 for the routes), on the same 15-core machine as the clean run of release 1.1 that took 4 hours 57 minutes.

Two faults were met on the way and fixed before the stages that follow them:

- The tie nets of the spares first took their tie cell's name. A net and an instance of one name make the written netlist illegal Verilog, which the compile of ``make scan-check`` on the tree's database reported (``'spare_tie_c0_hi_0' has already been declared in this scope``). The nets now end in ``_net``, and placement and the tree ran again.
- The first global-route stage stopped with a floating-point exception inside ``insert_buffer``, which legalises the delay cell that it places, in the detailed placer (``dpl::Opendp::pointOffMacro``). The placer had not yet run in that session. ``grt.tcl`` now runs ``detailed_placement`` on the legal placement before the repair, which moves nothing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Notes
   * - placement
     - -0.56 ps
     -
     - 54 spare clusters, 918 spares and 162 tie cells (122.0 um2); flow check passes, worst distance to a spare 19.7 um
   * - tree, before repair
     -
     - -68.22 ps (TNS -32.8 ns)
     - restitch: 9,623 links in one leaf, 640 in one gate, 105 across, 51 buffers removed, 25 s; 54 spare flops on 45 leaves
   * - tree, after repair
     - +39.85 ps
     - +5.83 ps
     - 1,241 endpoints short of 10 ps, 1,721 delay cells added (1,688 ``HB4xp67``), 2.6 minutes
   * - global route
     - +18.65 ps
     - -5.62 ps before repair, +7.96 ps after
     - no overflow; 346 endpoints short of 14 ps, 274 delay cells added, one of them in front of ``rst_n``'s first stage
   * - detailed route, extracted
     - +27.89 ps
     - +10.21 ps
     - 0 violations after 8 iterations, 98 minutes at 14 threads
   * - hold ECO
     - +27.89 ps
     - +10.21 ps
     - 3 SLVT swaps of the ``cfg_clk`` delay buffers, 0 endpoints short of 10 ps, no cell added, nothing routed, 4 minutes

The flow's reports now read as sign-off's do: the worst setup after the tree is a reset path at +40.07 ps against the virtual clock, and no stage reports the -87.85 ps of the reset max-delay paths.

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-06 (release 1.1)
     - route-07
   * - tree: endpoints short of 10 ps before repair
     - 4,677
     - 1,241
   * - tree: delay cells added
     - 5,170 (5,140 ``HB4xp67``), 10 minutes
     - 1,721 (1,688 ``HB4xp67``), 2.6 minutes
   * - global route: endpoints short of the margin
     - not repaired
     - 346 short of 14 ps
   * - global route: delay cells added
     - none
     - 274
   * - hold ECO: endpoints short of 10 ps on extracted wires
     - 163
     - 0
   * - hold ECO: delay cells added, and the route
     - 157, every signal net routed again from the guides in 87.5 minutes
     - none, nothing routed
   * - hold delay cells in the final layout (``HB*``)
     - 5,297, 540.6 um2
     - 1,961, 200.1 um2
   * - cell area before fillers
     - 17,706 um2 (57.0%)
     - 17,488 um2 (56%), with the 122.0 um2 of spares

The hold ECO's extracted-wire check found no endpoint short of its margin, so the 14 ps margin at global route held: the least hold on the extracted wires was 10.21 ps. The reset inputs, which took three delay cells in the hold ECO of route-06, kept 32.1 ps (``rst_n``, one delay cell placed at global route) and 39.3 ps (``cfg_rst_n``, none) of shift-mode hold.

First detailed route
--------------------

The router's log gives, for each iteration, the markers left, by type and layer, and the time:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after
     - Minutes
     - CPU minutes
   * - 0 (optimisation)
     - 21,599
     - 17.2
     - 218
   * - 1
     - 3,834
     - 24.3
     - 298
   * - 2
     - 2,677
     - 19.6
     - 236
   * - 3
     - 62
     - 11.0
     - 124
   * - 4 (guides tiles)
     - 8
     - 9.0
     - 13
   * - 5, 6 (guides tiles)
     - 7, 7
     - 1.8 each
     - 2 each
   * - 7 (stubborn tiles)
     - 0
     - 8.8
     - 109

After iteration 0 the markers were those of route-06 in kind and number (21,413 there): 7,080 end-of-line keep-out markers on M2, 2,954 rechecks on M2 and 2,089 on M3, 1,346 spacing markers on M3 and about 1,200 shorts on M2. The hold cells that the restitch saved did not change this. Iterations 1 and 2 rip up and route every worker again and took 44 minutes for a fall from 3,834 to 2,677, mostly M2 keep-out and M3 spacing, and iteration 3 removed nearly all the rest. The last markers, seven M3 spacing markers, held through three iterations of about two minutes each, and iterations 4 and 7 ran on one or two threads for 9 minutes each (13 and 109 CPU minutes). Global route had no overflow, and its usage was 38.8% on M2, 39.5% on M3, 33.4% on M4 and under 26% above.

The router was also asked for a DRC report after each iteration (``-drc_report_iter_step 1``), so that the markers could be located, but it wrote none, and the final report is empty on a clean route. Where the markers of the first iterations stand was therefore not measured, and no change was made to pin access, padding or layer adjustments. The first route took 98 minutes at 14 threads here, against 121 at 10 threads in route-06 on a slower machine and 64 at 10 threads in route-05.

Correction (route-08): the reports were written, as ``route_drc.rpt-1.rpt`` to ``route_drc.rpt-7.rpt`` in the reports folder, and the paragraph above is wrong on that point. Read with ``scripts/drc_markers.py``, they show what route-08's show: the markers after iterations 1 and 2 spread over the whole logic area, and the seven that outlived iteration 3 all M3 spacing between a signal wire (in one case a clock net) and ``VDD`` or ``VSS``, which in route-08 were each found to touch the M3 pad of a supply via stack.

Sign-off
--------

``make signoff`` was started on this build. The sign-off command on the base gave::

    FAIL  exceptions   2 of 3 items passed, 3300 s
            fail reasons: 2 of 8 exceptions have no reason (a comment of three words or more right above or
            after it, or -comment): set_false_path at constraints/func.sdc:81, set_false_path at constraints/func.sdc:109
    FAIL  clocks       14 of 16 items passed, 3302 s
            fail slew/func/TT: 73.537 ps (at most 60), spare_c23_flop_0/CLK; 4 of 10438 pins over
            fail slew/shift/TT: 73.537 ps (at most 60), spare_c23_flop_0/CLK; 4 of 10438 pins over
    SIGNOFF FAIL mrigal_slc (not signed off): 26 passed; failed: clocks, exceptions

Every other check passed. The figures that it read:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-06 (release 1.1)
     - route-07
   * - setup at SS, TT, FF
     - +15.8, +150.3, +206.1 ps
     - +27.9, +161.9, +214.7 ps
   * - hold at FF, SS
     - +9.3, +14.4 ps
     - +10.2, +21.2 ps
   * - shift setup at SS
     - +5.98 ns
     - +5.90 ns
   * - static drop VDD, VSS
     - 1.13%, 1.16%
     - 1.13%, 1.18%
   * - power at TT on the workload
     - 97.3 mW
     - 97.3 mW
   * - utilisation
     - 57.0%
     - 56.3%
   * - bench, gate-level runs, mutants, coverage
     - pass
     - pass (16, 24, 30 and 20, 100% and 98.2%)

The flow's own final report read +27.89 ps of setup and +10.21 ps of hold, the sign-off's worst setup at SS and worst hold at FF to the hundredth of a picosecond. The project's flow check passed every item on the final database (54 clusters, 918 spares, worst distance of a spare gate 19.7 um) and the Vt check read 445 SLVT cells of 59,306 (0.8%).

The four pins over the clock slew limit were spare flops. ``spare_clocks.tcl`` had hung each spare flop on the ungated leaf nearest to it, and the farthest stood 31.1 um from a pin of its leaf (25.1, 17.3 and 15.9 um for the next three), so the leaf's wire to it carried the slow edge. Spare flops farther than 5 um from their leaf now move beside its nearest pin before the tree stage legalises. On this placement, run through the tree stage again at 4 threads, 23 of the 54 flops moved, the farthest then stood 4.7 um from its leaf, and the flow check passed.

The two exceptions are the hold false paths of ``rst_n`` and ``cfg_rst_n`` in functional mode. Their reason comment stood above the ``if`` that selects the flow's branch, and the branch grew by the virtual clocks of this release, so the comment no longer stood right above them. Each now has its own comment, and ``signoff run --only exceptions`` on the same layout with those constraints passed (3 of 3 items, 8 exceptions, 4 excepted endpoints).

Neither fix has yet been through the layout. Since the constraints are an input of every stage from the floorplan on, and the spare flops move in the tree stage, the base is to be laid out again. The rest of ``make signoff`` was stopped after the flow and Vt checks, because its later targets would have rebuilt the base with the changed constraints. The clock, scan shift, four-state and views checks were therefore not run on this layout in that invocation. ``make scan-check`` had passed on its placed database (16 chains, 10,384 flops), and on a restitched tree in the trial on the placement of release 1.1 (runs/hold-02).

Spare flop clocks at placement
------------------------------

CI on the commit with the moved spare flops failed in its early sign-off of the placed design, because the spare flops' clock pins were open until the tree stage::

    FAIL  constrained  16 of 19 items passed, 134 s
            fail clock/func: 54 register clock pins have no clock: spare_c0_flop_0/CLK, ...
            fail registers: 54 registers are clocked in no mode: spare_c3_flop_0/CLK, ...

The spare flops are now placed on the ``clk`` port net, and the tree stage takes them off it before the tree is built, as it does the SRAM clock pins, and hangs them on their leaves afterwards. Placement of this base run again with that change at 10 threads gave the same 54 clusters, the flow check passed, and ``signoff run --early`` on it passed (constrained 19 of 19). The tree stage run on it at 8 threads hung the 54 spare flops on 45 leaves and moved 23 of them beside their leaves, as before.

Reordering revision on this base
--------------------------------

``make signoff`` laid out the reordering revision in the background from this base (``make eco-synth eco-gds``, 14 threads), beside the base's sign-off and later CI, so its times are not those of an idle machine. The layout stage ran from 11:44 to 13:50::

    cells added 150, resized 1, moved 0
    flops added 4 on clknet_leaf_103_clk_regs, hold buffers 0
    scan chain 8: newest_tag_low 0 to 3 follow u_core.u_window.u_hold_match.newest_bank_set\[1\]_reg (flop 612 from scan_in[8]) ...
    nets rerouted 275
    incremental pass 1 with 184 nets routed again: stopped, stopped without a DRC report: [ERROR DRT-1231] Pin
      u_core.u_window.g_entry\[10\].static_q\[10\]_reg/SI does not have access point; 1 nets more
    incremental pass 2 with 185 nets routed again: clean
    detailed route incremental in 2 passes, 185 nets routed again besides the change's: 0 markers, 0 antenna violations

With the flow's worst slack now the design's, the layout stage repaired setup through the change itself: 17 endpoints short of its target on the placement estimate, one cell sized up, worst slack +19.4 to +40.1 ps. Once routed and extracted the change had +26.0 ps of setup at SS and +10.2 ps of hold at FF, so the Vt stage found no miss and made no swap (release 1.1 needed 39). The stopped first pass now reads as stopped, with the router's error (the wording has since been shortened to "stopped, no DRC report after ..."). Pass 2 took 52 minutes. ``make eco-count`` passed: 151 cells changed (150 added, 1 resized, none moved), the four new flops on an existing leaf and no clock cell added. The revision was not signed off, because its base is to be laid out again.

Restructuring proof
-------------------

The proof ran in the background of this ``make signoff`` from 11:43 and failed::

    PROOF FAIL: neither the induction nor the bounded check finished

The induction (``dprove``) ran into its 60-minute limit at 12:44, and the bounded check into its own at 13:44. The machine carried 20 to 24 runnable threads on its 15 cores over that time (the sign-off, the revision's route at 14 threads and CI). The RTL and the proof script are those of release 1.1, whose proof passed by induction in runs/eco-03, in about 57 minutes beside the base's sign-off. The 60-minute limit (``PROOF_MINUTES``) is therefore marginal on a loaded machine. The proof was not run again.

Not checked
-----------

The per-iteration DRC reports were not written, so the markers of the first route were not located. The views of this base were not built, and its ``make release`` was not run. The revision's sign-off, scan shift, clock, four-state and views checks were not run on this base.

doc/images/routed_route07.png shows this layout (``make image IMAGE_INPUT=build/flow/6_final.odb IMAGE_OUTPUT=doc/images/routed_route07.png IMAGE_WIRES=1``).
