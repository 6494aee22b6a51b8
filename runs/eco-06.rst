eco-06: the reordering revision on the base of route-09, and its sign-off
=========================================================================

The revision was laid out from the final database of route-09 (the base with the race and reset-entry mends) with ``make eco-synth eco-gds`` at commit 91f7c14, with ``make -o`` on the base's final files, at ``ROUTE_THREADS`` 14, beside the base's sign-off run (runs/signoff-08). Its sign-off and checks then ran with ``make eco-signoff``, beside the metal fix's layout.

Layout
------

The layout stage (``flow/scripts/eco_layout.tcl``) added 150 cells, resized 3 and moved none; the four ``newest_tag_low`` flops went onto ``clknet_leaf_108_clk_regs`` and into scan chain 8, and no hold buffer was needed. The wires of 285 nets were removed and the change routed on the kept wires with the rules lifted, clean in one pass::

    [INFO DRT-0199]   Number of violations = 1654.
    [INFO DRT-0199]   Number of violations = 107.
    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:40:32, elapsed time = 00:30:58, memory = 20924.35 (MB), peak = 25086.96 (MB)

The stage took 48.9 minutes (25.7 GB peak); the Vt stage, final stage and GDS 5.1 minutes more. The Vt stage found no setup miss on the extracted wires (worst +9.1 ps at SS in the flow) and made no swap.

``make eco-count``::

    cells_added 150
    cells_resized 3
    cells_changed 153
    flops_added_on_existing_clock 4
    nets_rerouted_clock 1
    nets_rerouted_own 283
    nets_rerouted_other 50
    PASS: 153 cells changed

The one clock net routed again is the leaf that gains the four flops. In eco-05, on the base of release 1.2, the same kind of pass had also routed two gated clock leaves again; on this base no marker reached a clock wire that the router then moved.

Sign-off
--------

``signoff run signoff/mrigal_slc_eco.toml --record`` (3,384 s, 10.5 GB peak)::

    PASS  slack        42 of 42 items passed, 446 s
    PASS  frozen       9 of 9 items passed, 507 s
    PASS  lvs          7 of 7 items passed, 755 s
    PASS  routing      5 of 5 items passed, 1943 s
    PASS  ir           2 of 2 items passed, 2065 s
    PASS  drc          3 of 3 items passed, 2174 s
    PASS  sdc          21 of 21 items passed, 3365 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mrigal_slc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed too (lock, placement, size, grid, structure, crossings, design, macros, equiv, bench, parasitics, electrical, corners, coverage, power, gatesim, mutants, rtl, exceptions, clocks, constrained). The frozen check found no change of ports, pins, pin order, outline, clock tree or M8, V8 and M9.

The project's checks in ``make eco-signoff`` all passed: scan shift (16 chains, 10,388 flops, 1,488 cycles), clock (``clk`` 407.8 ps mean at SS, spread 86.7 ps; ``cfg_clk`` 0.2 ps before it at SS and 8.8 ps at FF), four-state (17 outputs known in each of 400 cycles), the macro and supply freeze check on a revision's layout for the first time (20 macros and 70,837 supply shapes and vias equal to the base's), flow (utilisation 51.8% before repair, 56.2% after; chains of 243 to 680 flops), Vt (1.1% SLVT) and the views with their port check (least margin 21.0 ps on ``xlt_ready`` at SS for setup and 13.6 ps at FF for hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS / TT / FF
     - +9.2 / +126.4 / +172.1 ps (``newest_tag_low[0]_reg`` to ``issue_record[109]_reg`` at SS)
   * - hold, SS / TT / FF
     - +16.1 / +14.1 / +7.8 ps
   * - clock slew
     - 56.4 ps (limit 60; the base 44.8 ps)
   * - static drop, VDD / VSS
     - 1.136% / 1.162% (limit 1.5%)
   * - power on the workload at TT
     - 97.4 mW
   * - logic cells after synthesis
     - 47,582
