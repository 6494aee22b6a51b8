metal-01: the access-error fix in metal on release 1.2's spares
==============================================================

Start: the base rebuilt on main from the build of route-08, whose hold ECO was routed again with every net held (runs/eco-05). ``make base-digest-check`` passed on it (133,027 instances equal to release 1.2's), and its final timing was +14.86 ps setup and +11.08 ps hold.

Patches and bench
-----------------

``eco/metal/rtl.patch`` adds the read-only decode to the write error of ``slc_config_regs`` and answers a read of ``DESC_COMMIT`` with the read error. ``eco/metal/model.patch`` and ``eco/metal/tb.patch`` teach the reference model the rule and add the directed test ``access_errors``. On the patched RTL, with the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench (11 runs, ``access_errors`` among them)
     - PASS, 15 of 15 items
   * - mutants
     - PASS, 30 of 30 and 20 of 20 caught
   * - coverage
     - PASS, lines 100% (550 of 550), branches 99.26% (269 of 271)
   * - the base's bench, unchanged
     - PASS, 16 of 16 items

``access_errors`` fails on the base RTL with 160 errors, and it caught four hand-made mutants of the patched lines (``STATUS`` left out of the decode, ``>=`` and ``<=`` of the counter range made strict, the ``DESC_COMMIT`` read answered OKAY), which the sign-off's draw did not hit. The two uncovered branches are the SLVERR of ``WRITE_PERFORM``, which only command writes reach and which never fail, and the ``scan_mode`` branch of the reset synchroniser.

Mapping
-------

``scripts/metal_eco_plan.py`` on the base's final netlist and the patched synthesis (``reports/plan.txt``)::

    u_axi_slave.axi_bresp[1]_reg: 4 join points, chosen 0: _46284_/C (OR3x1_ASAP7_75t_L, input 9 of the cone from D) on _01814_, or; 3 gates, equal to the patched next state (z3)
    u_axi_slave.axi_rresp[1]_reg: 4 join points, chosen 0: _46356_/E (AND5x1_ASAP7_75t_L, input 9 of the cone from D) on _01847_, or; 3 gates, equal to the patched next state (z3)

``_01814_`` is the base's write error (the ``INVx1`` of ``_01813_``, which the ``nand2`` join takes as the inverse), and ``_01847_`` an input of the last ``AND5`` of the read error. Random simulation first found no difference between the base and the patched next state of ``axi_rresp[1]``, because a read of word 7 with the upper address bits zero is one input in 2^10; the planner now proves each join point with z3 and uses simulation only to discard candidates. The other join points have three or four gates each.

Layout
------

``flow/scripts/metal_eco.tcl`` (``reports/metal_eco.txt``)::

    spare_c1_nor2_1          NOR2x1_ASAP7_75t_L     metal_eco_axi_bresp_1_low                    5.5
    spare_c1_aoi21_0         AOI21x1_ASAP7_75t_L    metal_eco_axi_bresp_1_refused_n              5.5
    spare_c1_nand2_1         NAND2x1_ASAP7_75t_L    metal_eco_axi_bresp_1_join                   5.5
    spare_c1_nand2_0         NAND2x1_ASAP7_75t_L    metal_eco_axi_rresp_1_middle_n               12.5
    spare_c1_nor2_0          NOR2x1_ASAP7_75t_L     metal_eco_axi_rresp_1_middle                 12.5
    spare_c1_ao22_1          AO22x1_ASAP7_75t_L     metal_eco_axi_rresp_1_join                   12.5

    spares used 6, nets touched 20

(the last column is the distance from the cluster centre to the cell that takes the join, in um). The first try stopped with ``ODB-0369`` on connecting a pin of a dont_touch spare; the stage now lifts dont_touch from the spare and the tie net while it connects them. The stage took 5.2 minutes and 7.0 GB with every net held in the route pass (runs/eco-05).

Sign-off
--------

``signoff run signoff/mrigal_slc_metal_eco.toml --only logic,layout,timing,decks,goals`` on that layout (38 minutes, beside other runs): SIGNOFF FAIL, 21 checks passed, among them ``equiv`` (the final netlist proved equal to the patched synthesis), ``rtl``, ``frozen`` (``base_layers``, ports, pins, pin order, outline, clock tree and the M8, V8 and M9 layers kept), ``lvs``, ``drc``, ``slack``, ``clocks``, ``ir`` and ``power``. ``routing`` failed on four corner-spacing markers between new wires and held ones, which the router does not judge (runs/eco-05), and ``goals`` on the bench figures, which this run did not measure; its cell goals passed at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (route-08)
     - Metal fix
   * - setup at SS, TT, FF
     - +14.9, +160.9, +215.4 ps
     - +14.9, +162.4, +214.3 ps
   * - hold at FF, TT, SS
     - +11.3, +17.6, +26.3 ps
     - +11.2, +17.6, +27.4 ps
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets routed again (sign-off)
     - 
     - 20
   * - static IR drop, power at TT
     - 1.18%, 97.3 mW
     - 1.18%, 97.3 mW

With the rules lifted
---------------------

The fix was laid out again on the base whose hold ECO was routed with the rules lifted (runs/eco-05), with the same plan and the same six spares (``make metal-gds``, 14 threads, beside the CI run). The pass routed the 20 nets clean in one pass: 39, 6, 5 and 0 markers after iterations 0 to 3, detailed routing 19.5 minutes, the stage 28.4 minutes and 26.7 GB peak. ``make metal-count``::

    cells_changed 0
    nets_rerouted_clock 0
    nets_rerouted_own 20
    nets_rerouted_other 3
    PASS: 0 cells changed

The flow's final timing read +14.86 ps setup and +11.21 ps hold. ``signoff run signoff/mrigal_slc_metal_eco.toml --only routing`` on that layout passed (5 of 5 items, 529 s), so the corner-spacing markers of the held layout are gone.

Not run
-------

The sign-off command ran only its routing check on the layout with the rules lifted. The full sign-off with the function group (gate-level runs on both netlists among them), the Vt, clock, scan and four-state checks and the views of the level were not run in this session. The flow check ran on the held layout only.
