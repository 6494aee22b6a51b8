place-01: first placement of the full netlist
=============================================

Synthesis gave 48,348 cells with 10,399 flops, and global placement stopped at once in the fenced regions::

    [INFO GPL-0015] Region area:                   714.560 um^2
    [INFO GPL-0017] Fixed instances area:          623.732 um^2
    [ERROR GPL-0301] Utilization 190.785 % exceeds 100%.

The fixed area inside the node-stage fence did not depend on the size of the fence, and it equalled the ten soft blockages over the channel mouths. The global placer counts every placement blockage, soft or hard, as fixed area inside every region. With the blockages removed the fence held 24% utilisation. The mouths are now kept clear by cutting the rows under them instead, and row pieces shorter than 14 um are dropped there too.

The placement that followed reached the end of the stage with timing missed at the slow corner (ideal clocks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS
     - -34.8 ps, -5,770 ps
   * - worst path
     - ``fill_rsp_tag[1]`` to ``u_core.u_tracker.install_tag_word[31]_reg``
   * - utilisation (cells, taps, macros over the core)
     - 62.5%

Every failing path started at ``fill_rsp_tag``, whose 500 ps budget leaves 576 ps for the tag decode across the tracker entries, the word broadcast and the window entries' word registers. Stitching took about 3 minutes of the stage, because the clock of each flop was traced through the 10,000 pins of the clock net once per flop. The trace is now kept per net.
