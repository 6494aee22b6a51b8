phase-01: phase error of cfg_clk against clk at the pins
========================================================

``cfg_clk`` is divided from ``clk`` outside the block, and the functional constraints timed the paths between the two clocks with coincident edges at the pins and only the common 35 ps and 8 ps of uncertainty. The block is now timed for up to 50 ps between the two pins in either direction, which the constraints add to the uncertainty of the paths between the clocks only::

    set phase_error 50
    set_clock_uncertainty -from clk -to cfg_clk -setup [expr {35 + $phase_error}]
    set_clock_uncertainty -from clk -to cfg_clk -hold [expr {8 + $phase_error}]
    set_clock_uncertainty -from cfg_clk -to clk -setup [expr {35 + $phase_error}]
    set_clock_uncertainty -from cfg_clk -to clk -hold [expr {8 + $phase_error}]

OpenSTA takes the inter-clock uncertainty in place of the clock's own for these paths, and paths within one clock keep 35 ps and 8 ps. From ``report_checks -format full_clock_expanded`` on the globally routed database, at FF::

    Startpoint: u_config_regs.desc_data_low[7]_reg (rising edge-triggered flip-flop clocked by cfg_clk)
    Endpoint: u_config_bridge.desc_write_data[7]_reg (rising edge-triggered flip-flop clocked by clk)
                           58.0  306.1   inter-clock uncertainty
                                 -35.2   slack (VIOLATED)
    Startpoint: u_axi_slave.axi_rdata[22]_reg
    Endpoint: u_axi_slave.axi_rdata[19]_reg
                            8.0  261.9   clock uncertainty

Timing was measured on the flow's databases of the present design, after the tree (``5_2_cts.odb``, before hold repair) and at global route (``6_grt.odb``, global routing done again in the session and parasitics estimated from it). Each corner was loaded alone with clocks propagated, and scan held off as in sign-off. The 43 endpoints from ``clk`` to ``cfg_clk`` are the AXI slave's read data, response and state flops, the request flops and control bits of the configuration registers and one clock gate. The 129 from ``cfg_clk`` to ``clk`` are the bridge's acknowledge flops, its base, descriptor, ``enable`` and ``parity_inject`` copies and two clock gates.

.. list-table:: Worst slack of the paths between the clocks on ``6_grt.odb``
   :header-rows: 1

   * - Check
     - ``clk`` to ``cfg_clk``, before
     - after
     - ``cfg_clk`` to ``clk``, before
     - after
   * - setup at SS
     - +439.3 ps
     - +389.3 ps
     - +629.9 ps
     - +579.9 ps
   * - setup at FF
     - +704.8 ps
     - +654.8 ps
     - +849.0 ps
     - +799.0 ps
   * - hold at SS
     - +37.3 ps (0 below 0)
     - -12.7 ps (2 below 0)
     - +48.3 ps (0)
     - -1.7 ps (3)
   * - hold at FF
     - +23.2 ps (0)
     - -26.8 ps (6)
     - +14.8 ps (0)
     - -35.2 ps (127)

Within one clock nothing changes: ``clk`` keeps +19.0 ps of setup at SS and +8.9 ps of hold at FF, and ``cfg_clk`` +283.1 ps and +15.5 ps. The hold misses are not in this layout's repair, which read the earlier constraints, and are repaired when the block is laid out again, because the tree stage and global route repair hold from the same constraints. The tree stage's hold repair (``cts_hold.tcl``, both corners, 10 ps margin, placement estimate) was run in memory on ``5_2_cts.odb`` for several tolerances:

.. list-table:: Hold repair after the tree on ``5_2_cts.odb``
   :header-rows: 1

   * - Phase tolerance
     - Endpoints short of 10 ps
     - Of them between the clocks
     - Delay cells added
   * - 0 (earlier constraints)
     - 1,244
     - 46
     - 1,718
   * - 25 ps
     - 1,327
     - 129
     - 1,817
   * - 50 ps
     - 1,340
     - 142
     - 1,949
   * - 75 ps
     - 1,366
     - 169
     - 2,096

Every endpoint was repaired in each case, and the worst setup stayed at +39.76 ps. A tolerance of 50 ps therefore costs about 230 delay cells, well inside the repair's share of 6% of the cells. The run with the earlier constraints adds the 1,718 cells of runs/route-08, which confirms that the in-memory repair matches the flow's. The shift constraints are unchanged. In shift mode both pins take the tester clock and every flop takes its scan input, and no chain crosses the clocks, so the data paths between the clocks that the timer still reports carry nothing in shift, and the functional hold repair above gives them more margin than the 8 ps of shift mode asks for.

Not checked: the routed and extracted layout with the tolerance, which comes with the next layout of the block, and sign-off's own timing check.
