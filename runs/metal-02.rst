metal-02: the access-error fix in metal on the base of route-09, and its sign-off
=================================================================================

The fix was laid out from the final database of route-09 (the base with the mends) with ``make metal-synth metal-gds`` at commit 91f7c14, with ``make -o`` on the base's final files, at ``ROUTE_THREADS`` 14, and signed off with ``make metal-signoff``.

Mapping
-------

``scripts/metal_eco_plan.py`` on the base's final netlist and the patched synthesis (``reports/plan.txt``)::

    u_axi_slave.axi_bresp[1]_reg: 2 join points, chosen 0: _45804_/A1 (AOI21x1_ASAP7_75t_L, input 0 of the cone from D) on _01807_, and_not; 5 gates, equal to the patched next state (z3)
    u_axi_slave.axi_rresp[1]_reg: 8 join points, chosen 0: _45873_/A1 (OA21x2_ASAP7_75t_L, input 0 of the cone from D) on _01032_, or; 3 gates, equal to the patched next state (z3)

The write side takes five gates where release 1.2's base took three, because the new base has no inverse of the joined net ``_01807_``; both of its join points take five. The read side has eight proved join points of three gates.

Layout
------

``flow/scripts/metal_eco.tcl`` took 8 spares, 7 of cluster 1 and one ``nor2`` of cluster 0 (6.6 to 17.9 um from the joins), and touched 22 nets. The first attempt of the stage was stopped by the kernel's out-of-memory kill in iteration 0 of its route pass (``Out of memory: Killed process ... (openroad.bin) ... anon-rss:25487264kB``), because it ran beside the reordering revision's sign-off and views; the pass that stopped wrote no DRC report, and the stage failed as it should. Run again beside the revision's sign-off alone, the pass routed clean::

    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:38:58, elapsed time = 00:24:59, memory = 22434.41 (MB), peak = 26463.39 (MB)

The stage took 34.5 minutes at 27.1 GB peak, the final stage and GDS 1.6 minutes more. ``make metal-count``: 0 cells added, removed, resized or moved, 22 nets of the fix's own routed again, no other net and no clock net (PASS).

Sign-off
--------

The first ``make metal-signoff`` was stopped by an out-of-memory kill of the sign-off command, which then ran beside the release bars of the other two levels and the base's views; its checks had passed up to ``macros``. Run again beside the base's release bar alone, ``signoff run signoff/mrigal_slc_metal_eco.toml --record`` (2,736 s, 10.5 GB peak) gave::

    PASS  bench        16 of 16 items passed, 260 s
    PASS  slack        42 of 42 items passed, 326 s
    PASS  frozen       9 of 9 items passed, 437 s
    PASS  coverage     3 of 3 items passed, 447 s
    PASS  mutants      2 of 2 items passed, 1557 s
    PASS  sdc          21 of 21 items passed, 2715 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS mrigal_slc_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of the base layers, ports, pins, pin order, outline, clock tree or M8, V8 and M9. The bench ran ``access_errors`` with the other tests; coverage read 100% of lines (561 of 561) and 98.9% of branches (272 of 275), and mutants 30 of 30 and 20 of 20.

The project's checks in ``make metal-signoff`` passed: scan shift (16 chains, 10,384 flops), clock (``cfg_clk`` 2.5 ps after ``clk`` at SS, 7.2 ps before it at FF), four-state on the fix's RTL, flow and Vt (spares used: ``nor2`` 3, ``nand2``, ``inv2`` 2, ``ao22`` and ``aoi21``, 893 left), the base-layer digest of the fix's database (134,463 instances equal to the reference), the macro and supply freeze check (20 macros and 70,837 supply shapes and vias equal to the base's) and the views with their port check (least margin 22.7 ps on ``xlt_ready`` at SS, 12.6 ps at FF). Until this run the digest check of ``make metal-signoff`` read the base's database rather than the fix's; the recipe now names the fix's database, and the check was run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS / TT / FF
     - +20.6 / +127.9 / +173.8 ps (the base's worst path)
   * - hold, SS / TT / FF
     - +16.4 / +14.1 / +10.0 ps
   * - clock slew
     - 44.8 ps
   * - static drop, VDD / VSS
     - 1.136% / 1.162% (limit 1.5%)
   * - power on the workload at TT
     - 97.3 mW
