signoff-06: base signed off on route-06, cfg_clk match met
==========================================================

``make signoff`` on a clean checkout of commit 6ca9cc0 (route-06: started at ``NUM_THREADS=10`` and continued at 14 from the hold ECO in the same folder) ran the sign-off command with ``--record`` on the final layout::

    PASS  slack        36 of 36 items passed, 309 s
    PASS  clocks       16 of 16 items passed, 2106 s
    PASS  ir           2 of 2 items passed, 1815 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrigal_slc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 35 minutes. runs/signoff.csv holds the figures that it recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF
     - +15.8 / +150.3 / +206.1 ps (SS: ``newest_bank_set[0]`` to ``g_entry[4].valid_q``)
   * - hold slack, FF / SS / TT (``func`` and ``shift`` alike)
     - +9.3 / +14.4 / +13.1 ps
   * - setup slack in ``shift`` at SS
     - +5.98 ns
   * - port skew at SS, ``clk`` / ``cfg_clk``
     - 22.9 ps / 7.1 ps
   * - clock slew at TT
     - 40.9 ps
   * - static drop, VDD / VSS
     - 1.13% / 1.16% (7.9 and 8.1 mV)
   * - power at TT on the workload
     - 97.3 mW (macros 82.4 mW, clock 3.1 mW, leakage 2.7 mW)
   * - synthesised cells, cell area
     - 47,840, 9,022 um2
   * - bench, gate-level runs, mutants, coverage
     - 16 of 16 items; 24 of 24; 2 of 2 items; 3 of 3 items

Project checks
--------------

On the same final database, started by hand beside the sign-off so that they were done within the session (the same commands that ``make signoff`` runs after it):

- clock check: ``cfg_clk mean minus clk mean at ss: 9.7 ps (limit 20)``, 0.6 ps at FF, ``CLOCK CHECK PASS`` (runs/route-06);
- flow check: all passed (utilisation 52.0% before repair, 57.0% after; window density 61.7% against 65%; 16 scan chains; SLVT 391 of 61,560 cells, 0.6%);
- Vt mix: SLVT 391 (0.6%), LVT 61,083, RVT 86;
- scan shift: ``scan-check PASS: 16 chains, 10384 flops, 1480 cycles on build/flow/6_final.odb``;
- four-state: ``xcheck PASS: 17 outputs known in each of 400 cycles after reset``;
- proof: ``PROOF PASS: equal to bff53e8053ad80608e3df2877f410987ed657724 at WINDOW_DEPTH 15 in every cycle from the zero state (induction, so beyond 90 global-clock steps)``, 61 minutes (RTL only, run on the same checkout while the layout was built);
- views and their port check: ``PASS views check of build/flow/views/mrigal_slc``; least setup margin 40.9 ps on ``xlt_ready`` at SS, least hold margin 9.8 ps on ``axi_wdata[1]`` at FF.

``make signoff`` itself then ran the flow, Vt, clock, scan shift and four-state checks after the sign-off, with the same results (``CLOCK CHECK PASS`` at 9.7 ps, ``scan-check PASS: 16 chains, 10384 flops, 1480 cycles``, ``xcheck PASS``). It was stopped at the start of its own proof run (an hour, already run above on the same checkout). The reordering revision's layout, which it had started in the background, had been stopped at once to leave the cores to the base's sign-off: that route takes about an hour and a half on this machine, more than the session had left. So ``make signoff`` has not run to its end in one invocation, and the revision is not laid out.
