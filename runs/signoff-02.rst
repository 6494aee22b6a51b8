signoff-02: whole sign-off on the routed layout
===============================================

``signoff run signoff/mrigal_slc.toml -j 8 --record`` ran every check in both modes on the layout of route-03: the detailed-routed database with fillers and without post-route repair, its DEF, netlist, SPEF and GDS. It took 21 minutes and wrote runs/signoff.csv (power 97.3 mW, wire length 550,849 um, setup slack -70.8 ps). It read the pending list of signoff-01, so each check that now passes failed on its stale row, and the verdict was ``SIGNOFF FAIL``. Those rows were removed after the run, and the run was not repeated with the new list.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants (30 of 30, 20 of 20), gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, drc, goals
   * - pass but for a stale pending row
     - routing, lvs, parasitics, corners, clocks, sdc, constrained, exceptions, power, record
   * - open, listed in signoff/pending
     - slack, electrical, ir
   * - not applicable
     - frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels, faults

The open items, from the report::

    fail setup/func/SS: -0.070797 ns, install_bank_set[0]_reg/QN to u_set_state.g_group[26].g_set[7].valid_q[1]_reg/D; 351 of 21838 endpoints miss
    fail hold/func/FF: -9.5e-05 ns, install_tag_word[32]_reg/QN to u_tag_b1_w2.u_ram/wd_in[32]; 1 endpoint
    fail hold/shift/SS: -0.026253 ns, cfg_rst_n to u_cfg_reset_sync.stage1_reg/D; 2 endpoints
    fail slew/func/SS: 50 pins over; worst _58474_/B 0.4058 ns (at most 0.32)
    fail drop/VDD: 2.7874 % (at most 2), 19.5 mV at u_node_return.node_stage1[232]_reg
    fail drop/VSS: 2.3896 % (at most 2), 16.7 mV at u_node_return.node_stage1[275]_reg

Setup and slew are what the post-route repair stage is for, and it did not run (runs/route-03). The drop is worst under the node band at the north edge, where the grid keeps M7 free of straps for the node-return bus. The shift-mode hold miss is on the reset inputs, whose minimum input delay counts from the mean clock arrival.

The project's own checks on the same layout, run by hand beside the sign-off: ``scripts/flow_check.tcl`` and ``scripts/vt_mix.tcl`` passed every item (SLVT 0.7%, utilisation 51.9% before repair and 56.4% after routing), after the window-density item was changed to leave out filler and decap cells, which had given 100.3%. ``scripts/clock_check.tcl`` passed on the extracted wires (``cfg_clk`` +2.8 ps from ``clk`` at SS, -4.7 ps at FF; ``clk`` register spread 65.4 and 44.9 ps). ``make scan-check`` on the final netlist shifted all 16 chains (10,384 flops, 1,480 cycles). ``make xcheck`` passed. ``make proof`` passed by induction in 19 minutes. ``make signoff`` itself was not run as one command.

With the new pending list, ``signoff run signoff/mrigal_slc.toml -j 6 --only lvs,parasitics,corners,clocks,sdc,constrained,exceptions,power,slack,electrical,ir,record`` on the same layout (17 minutes) passed lvs, parasitics, corners, power, exceptions, clocks, constrained, sdc and record, and left ir, slack and electrical open. routing was not in that run.
