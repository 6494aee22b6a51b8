eco-02: reordering ECO routed on the signed-off base, setup mended by Vt swaps, signed off
=========================================================================================

Start: the signed-off base of route-06 (``build/flow/6_final.odb`` and its extracted ``6_final.spef``, from a clean checkout of commit 6ca9cc0), with the revision's synthesis (``make eco-synth``) made on the same build. The layout ECO ran with ``make eco-gds ECO_THREADS=14`` on commit dcde75a, whose flow files equal 6ca9cc0's; the Vt stage and everything after it ran on commit 3254ffd.

Layout ECO
----------

``flow/scripts/eco_layout.tcl`` with the incremental route set to 0 iterations. Its summary (``build/eco/flow/reports/eco_layout.txt``)::

    cells added 150, resized 0, moved 0
    flops added 4 on clknet_leaf_103_clk_regs, hold buffers 0
    hold not repaired for want of setup slack: none
    newest-miss compares after their last gate: none
    scan chain 9: newest_tag_low 0 to 3 follow u_core.u_window.u_hold_match.newest_bank_set\[3\]_reg (flop 252 from scan_in[9]) and precede u_core.u_window.u_hold_match.newest_bank_set\[7\]_reg
    nets rerouted 273
    detailed route from guides, after the incremental route was not tried: 0 markers, 0 antenna violations

The 150 cells are 60 XOR2, 32 XNOR2, 8 AND5, 8 AND4, 8 AND2, 7 OR4, 7 OR2, 4 NOR2, 4 AO21, 4 INV, 4 BUF and the 4 scan flops, legalised with a largest displacement of 4.9 um. The detailed route of every signal net from its guides took 2 hours 0 minutes at 14 threads (peak 28.6 GB), most of it beside the base's release run, and ended with 0 violations; the whole stage took 2 hours 12 minutes.

Setup missed after routing
--------------------------

The flow's final report on extracted wires, and then the sign-off command on that layout, gave::

    fail setup/func/SS: -0.012106 ns (at least 0), u_core.u_window.u_hold_match.newest_tag_low[3]_reg/QN to u_core.u_window.g_entry[7].valid_q_reg/D; 10 of 21846 endpoints miss, by 0.1088 ns in all

The same sign-off run passed ``frozen`` (9 of 9 items; "clock_tree: frozen.except allows 4 changes"), ``equiv`` (6 of 6), ``lvs``, ``placement``, ``electrical`` and ``crossings``; it was stopped after the slack failure.

Diagnosis:

- The layout stage holds setup through the change to the start's worst slack on the placement estimate, so that the change sets no new worst path. That worst slack is the flow's reset max-delay paths (-100.9 ps on the estimate), an artefact of the scan-free constraints that sign-off does not share, so the target became 0 and no cell was resized. In eco-01, started from the post-route database before the reset delay cells, the same rule gave a target of +36.7 ps and one resize. The rule is left as it is in ``eco_layout.tcl``, since changing it would change the routed revision that this record signs off; the stage that follows mends what it leaves.
- Through the new cells setup fell from +14.8 ps on the placement estimate to -12.1 ps extracted.
- The base's worst paths, ``newest_bank_set`` to the window entries' ``valid_q`` through ``slc_hold_match_187`` and the ``place8281``/``place8280``/``place8277`` buffer chain, fell from +15.8 ps (the base's worst) to -2.5 ps. Their launch clock arrives 8.3 ps later (420.5 to 428.8 ps at SS), because the four new flops load the same leaf, ``clknet_leaf_103_clk_regs``, and its wire was routed again; the data arrive 18.8 ps later in all, the rest from the rerouted wires (the launching flop's output 5.2 ps slower, the buffer chain 5 ps).

Fix: ``flow/scripts/eco_vt.tcl``
--------------------------------

A stage on the routed database (``make eco-vt``): it extracts the routed wires, and on every path of the ``clk`` and ``cfg_clk`` groups short of 10 ps at SS it swaps the new cells and the base's combinational cells (no flop, clock cell or hold delay cell of the base) to their SLVT twins. A swap keeps footprint and pins, so no wire changes and no cell moves. Its report (``build/eco/flow/reports/eco_vt.txt``)::

    state                        new ss  hold ss  hold ff   clk ss  hold ff
                                  setup      new      new    setup      clk
    routed, extracted             -12.1     65.1     26.1    -12.1      9.1
    round 0, 13 paths, 41 swaps     50.5     52.8     26.1     15.3      9.1

    swaps 41 (5 new cells, 36 cells of the base), target at ss 10.0 ps, worst setup of clk and cfg_clk at ss 15.3 ps

The new cells swapped are ``newest_tag_low[3]_reg``, ``eco_newest_tag_3``, ``eco_newest_tag_compare_5_3``, ``eco_newest_tag_match_5`` and ``eco_newest_match_5``; the base's are ``slc_hold_match_187``, the seven cells from ``_76320_`` to ``_76500_``, the three ``place`` buffers and 24 ``OA21x2`` of the window entries' valid logic. One round sufficed. The same stage run by hand on the same database before it was put in the flow gave the same 41 swaps and figures.

Lost patch metal
----------------

The first version of the stage wrote the database in the session that had extracted it. The sign-off run on that layout passed ``slack`` (36 of 36 items) and ``frozen``, and failed ``lvs``::

    fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 6.597 um, on M2 at 200.634 44.775 um, on M2 at 152.754 45.243 um, on M2 at 128.814 47.475 um, on M2 at 128.814 48.555 um and 3 more

