route-06: cfg_clk matched to clk on extracted wires in the hold ECO
===================================================================

The flow was run from an empty build folder on a clean checkout of commit 6ca9cc0 with ``make signoff NUM_THREADS=10``, on a 15-core machine of the same kind as before but slower: the first detailed route took 128 minutes, against 64 in route-05. So that the layout would be done within the session, that invocation was stopped once the hold ECO had started, and ``make signoff NUM_THREADS=14`` was started in the same folder. Its stamps kept every stage up to the post-route stage and reran the hold ECO and what follows. Every stage up to the post-route stage gave the figures of route-04 and route-05 to the picosecond: placement -0.56 ps, +36.63 ps setup and -25.10 ps hold after the tree, +16.61 and -42.44 ps at global route, +12.68 ps and -41.61 ps on the extracted wires.

Cause
-----

The tree stage puts ten ``BUFx4`` delay buffers at the ``cfg_clk`` port and matches the mean arrival of ``cfg_clk`` at its registers to that of ``clk`` on the placement estimate. In route-05 the extracted wires then put ``cfg_clk`` 22.3 ps behind ``clk`` at SS, against the specification's 20 ps. The two clocks' trees differ in length and layer use, so the estimate and the extraction part by a different amount on each. On this run the tree stage's own report shows the same drift: 13.9 ps behind at SS on the estimate after legalisation.

Fix
---

The hold ECO (``flow/scripts/clock_rematch.tcl``) reads the post-route stage's extracted parasitics and, before any repair, swaps the delay buffers to their SLVT twins one at a time from the port inwards until the mean arrivals at SS lie within 10 ps, half the tolerance. A swap keeps footprint and pins, so the wires and their parasitics stay valid, and the hold repair that follows sees the new arrival. The stage's report::

    before: cfg_clk minus clk at ss 20.3 ps
    before: cfg_clk minus clk at ff 3.1 ps
    cfg_clk_delay_9 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL: cfg_clk minus clk at ss 16.6 ps
    cfg_clk_delay_8 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL: cfg_clk minus clk at ss 13.0 ps
    cfg_clk_delay_7 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL: cfg_clk minus clk at ss 9.4 ps
    after 3 swaps: cfg_clk minus clk at ss 9.4 ps
    after 3 swaps: cfg_clk minus clk at ff 0.6 ps

The procedure was first tried on the tree stage's database of this run with the placement estimate, where one swap took the gap from 16.9 to 5.6 ps at SS.

Hold ECO
--------

As in route-05: two HB4 delay cells in front of ``rst_n``'s first synchroniser stage (shift-mode hold +25.3 ps) and one in front of ``cfg_rst_n``'s (+13.9 ps); ``repair_timing -hold`` with a 10 ps margin and a 100 ps setup margin found 163 endpoints and inserted 154 buffers, so the stage added 157 HB4 cells (against 155 in route-05); the three swaps come before its count of changed cells. Every signal wire was then removed and the block routed again from the guides.

The reroute took 87.5 minutes at 14 threads (peak 29.6 GB) and ended with 0 violations. The final stage and the GDS followed.

Results
-------

``make clock-check`` on the final database, with the final stage's extracted parasitics::

    clock    cor registers      min     mean      max   spread
    clk      ss      10139    359.6    386.3    410.2     50.5
    clk      ff      10139    213.4    231.6    251.0     37.5
    cfg_clk  ss        245    388.8    395.9    402.5     13.7
    cfg_clk  ff        245    228.2    232.2    236.4      8.2
    cfg_clk mean minus clk mean at ss: 9.7 ps (limit 20)
    cfg_clk mean minus clk mean at ff: 0.6 ps (limit 20)
    CLOCK CHECK PASS

doc/images/routed.png shows this layout (``make image IMAGE_INPUT=build/flow/6_final.odb IMAGE_WIRES=1``). The gap of 9.4 ps that the hold ECO read on the post-route extraction became 9.7 ps after the reroute. The flow's own final report reads +8.93 ps of hold, and -87.85 ps of setup on the two reset inputs only, the artefact of the flow's scan-free constraints described in route-05. Utilisation is 57.0% (17,706 um2 of cells before fillers), and SLVT rises from 388 to 391 cells with the three swaps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - placement to the post-route stage
     - as route-05
     - as route-05
     - 128 minutes of detailed routing, 0 violations
   * - hold ECO, sign-off (runs/signoff-06)
     - +15.8 ps (TT +150.3, FF +206.1)
     - +9.3 ps at FF, +14.4 ps at SS, in ``func`` and ``shift``
     - 3 SLVT swaps, 3 delay cells and 154 hold buffers, 0 violations, 57.0% utilisation
