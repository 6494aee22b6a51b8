route-09: the base laid out anew with the race and reset-entry mends
====================================================================

The base was laid out from synthesis on the RTL with the mends of the replacement race, the parity clear and reset entry, and with the 50 ps phase tolerance between ``cfg_clk`` and ``clk`` in the functional constraints (commit 050a52c up to the first route, 1ffcd64 for the hold ECO and after). It ran stage by stage with ``make gds`` at ``NUM_THREADS`` 10 and ``ROUTE_THREADS`` 14 on the 15-core machine, beside short bench and proof runs, not as one ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Peak memory
     - Setup at SS
     - Hold
     - Notes
   * - synthesis
     - 1.3
     - 0.3 GB
     -
     -
     - 47,482 cells, 10,388 flops, 4 of them ``DFFASRHQNx1`` synchroniser stages
   * - floorplan, power grid, placement
     - 9.9
     - 1.0 GB
     - -0.77 ps
     -
     - 10,384 scan flops before the spare flops, 4 stages left unscanned
   * - tree, its setup repair, its hold repair
     - 22.6
     - 2.2 GB
     - +38.22 ps
     - met
     - 1,311 endpoints short of 10 ps, 1,999 delay cells (1,718 in route-08, the rest for the paths between the two clocks)
   * - global route with hold repair
     - 6.4
     -
     - +8.76 ps
     - +4.44 ps
     - 270 endpoints short of 14 ps, 343 delay cells
   * - first detailed route
     - 108.6
     - 26.6 GB
     -
     -
     - markers 21,002, 3,843, 2,624, 72, 11, 11, 0
   * - post-route stage and extraction
     - 2.3
     - 2.5 GB
     - +21.52 ps
     - +3.64 ps
     - 29 pins over the 320 ps slew limit
   * - hold ECO
     - 56.2
     - 25.8 GB
     -
     -
     - slew repaired, 33 endpoints short of 10 ps, 132 delay cells; 139 cells new or changed, 276 nets; clean after 4 passes
   * - final stage, extraction, GDS
     - 2.3
     - 2.4 GB
     - +17.21 ps
     - +8.40 ps
     - 56% utilisation, 2,453 ``HB4xp67``

Slew after the first route
--------------------------

The post-route stage found slew or capacitance misses, and the sign-off command's electrical check on that database failed (``signoff run --only electrical`` on a copy of ``6_route_repair.odb``)::

    FAIL  electrical   7 of 13 items passed, 350 s
            fail slew/func/SS: 26 pins over; worst _58468_/B 0.3636 ns (at most 0.32), _58471_/A 0.3633 ns (at most 0.32)
            fail slew/func/FF: 28 pins over; worst _58468_/B 0.3793 ns (at most 0.32), _58471_/A 0.379 ns (at most 0.32)

All but one of the pins are loads of ``net10185``, the output of a ``BUFx10`` repair buffer with 60 NOR2 and AOI21 loads of the set-state valid clear (``invalidate_busy`` and the tracker state into ``valid_q``), over about 17 x 19 um. Its input comes through a ``BUFx5`` whose driver is a hold delay cell (``hold16133``, 354 ps at its own output). The hold ECO had only repaired hold, so it now runs ``repair_design`` with 10% slew and capacitance margins on the extracted wires ahead of hold repair (``flow/settings/route_eco_repair.tcl``). It resized the two weak hold cells of that tree to ``BUFx2`` and left no miss (29 before, 0 after).

The first ECO attempt, without that repair, was stopped in its third pass. Its settings change had also touched the global route's stamp, which reads the same settings file, so the repair settings moved to a file of their own and the global route's stamp was written again from the unchanged file (its database was not rebuilt).

Pins without access points
--------------------------

Each of the first three passes of the hold ECO stopped in pin access with ``DRT-1231`` on a flop pin of a net the change did not touch (``g_entry[1].static_q[15]_reg/D``, ``g_entry[7].word_q[11]_reg/SE``, ``install_tag_word[31]_reg/SE``). Each pass adds the named pin's net and starts again, about 6 minutes each, so the stage now allows six passes (``route_eco_passes``; route-09 ran with the same limit set in ``flow/settings/route_eco_repair.tcl``, where it stood at commit 1ffcd64). The fourth routed clean (300, 32, 12, 0 markers), with 3 nets routed again besides the change's 276. The three failed passes cost about 20 minutes.

Not run here
------------

The reordering revision and the metal fix were not laid out on this base in this run. The sign-off command's record of this base and the project's checks are in runs/signoff-07.
