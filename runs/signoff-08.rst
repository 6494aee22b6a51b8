signoff-08: the sign-off command on the base of route-09 with the corrected reset constraints
==============================================================================================

``signoff run signoff/mrigal_slc.toml --record`` ran on the final layout of route-09 at commit 91f7c14 (the functional constraints of b06c56d, and the locked limits with ``ir_drop_pct = 1.5``), from 19:21 to 20:14 (3,199 s, 10.5 GB peak), beside the reordering revision's layout stage::

    PASS  slack        42 of 42 items passed, 398 s
    PASS  corners      11 of 11 items passed, 400 s
    PASS  gatesim      24 of 24 items passed, 1316 s
    PASS  power        4 of 4 items passed, 1424 s
    PASS  routing      5 of 5 items passed, 1660 s
    PASS  ir           2 of 2 items passed, 1799 s
    PASS  drc          3 of 3 items passed, 1823 s
    PASS  exceptions   3 of 3 items passed, 3180 s
    PASS  clocks       16 of 16 items passed, 3181 s
    PASS  constrained  19 of 19 items passed, 3181 s
    PASS  sdc          21 of 21 items passed, 3185 s
    SIGNOFF PASS mrigal_slc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks passed as well: lock, placement, size, grid, design, structure, crossings, equiv, macros, bench (16 runs), parasitics, electrical, coverage, lvs, rtl, mutants and goals. The sdc, constrained and exceptions checks that failed in signoff-07 pass with the reset inputs bounded by ``set_max_delay`` from their pins.

The layout is route-09's, made from the flow's inputs at commit c162cc0. The two changes since then that the flow's stamps hold touch nothing that the flow reads: the functional constraints changed only in the branch that the flow does not take (``::flow_scan_free`` unset), and the hold ECO's pass limit of 6 moved from ``flow/settings/route_eco_repair.tcl`` to ``flow/settings/route_eco.tcl``. A ``make signoff`` on a clean checkout therefore rebuilds the base from floorplan on, since the stamps hash the files' content.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS / TT / FF (``func``)
     - +20.6 / +127.9 / +173.8 ps (``xlt_ready`` to ``u_core.u_output.slot_data[266]_reg/D`` at SS)
   * - hold, SS / TT / FF
     - +16.4 / +14.1 / +10.0 ps, in ``func`` and ``shift``
   * - setup in ``shift`` at SS
     - +3.44 ns
   * - recovery at SS
     - +470 ps (``cfg_rst_n`` to ``u_cfg_reset_sync.stage2_reg/SETN``)
   * - clock slew
     - 44.8 ps (limit 60)
   * - static drop, VDD / VSS
     - 1.136% / 1.162% (limit 1.5%)
   * - power on the workload at TT
     - 97.3 mW (82.4 mW in the macros)
   * - logic cells
     - 47,358
   * - wire length
     - 558.8 mm

The run's ``--record`` wrote runs/signoff.csv for ``mrigal_slc``.
