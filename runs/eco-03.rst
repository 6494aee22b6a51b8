eco-03: the revision's four-state check, and make signoff as one invocation on the release build
================================================================================================

Start: the build of route-06 and eco-02 (the base from a clean checkout of commit 6ca9cc0, the revision's layout from commits dcde75a and 18448aa), updated to commit 30f10f4. Every layout stage of both revisions was current on it, so no layout stage ran again.

Four-state check of the revision
--------------------------------

``make eco-xcheck`` had failed to compile (runs/eco-02): Icarus Verilog 13 does not elaborate ``tracker_tag_low[t][3:0]`` and ``entry_tag_low[e][3:0]`` in an ``always_comb`` loop, a part-select of an element of a packed array that the loop variable picks. The patch of the hold match (``eco/rtl.patch``, commit da65b68) now takes identifier bits 12:9 of the entering record, of each pending miss and of each window record into ``enter_group``, ``tracker_group`` and ``entry_group`` by continuous assigns in generate loops, and the two compares read those. The logic is the same, and the register keeps its name ``newest_tag_low``.

- ``make eco-xcheck``: ``xcheck PASS: 17 outputs known in each of 400 cycles after reset``.
- ``make eco-synth`` ran again, since ``eco/rtl.patch`` is among its inputs: 48,051 cells against 48,060 from the earlier form of the patch (the sign-off's ``synth_cells``), the four ``newest_tag_low`` registers present.
- The layout stage's inputs are the base's routed database and parasitics, the settings and the stage scripts; it builds the change by database commands and does not read the patch, so its stamp did not change and the routed revision of eco-02 stands. The sign-off's ``rtl`` check (patched RTL against the new synthesised netlist, 6 of 6 items) and ``equiv`` check (final netlist against it: 812 of 812 outputs, 10,388 of 10,388 registers' next states, 1,004 of 1,004 macro inputs) both passed below, so that layout implements the rewritten RTL.

One invocation of make signoff
------------------------------

``make signoff`` on that build at commit 30f10f4, as one command, which now starts the restructuring proof in the background from the start (commit 30f10f4). It took 2 hours 26 minutes (16:20 to 18:46) and ended without an error; its stamps kept every stage of both revisions.

Base (``signoff run signoff/mrigal_slc.toml --record``, 40 minutes)::

    PASS  slack        36 of 36 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 464 s
    PASS  drc          3 of 3 items passed, 1564 s
    PASS  routing      5 of 5 items passed, 1642 s
    PASS  ir           2 of 2 items passed, 1792 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrigal_slc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure equals signoff-06's (``setup_slack_ns`` 0.015789, ``hold_slack_ns`` 0.009272, ``power_mw`` 97.347, ``synth_cells`` 47840). The base's project checks in the same invocation: flow check all passed (``PASS utilisation 52.0% before repair``, ``PASS window_density 61.7%``), ``SLVT 391 of 61560 cells (0.6%)``, ``cfg_clk mean minus clk mean at ss: 9.7 ps (limit 20)`` and ``CLOCK CHECK PASS``, ``scan-check PASS: 16 chains, 10384 flops, 1480 cycles on build/flow/6_final.odb``, ``xcheck PASS: 17 outputs known in each of 400 cycles after reset``, ``PASS views check of build/flow/views/mrigal_slc``, and::

    PROOF PASS: equal to bff53e8053ad80608e3df2877f410987ed657724 at WINDOW_DEPTH 15 in every cycle from the zero state (induction, so beyond 90 global-clock steps)

in 57 minutes, beside the base's sign-off.

Revision (``make eco-signoff``; the sign-off 68 minutes)::

    PASS  equiv        6 of 6 items passed, 233 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  frozen       9 of 9 items passed, 373 s
    PASS  lvs          7 of 7 items passed, 528 s
    PASS  bench        16 of 16 items passed, 2308 s
    PASS  drc          3 of 3 items passed, 2906 s
    PASS  gatesim      24 of 24 items passed, 3004 s
    PASS  rtl          6 of 6 items passed, 3047 s
    PASS  ir           2 of 2 items passed, 3877 s
    PASS  mutants      2 of 2 items passed, 4064 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrigal_slc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The timing, IR and power figures equal eco-02's: setup +15.3 / +141.4 / +195.4 ps at SS / TT / FF, hold +9.1 ps at FF and +12.5 ps at SS in ``func`` and ``shift``, IR 1.13% on VDD and 1.16% on VSS, 97.4 mW. Mutants 30 of 30 and 20 of 20, coverage 551 of 551 lines and 266 of 271 branches (98.2%), on the rewritten RTL. The only recorded figure that changed is ``synth_cells``, 48,060 to 48,051. The bench's twelve runs took 49 s in all (60 s in eco-02); the command notes that over 40 s slows gate-level runs and mutants.

The revision's project checks in the same invocation: ``PASS: 186 cells changed`` (150 added, 36 resized, 0 moved, 0 removed, four flops on ``clknet_leaf_103_clk_regs``, no clock cell added); ``scan-check PASS: 16 chains, 10388 flops, 1488 cycles on build/eco/flow/6_final.odb``; ``cfg_clk mean minus clk mean at ss: 7.7 ps (limit 20)``, ``CLOCK CHECK PASS``; ``xcheck PASS: 17 outputs known in each of 400 cycles after reset`` on the patched RTL; flow check all passed (placed utilisation 57.1% after repair, ``PASS window_density 61.9%``, ``PASS scan_chains 16 chains of 245 to 680 flops``), with the base's placement record read through ``CHECK_PREREPAIR``; ``SLVT 432 of 61710 cells (0.7%)``; ``PASS views check of build/eco/flow/views/mrigal_slc_eco`` (least setup margin 33.0 ps on ``xlt_ready`` at SS, least hold margin 10.0 ps on ``axi_wdata[1]`` at FF).

This is the first invocation of ``make signoff`` to run to its end. It did not start from a clean checkout with an empty build folder, so the layout stages were not part of it.

Incremental route of the change, run to its end
-----------------------------------------------

The incremental detailed route on the kept wires had been stopped in its first iteration in eco-01 (1,478 markers at 60%). To learn whether it converges, and so whether it could shorten ``make signoff``, it was run on a copy of the revision's placed database from eco-02 (``6_eco_placed.odb``) with the settings of the full route (64 iterations), at 4 threads beside the sign-off runs above, outside the flow:

- pin access: 15 minutes 31 seconds;
- iteration 0: 2,186 markers after 52 minutes 40 seconds, on every layer from M1 to M7, 1,668 of them on M2 to M4 (the change itself touched 273 nets, runs/eco-02); peak 21.9 GB;
- iteration 1: 776 markers after 45 minutes 45 seconds;
- iteration 2 stopped at once on::

    [ERROR DRT-1231] Pin u_core.u_tracker.g_entry\[0\].address_q\[10\]_reg/D does not have access point

  a flop of the miss tracker that the change does not touch, 2 hours 10 minutes after the start. No routed database was written.

This is the third attempt at an incremental detailed route on this block: the hold ECO's (runs/route-05) left 751 and then 682 markers and stopped on DRT-1231 at an untouched scan pin, the change's first (runs/eco-01) was stopped at 1,478 markers in its first iteration, and this one, run to its end, stopped on DRT-1231 as above. The revision's route from the guides (2 hours at 14 threads, runs/eco-02) stays, and the ``eco_incremental_iterations`` setting stays at 0.