while the same check had passed on the layout before the stage. Extraction drops the router's patch metal from the database in memory (runs/signoff-03), so the stage now writes the swaps to a list and applies them in a session of its own to the database as routed, read afresh (commit 18448aa)::

    eco_vt: 41 swaps applied to the database as routed

The run was stopped after the failure, and the stage, final and GDS steps ran again (``make eco-gds``, 9 minutes) with the same swaps. The flow's final report on extracted wires then gave +15.3 ps at SS in the ``clk`` group and +9.08 ps of hold at FF; its worst setup line, -89.45 ps, is the reset max-delay artefact that the base's report shows too.

Sign-off
--------

``make eco-signoff`` on that build (commit 18448aa) ran the sign-off command with ``--record`` on the revision's final layout, in 73 minutes::

    PASS  slack        36 of 36 items passed, 301 s
    PASS  frozen       9 of 9 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 474 s
    PASS  drc          3 of 3 items passed, 3035 s
    PASS  ir           2 of 2 items passed, 4133 s
    PASS  gatesim      24 of 24 items passed, 4370 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrigal_slc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (signoff-06)
     - Revision
   * - setup slack, SS / TT / FF
     - +15.8 / +150.3 / +206.1 ps
     - +15.3 / +141.4 / +195.4 ps (SS: ``u_lookup.h_bank_set[2]`` to ``c_hit[0]``, a path of the base)
   * - hold slack, FF / SS / TT (``func`` and ``shift`` alike)
     - +9.3 / +14.4 / +13.1 ps
     - +9.1 / +12.5 / +12.9 ps
   * - setup slack in ``shift`` at SS
     - +5.98 ns
     - +5.98 ns
   * - port skew at SS, ``clk`` / ``cfg_clk``
     - 22.9 / 7.1 ps
     - 22.5 / 7.2 ps
   * - clock slew at TT
     - 40.9 ps
     - 44.2 ps (at ``newest_tag_low[1]_reg``)
   * - static drop, VDD / VSS
     - 1.13% / 1.16%
     - 1.13% / 1.16%
   * - power at TT on the workload
     - 97.3 mW
     - 97.4 mW
   * - synthesised cells, cell area
     - 47,840, 9,022 um2
     - 48,060, 9,044 um2
   * - frozen figures (goals)
     - 
     - cells_added 150, cells_moved 0, cells_removed 0; ports, pins, pin order, outline, clock tree and the M8, V8 and M9 layers unchanged (the four new flops excepted)
   * - bench, gate-level runs, mutants, coverage
     - 16 of 16; 24 of 24; 30 of 30 and 20 of 20; 100% lines, 98.2% branches
     - the same on the revision's RTL, its synthesised netlist and its final netlist (the twelve runs include the two of directed group cases)

The bench's twelve runs took 60 s in all on the revision, and the command notes that over 40 s makes the gate-level runs and mutants slow; the limit is not a bar.

Project checks
--------------

``make eco-signoff`` then ran, on the same final database:

- cell count (``scripts/eco_count.tcl``): ``cells_added 150``, ``cells_removed 0``, ``cells_resized 36``, ``cells_moved 0``, ``cells_changed 186``, ``flops_added 4``, ``flops_added_on_existing_clock 4``, ``clock_cells_added 0``, ``PASS: 186 cells changed`` against 400;
- scan shift: ``scan-check PASS: 16 chains, 10388 flops, 1488 cycles on build/eco/flow/6_final.odb``, chain 9 holding 680 flops with the four new ones;
- clock check (``make eco-clock-check``, added to the recipe by commit 7263e07): ``cfg_clk mean minus clk mean at ss: 7.7 ps (limit 20)``, -0.4 ps at FF, ``CLOCK CHECK PASS``; ``clk`` 387.4 ps mean at SS over 10,143 registers, spread 51.6 ps;
- flow check: in the recipe it failed its utilisation item with ``no readable build/eco/flow/reports/place_prerepair_area.txt``, since the revision keeps the base's placement and has no placement record of its own, and make then stopped before the Vt check. The check now takes the record from ``CHECK_PREREPAIR``, which the recipe sets to the base's (commit 06ffbaf); run again by hand with the same command line, every item passed (``PASS utilisation 52.0% before repair``, placed utilisation 57.1% after repair, ``PASS window_density 61.9%``, ``PASS scan_chains 16 chains of 245 to 680 flops``);
- Vt mix, run by hand after it: ``SLVT 432 of 61710 cells (0.7%), LVT 61192, RVT 86, limit 25%``;
- four-state (``make eco-xcheck``, added by commit 06ffbaf and run by hand): fails to compile. Icarus Verilog 13 reports ``A reference to a net or variable (`t') is not allowed in a constant expression`` at the patched ``slc_hold_match.sv`` lines 25 and 46, where the compares take bits 3:0 of an element of a packed array that the loop variable picks. This is legal SystemVerilog, which Verilator, Yosys and the sign-off command read, but the project's four-state check does not run on the revision, and that stays a listed miss;
- hand-off views and their port check (``make eco-views``): ``PASS views check of build/eco/flow/views/mrigal_slc_eco``; 1,695 ports timed against their budgets, least setup margin 33.0 ps on ``xlt_ready`` at SS (36.4 ps of hold there), least hold margin 10.0 ps on ``axi_wdata[1]`` at FF.

``make eco-signoff`` ended with ``Error 1`` for the flow check's failure above. The cell count, scan shift, clock and views checks are from that invocation; the flow and Vt checks from the runs by hand on commit 06ffbaf; the four-state check fails.
