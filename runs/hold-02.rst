hold-02: hold at global route, and the reset inputs in the flow's constraints
=============================================================================

The studies below were made on the databases of runs/route-06 (release 1.1), with the scripts kept in ``/var/cache/mrigal/s9``, outside the repository.

Reset inputs in the flow
------------------------

The flow's final report on route-06 read -87.85 ps of setup on ``rst_n`` and -5.5 ps on ``cfg_rst_n``, both into the first synchroniser stage, while sign-off passed these paths. The flow reads the functional constraints with the scan inputs free, and gave each reset input a late edge on its clock (``-max 0``) and an early edge at the clock's mean arrival (``-min 0 -reference_pin``, with ``-add_delay``) so that shift-mode hold is repaired in the same database. OpenSTA keeps one input delay for a port and a clock edge, so the second command gave the late edge the reference pin too, and the path started at the pin's arrival::

     0.0  416.4 ^ input external delay
   ...
   555.0  555.0   max_delay
           -87.9   slack (VIOLATED)

Sign-off times functional mode with the input delay on the ideal clock edge, where the path has 328.5 ps to spare. The flow now launches the late edge from a virtual clock of the same period and no latency (``rst_n_async`` at 1,111 ps, ``cfg_rst_n_async`` at 2,222 ps), only while ``::flow_scan_free`` is set. On the final database and SPEF of route-06, with both corners loaded as the final stage loads them:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
     - Sign-off (runs/signoff-06)
   * - ``rst_n`` to ``stage1_reg/D``, setup at SS
     - -87.9 ps
     - +328.5 ps
     - met in ``func``
   * - ``cfg_rst_n`` to ``stage1_reg/D``, setup at SS
     - -5.5 ps
     - +419.3 ps
     - met in ``func``
   * - ``rst_n`` to ``stage1_reg/D``, hold at FF
     - +28.0 ps
     - +28.0 ps
     - met in ``shift``
   * - worst setup of the design at SS
     - -87.85 ps
     - +15.79 ps
     - +15.8 ps
   * - worst hold of the design
     - +8.93 ps
     - +8.93 ps
     - +9.3 ps at FF

The hold of the reset inputs is unchanged, so their delay cells are still placed.

Hold at global route against extracted wires
--------------------------------------------

``6_grt.odb`` was routed globally again with the flow's layers and adjustments and timed on ``estimate_parasitics -global_routing``, then the SPEF of the post-route stage (``6_route.spef``, the same netlist) was read for both corners. Every endpoint with less than 40 ps of hold at either corner was listed under each (10,902 at FF, 879 at SS). The change from the estimate to the extracted wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - 1st percentile
     - 5th
     - median
     - 95th
     - least
     - most
   * - FF
     - -4.9 ps
     - -2.8 ps
     - -0.4 ps
     - +3.8 ps
     - -20.1 ps
     - +35.6 ps
   * - SS
     - -7.3 ps
     - -4.5 ps
     - -0.4 ps
     - +2.9 ps
     - -11.9 ps
     - +7.6 ps

The hold ECO of route-06 found 163 endpoints short of its 10 ps margin on the extracted wires (164 counted here at FF). Had hold been repaired at global route to a margin M, the endpoints that met M there and still fell short once extracted would have been:

.. list-table::
   :header-rows: 1

   * - M at global route
     - FF endpoints under M at global route
     - short of 10 ps once extracted
     - short of 5 ps once extracted
   * - 10 ps
     - 237
     - 57
     - 0
   * - 12 ps
     - 545
     - 17
     - 0
   * - 14 ps
     - 1,071
     - 4
     - 0
   * - 15 ps
     - 1,379
     - 3
     - 0

The flow now repairs hold at global route to 14 ps (``grt_hold_margin``). At SS only 7 endpoints lie under 14 ps at global route, and none is short of 10 ps once extracted. These figures come from the chains and hold buffers of route-06. With the chains restitched by leaf the set of near-critical endpoints changes, so the margin is judged again on the new layout (runs/route-07).

Scan chains restitched by leaf
------------------------------

``scan_restitch.tcl`` was run in the tree stage (``cts.tcl``) on the placed database of route-06, with the settings and constraints of release 1.1, followed by the setup and hold stages of the tree. It took 31 s, and the tree stage 7 minutes 36 seconds at 4 threads. The tree's balance and ``cfg_clk`` match reports were those of route-06. Hold skew is the capture clock arrival minus the launch arrival at FF, summed over the links where it is positive::

    links       one leaf    one gate      across    wire (um)   hold skew (ns)
    before          3238        2869        4261        33556            11.10
    after           9623         640         105        30785             1.79

    chains turned round: 7
    buffers and inverters removed: 51

Chain 0 holds 675 flops, chains 1 to 14 hold 676 and chain 15 (``cfg_clk``) 245. ``make scan-check`` on the tree's database passed (16 chains, 10,384 flops, 1,480 cycles). Hold misses before repair (slack under 0 ps) on the tree's database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Chains
     - All
     - Scan ``SI``
     - Ports
     - SRAM inputs
     - Functional ``D``
     - TNS (ns)
   * - FF
     - by location
     - 2,525
     - 1,484
     - 818
     - 220
     - 3
     - -40.00
   * - FF
     - by leaf
     - 1,063
     - 23
     - 817
     - 220
     - 3
     - -32.72
   * - SS
     - by location
     - 987
     - 171
     - 779
     - 37
     - 0
     - -26.91
   * - SS
     - by leaf
     - 817
     - 1
     - 778
     - 38
     - 0
     - -25.84

Hold repair after the tree then inserted 1,729 cells (1,696 ``HB4xp67`` and 33 ``BUFx2``, 175.5 um2) against 5,170 (5,140 and 30, 526.8 um2) on the same database with the chains by location. Setup after the tree was +39.85 ps against +36.63 ps. The ports (mostly ``node_in``) and the SRAM inputs are now most of the misses, and their repair is unchanged.

Not checked
-----------

The per-endpoint figures rest on one layout. The correlation at SS was taken over far fewer endpoints. Only one restitch order was measured (20 um columns, leaves of a gate latest first); other column widths and a plain nearest-neighbour order were not tried, and the 23 scan links still short at FF were not examined.
