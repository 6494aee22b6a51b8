route-08: release 1.2, one make signoff from a clean checkout
==============================================================

``make signoff`` was run as one invocation on a clean clone of commit 9d6dc29 with an empty build folder (a link to a new folder under ``/var/cache``), at the default thread counts (``NUM_THREADS`` 10, ``ROUTE_THREADS`` 14 for every detailed route), on a 15-core machine with 47 GB, the machine of route-07 and of the clean run of release 1.1 that took 4 hours 57 minutes. Nothing else ran on the machine beside it except a few reads of its reports and two single-thread OpenROAD sessions of a minute or two that read its databases. It started at 14:42:43 and ended at 20:04:11 with exit status 0, after 5 hours 21 minutes, with SIGNOFF PASS at ``mrigal_slc`` and ``mrigal_slc_eco``, every project check of both levels and the restructuring proof passing. Its two sign-off runs wrote runs/signoff.csv.

Stage times
-----------

Read from the times at which each stage wrote its database (the base) and from the logs' time stamps (the revision and the sign-off runs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
     - Notes
   * - synthesis
     - 14:44:24
     - 1.7
     -
   * - floorplan, power grid
     - 14:45:57
     - 1.6
     -
   * - placement
     - 14:52:04
     - 6.1
     - 54 spare clusters
   * - tree, its setup repair, its hold repair
     - 15:06:51
     - 14.8
     - 8.4, 3.6 and 2.8
   * - global route with hold repair
     - 15:13:30
     - 6.7
     - no overflow
   * - first detailed route
     - 16:43:39
     - 90.2
     - 14 threads, 0 violations after 8 iterations
   * - post-route stage and extraction
     - 16:45:26
     - 1.8
     -
   * - hold ECO
     - 17:37:49
     - 52.4
     - 2 delay cells; incremental pass 1 clean in 47.8 minutes (184 clock nets with the non-default rule routed again)
   * - final stage, extraction, GDS
     - 17:40:35
     - 2.8
     -
   * - the base to GDS
     -
     - 177.9
     -
   * - revision: synthesis of the patched RTL
     - 17:42:19
     - 1.7
     - beside the base's sign-off from here on
   * - revision: layout ECO
     - 18:37:50
     - 55.5
     - 150 cells added, 1 resized; incremental pass 1 clean (about 50 minutes, 184 clock nets with the non-default rule routed again besides the change's 275 nets)
   * - revision: Vt stage, final stage, GDS
     - 18:43:16
     - 5.4
     - no swap: the change had +25.4 ps at SS once extracted
   * - base: sign-off command
     - 18:18:48
     - 38.2
     - from the base's GDS; its last check, ``sdc``, done at 2,289 s
   * - base: flow, Vt, clock, scan shift and four-state checks, views
     - 18:34:13
     - 15.4
     -
   * - revision: sign-off command
     - 19:49:12
     - 66
     - from the revision's GDS; its last check, ``gatesim``, done at 3,950 s
   * - revision: cell count, scan shift, clock, four-state, flow and Vt checks, views
     - 20:04:11
     - 15.0
     -
   * - the whole invocation
     -
     - 321.5
     - the base to GDS, the revision's layout, its sign-off and its checks

The restructuring proof ran beside the base's flow from 14:42 and passed by induction at 15:47 (65 minutes, one core), which the earlier limit of 60 minutes a step would have failed; the limit is now 120 minutes a step.

The base
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Notes
   * - placement
     - -0.56 ps
     -
     - 54 clusters, 918 spares and 162 tie cells
   * - tree, after repair
     - +39.85 ps
     - +5.83 ps
     - restitch of 10,384 flops in 33 s; 54 spare flops on 45 leaves, 23 moved beside their leaf (the farthest was 31.1 um away before the move); 1,244 endpoints short of 10 ps, 1,718 delay cells added
   * - global route
     - +20.13 ps
     - +10.15 ps after repair
     - 366 endpoints short of 14 ps, 283 delay cells added (one in front of ``rst_n``'s first stage); one endpoint left short of 14 ps
   * - detailed route, extracted
     - +14.86 ps
     - +1.04 ps before the hold ECO
     - ``cfg_clk`` 18.5 ps after ``clk`` at SS before the match, 7.5 ps after three SLVT swaps
   * - hold ECO
     - +14.86 ps
     - +11.30 ps
     - 2 endpoints short of 10 ps, 2 delay cells added, routed incrementally in one clean pass

The flow's final report read +14.86 ps of setup and +11.30 ps of hold. The final layout holds 1,969 hold delay cells (``HB4xp67``, 201.0 um2), against 5,297 (540.6 um2) in route-06 of release 1.1, and 17,489 um2 of cells before fillers (56%).

This is the first base of release 1.2 whose hold ECO had a change to route. It placed two delay cells and routed them, with the 184 clock nets that carry the tree's non-default rule, on the kept wires in one pass: 959 markers after the first iteration, 0 after the seventh, 47.8 minutes at 14 threads. The route from the guides, which the hold ECO of release 1.1 ran, took 87.5 minutes (route-06). Most of the pass is the clock nets that the pass removes and routes again, whatever the size of the change.

First detailed route
--------------------

The router wrote a DRC report after each iteration (``route_drc.rpt-1.rpt`` to ``-7.rpt``; route-07 looked for them under another name and found none). ``scripts/drc_markers.py`` summarises them by type, layer and 25 um bin; its output on this run, in part (x to the right, the top row first; the die is 257.5 x 128.7 um)::

    route_drc.rpt-1.rpt: 3594 markers
        1248  Lef58EolKeepOut on M2
         581  Metal Spacing on M3
         263  Lef58SpacingEndOfLine on M2
         213  Recheck on M2
         196  Recheck on M3
         170  Lef58EolKeepOut on M3
         133  Short on M3
         120  Lef58EolKeepOut on M4
      involving VDD or VSS: 750
      by 25 um bin, x to the right, top row first:
            0     0     0     0     6     0     8     6     0     0     0
            0     0     0     0    78   137   138   319    37     0     0
            7     0    31    21   100    97   194   259    57     0     0
           30    85    89   182   168   177   174   203   104    72     5
            0     0     6     1    39   177   136   104   102     3     0
            0     0     1     1    21    78    73    67     0     1     0
    route_drc.rpt-2.rpt: 3051 markers
        1071  Lef58EolKeepOut on M2
         508  Metal Spacing on M3
         223  Lef58SpacingEndOfLine on M2
         177  Recheck on M2
         162  Lef58EolKeepOut on M3
         144  Recheck on M3
         116  Short on M3
         110  Short on M2
      involving VDD or VSS: 598
      by 25 um bin, x to the right, top row first:
            0     0     0     0     2     0     0     0     0     0     0
            0     0     0     0    75    70    99   223    52     0     0
            4     0    25    21    74    89   131   314    70     0     0
           12    50    78   173   151   122   251   117   104    56     0
            0     0     4     9    31   156   179   106    40     9     0
            0     0     1     0     4    40    60    48     0     1     0
      at a spot of the report before (0.5 um, same type and layer): 507
    route_drc.rpt-6.rpt: 6 markers
           4  Metal Spacing on M3
           1  Recheck on M2
           1  Short on M3
      involving VDD or VSS: 5
      by 25 um bin, x to the right, top row first:
            0     0     0     0     0     0     0     0     0     0     0
            0     0     0     0     0     0     1     2     0     0     0
            0     0     0     0     0     0     0     0     0     0     0
            0     0     0     0     0     0     2     0     0     0     0
            0     0     0     0     0     0     0     0     0     0     0
            0     0     0     0     0     1     0     0     0     0     0
      at a spot of the report before (0.5 um, same type and layer): 6

The markers by iteration (iteration 0 from the log, which writes no report for it):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after
     - Minutes
     - CPU minutes
   * - 0 (optimisation)
     - 20,967
     - 18.4
     - 233
   * - 1
     - 3,594
     - 27.4
     - 343
   * - 2
     - 3,051
     - 19.0
     - 228
   * - 3
     - 83
     - 10.6
     - 122
   * - 4 (guides tiles)
     - 7
     - 2.6
     - 6
   * - 5, 6 (guides tiles)
     - 6, 6
     - 0.4 each
     - under 1 each
   * - 7 (stubborn tiles)
     - 0
     - 6.4
     - 76

With pin access (3.5 minutes) the detailed route took 85.3 minutes, against 98 in route-07 on the same machine.

What the reports show:

- The markers after iterations 1 and 2 stand over the whole logic area, the central column between the descriptor SRAMs and the lookup SRAMs (x 100 to 210 um) and the band across the middle (y 50 to 100 um), and almost none stand over the macros. The placed cell density of each 25 um bin over that area, read from the global-route database, is 54 to 67% (the densest bin, x 175 to 200 um and y 75 to 100 um, holds 63% and 259 markers after iteration 1); the macro columns hold 0 to 17%. The number of markers in a bin follows its density only roughly.
- They are not a fixed set: of the 3,051 markers after iteration 2, 507 stand within 0.5 um of a marker of the same type and layer after iteration 1. Iterations 1 and 2 rip up and route again whole regions and mostly move the conflicts, and iteration 3 removes nearly all of them. 750 of the 3,594 markers after iteration 1 involve ``VDD`` or ``VSS``.
- The six markers that stood through iterations 4 to 6 (five M3 spacing or shorts and one M2 recheck) each touch or stand within 40 nm of the M3 pad (100 x 28 nm) of a supply via stack from the rails up to the M5 straps, measured on the routed database. The stubborn-tiles iteration then cleared them in 6.4 minutes. The same holds for the seven of route-07's reports, which were written too and are now read (runs/route-07).

So there is no one region or fixed set of markers to fix. The first iterations' cost follows from the 21,000 markers that iteration 0 leaves over the dense logic, most of them M2 end-of-line keep-out, and the tail's from the signal wires that pass beside the supply's M3 via pads. Possible fixes at those causes, neither tried here, are a lower placement density or cell padding in the central column, and a routing blockage or a smaller via pad around the supply's via stacks on M3. The first route is left as it is in this release and listed as open.

Sign-off
--------

The sign-off command on the two levels::

    SIGNOFF PASS mrigal_slc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mrigal_slc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

("record" is not applicable because ``--record`` writes the figures rather than comparing them.) The figures that they read:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-06 (release 1.1, base)
     - base
     - reordering revision
   * - setup at SS, TT, FF
     - +15.8, +150.3, +206.1 ps
     - +14.9, +160.9, +215.4 ps
     - +14.7, +160.6, +215.2 ps
   * - hold at FF, TT, SS
     - +9.3 ps at FF, +14.4 at SS (TT not read)
     - +11.3, +17.6, +26.3 ps
     - +11.3, +17.6, +25.3 ps
   * - shift setup at SS
     - +5.98 ns
     - +5.90 ns
     - +5.90 ns
   * - clock slew at TT
     - 40.9 ps
     - 41.8 ps
     - 41.8 ps
   * - static drop VDD, VSS
     - 1.13%, 1.16%
     - 1.13%, 1.18%
     - 1.13%, 1.18%
   * - power at TT on the workload
     - 97.3 mW
     - 97.3 mW
     - 97.4 mW
   * - cell area (sign-off)
     - 9,022 um2
     - 8,805 um2
     - 8,826 um2
   * - bench, gate-level runs, mutants, coverage
     - pass
     - pass (12 runs, 24 gate-level items, 30 of 30 and 20 of 20, 100% lines and 98.2% branches)
     - pass (the same)

The worst setup path of both levels is ``install_bank_set[1]`` into the write enable of ``u_entry_b1_w3`` at SS, and the worst hold at FF a scan link inside ``u_window`` (``g_entry[14].static_q[33]`` to ``g_entry[6].static_q[85]`` ``SI``). The flow's final report of the base read +14.86 ps of setup and +11.30 ps of hold, and the revision's +14.69 ps and +11.28 ps, equal to the sign-off's worst setup at SS and worst hold at FF.

The project's checks in the same invocation:

- Flow check: every item passed on both; utilisation 52.0% before repair, 56.3% (base) and 56.4% (revision) after; 54 clusters, 918 spares (``nand2`` 108, ``nor2`` 108, ``aoi21``, ``aoi22``, ``oai21``, ``oai22``, ``xor2``, ``xnor2`` 54 each, ``ao22`` 108, ``inv2`` 108, ``inv4`` 54, ``buf4`` 54, ``flop`` 54), worst distance of a spare gate 19.7 um; by region 477 in the node band, 307 in the macro channels and 134 in the open area.
- Vt check: 442 SLVT cells of 59,314 (base) and 59,464 (revision), 0.7%.
- Clock check, base: ``clk`` 387.6 ps mean at SS (357.2 to 409.7, 10,193 registers), ``cfg_clk`` 395.2 ps, 7.5 ps apart (limit 20); at FF 1.7 ps the other way; SRAM clock pins 421.7 ps. Revision: 7.4 ps and 1.8 ps.
- Scan shift on the final databases: 16 chains, 10,384 flops in 1,480 cycles (base); 10,388 flops in 1,488 cycles, the four new flops in chain 8 (revision).
- Four-state: 17 outputs known in each of 400 cycles after reset, on the RTL and on the patched RTL.
- Views: every port within its budget; least margins 56.8 ps (base) and 54.4 ps (revision) on ``xlt_ready`` at SS for setup, and 11.9 ps on ``axi_wstrb[1]`` at FF for hold, on both.
- Cell count of the revision: 150 added, 1 resized, 0 moved, 0 removed, 151 changed of 400; the four new flops on ``clknet_leaf_103_clk_regs``, no clock cell added.
- Restructuring proof: equal by induction, in 65 minutes.

What limits the chain
---------------------

The chain took 5 hours 21 minutes, against 4 hours 57 minutes for the clean run of release 1.1 on this kind of machine, so release 1.2 did not shorten it. The first detailed route was 85 minutes, the hold ECO 52 and the revision's layout 63, and the revision's sign-off 66 with its checks 15 after it. The two ECO route passes (48 and 50 minutes) are mostly spent on the 184 clock nets with the non-default rule, which each pass removes and routes again because their kept wires read as spacing markers against the rails (runs/eco-04), however small the change: two delay cells in the base took as long as the revision's 150 cells. The revision's project checks (15 minutes) run after its sign-off though they do not depend on it. These are listed as open; neither was changed in this release.

``make release`` then passed on this build in 70 minutes (runs/release-03).
