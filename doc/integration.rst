Integration notes
=================

Mrigal-SLC is delivered as a hardened block in three levels, each with its GDS, an abstract (LEF), timing models (Liberty) for the slow (SS) and fast (FF) corners in ``func`` mode, the final netlist, parasitics (SPEF) and a stand-alone SDC. This page lists what the surrounding design must provide.

.. list-table::
   :header-rows: 1

   * - Level
     - Content
     - Masks against the base
   * - ``mrigal_slc``
     - the base
     - all
   * - ``mrigal_slc_eco``
     - the reordering revision (newest-miss compare on identifier bits 12:9)
     - base layers and metal
   * - ``mrigal_slc_metal_eco``
     - the access-error fix (SLVERR on a write to a read-only register and on a read of ``DESC_COMMIT``), made with spare gates
     - metal and via layers only; the cells, places and fill are the base's

The two revisions are alternatives built on the same base. Their ports, pin positions, outline and clock tree are those of the base, so the three abstracts have the same pins and outline, and a parent that changes level needs new timing views and GDS only. The access-error rule of each level is in the interface page.

Clocks
------

``clk`` runs at up to 900 MHz (1.111 ns). ``cfg_clk`` must be ``clk`` divided by two, with its rising edges aligned with every other rising edge of ``clk``, and each of its edges must reach the block's ``cfg_clk`` pin within 50 ps of the matching edge of ``clk`` at its pin, before or after it, at every corner. The two clocks are timed together. No asynchronous clock crosses the block boundary.

The port budgets count from the clock arrival at a reference register, one whose arrival is the mean of its clock's registers. The views name it and give its early and late arrival for each corner (``mrigal_slc_arrival.txt``), which the parent must add to the budgets when it times the boundary. On the base laid out with the mends (runs/route-09, the project's clock check on the final database) the mean register arrival is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk`` (10,196 registers, the 53 spare flops among them)
     - 405.1 ps
     - 242.7 ps
   * - ``cfg_clk`` (245 registers)
     - 407.6 ps
     - 235.5 ps
   * - SRAM clock pins (20)
     - 439.6 ps
     - 274.6 ps

The specification matches ``cfg_clk`` to ``clk`` within 20 ps. On the base ``cfg_clk`` reaches its registers 2.5 ps after ``clk`` at SS and 7.2 ps before it at FF (runs/route-09).

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released asynchronously. ``rst_n`` must stay low for at least 8 ``clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles, with the clocks running. The fill responder must be reset together with ``rst_n``, and no response to a request made before a main reset may arrive after it, because tracker tags are reused from zero after the reset.

Fill port
---------

The responder may answer requests in any order and may hold ``fill_req_ready`` low for any time. It must answer every request it has accepted, once, unless it is reset with ``rst_n``. An answer can carry ``fill_rsp_error``. A response with a tag that has no outstanding request is dropped and counted.

Node-return bus
---------------

The bus passes the block with a fixed latency of two ``clk`` cycles and is never stalled. ``node_in[i]`` enters on the north edge and ``node_out[i]`` leaves on the south edge at the same x position, so the traversal unit's bus continues straight through the block. The pins stand on every other M7 track of a band from x = 128.8 um to 196.3 um, bit 0 in the west, at a pitch of 0.128 um. Budgets are 610 ps at the input and 555 ps at the output, from the mean clock arrival. The parent should route the bus on M7 over the band and keep its own M7 straps out of it, because the block's band straps take the tracks between the bus wires.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``, twelve of each, 1.6 um wide at a pitch of 21.6 um, running the full height of the block. They are the feed points: the block's static drop is judged with every strap fed along its length, and the parent grid must continue its M9 mesh over the block on those straps. The specification's static drop limit of 2% per rail is shared between the block and the parent, since their drops add. The parent's own drop from its bumps down to the M9 straps over the block must stay within 0.5% of the rail on each net. On the base at the workload's power (97.3 mW at TT), the block's drop from M9 down is 1.14% on ``VDD`` and 1.16% on ``VSS`` (runs/signoff-08), within its share of 1.5%.

Configuration
-------------

Software writes ``BASE_LO`` before ``BASE_HI``. The high-word write loads the new base into the main domain once no fill is outstanding, and its AXI response comes after the load. The descriptor table is not initialised by either reset and must be written before records that use it are sent. After ``cfg_rst_n`` alone the configuration registers read zero while the main domain keeps translating with its copies, so software must rewrite the configuration.

Test
----

``scan_en`` and ``scan_mode`` must be tied to 0 in functional use. Chains 0 to 14 shift on ``clk`` and chain 15 on ``cfg_clk``.

Spare cells
-----------

The base contains 53 clusters of spare cells (runs/route-07, runs/route-09), placed over the whole standard-cell area, so that a functional fix can be made in the metal layers alone. Every logic cell has a spare gate of each kind within 20 um.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 106 each
   * - ``aoi21``, ``aoi22``, ``oai21``, ``oai22``
     - ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1`` (LVT)
     - 53 each
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2`` (LVT)
     - 53 each
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``, a 2:1 mux with a spare inverter on its select
     - 106
   * - ``inv2``, ``inv4``, ``buf4``
     - ``INVx2``, ``INVx4``, ``BUFx4`` (LVT)
     - 106, 53, 53
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 53

The spares' inputs are tied to ``TIEHIx1`` and ``TIELOx1`` cells of their own cluster (``spare_tie_*``) and their outputs are open, so they draw only leakage and have no timing paths. They are dont_touch in the database.

Spare list
~~~~~~~~~~

The views contain ``mrigal_slc_spares.txt``, written from the final database by ``scripts/spare_list.tcl``. It has one line for each spare, in cluster order.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``name``
     - instance name, ``spare_c<cluster>_<kind>_<index>``
   * - ``kind``, ``cell``
     - kind as in the table above, and its library cell
   * - ``x_um``, ``y_um``
     - cell centre in the block, in um
   * - ``used``
     - ``yes`` once a fix connects its output
   * - ``clock_leaf``, ``clock_distance_um``
     - for a flop, its ``clk`` leaf net and the distance to the nearest other pin of that net

Spares used
~~~~~~~~~~~

The metal fix (``mrigal_slc_metal_eco``) uses spares of the clusters nearest to the AXI slave's response logic, and leaves the rest as they are. Its own spare list marks them ``used``. On the base with the mends (runs/metal-02) they are:

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
   * - ``spare_c1_nor2_0``, ``spare_c1_aoi21_0``
     - read-only decode of the write address
   * - ``spare_c1_inv2_0``, ``spare_c1_inv2_1``
     - the inverse of that decode, and the inverse of the write error's net ``_01807_``, which the base does not have
   * - ``spare_c1_nor2_1``
     - the decode joined to the write error of ``BRESP``
   * - ``spare_c1_nand2_0``, ``spare_c0_nor2_0``
     - decode of word 7 on ``axi_araddr[5:2]``
   * - ``spare_c1_ao22_1``
     - the decode joined to the read error of ``RRESP``, one input on the cluster's tie-high net

That leaves the other 893 spares, the 53 spare flops among them, for later fixes of the same base layers.

Spare flops
~~~~~~~~~~~

Every spare flop is clocked by ``clk`` from an ungated leaf of the clock tree, the one nearest to it, and stands within 5 um of a pin of that leaf, so its clock arrival is that of the flops around it and it adds one load to that leaf. The spare flops therefore stand by their leaves rather than in the clusters. Its ``D``, ``SI`` and ``SE`` are tied low, so it holds 0 after the first edge and is not on a scan chain. A fix connects its ``D`` and ``QN`` by metal. A spare flop that a fix uses joins a scan chain by moving ``SI`` and ``SE`` from the tie net to the chain and to ``scan_en``, and the chain lengths then change by one for each such flop.

Views
-----

``make views`` writes the hand-off views of the base into ``build/flow/views/``, and ``make eco-views`` those of the reordering revision into ``build/eco/flow/views/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners
     - Notes
   * - Layout
     - ``NAME.gds``
     -
     - as streamed by the final stage
   * - Abstract
     - ``NAME.lef``
     -
     - every layer that the block uses is blocked over the outline outside its pins, except M9, which is open between the supply straps
   * - Timing model
     - ``NAME_ss.lib``, ``NAME_ff.lib``
     - SS, FF
     - ``func`` mode, late arcs, each corner written in a session of its own
   * - Early timing model
     - ``NAME_ss_min.lib``, ``NAME_ff_min.lib``
     - SS, FF
     - early clock-to-output, for hold at the parent
   * - Netlist
     - ``NAME.v``
     -
     - the final netlist
   * - Parasitics
     - ``NAME.spef``, also as ``NAME_ss.spef`` and ``NAME_ff.spef``
     - one extraction
     - the kit has one set of extraction rules for both corners
   * - Constraints
     - ``NAME.sdc``
     - ``func``
     - stand-alone
   * - Clock arrivals
     - ``NAME_arrival.txt``
     - SS, FF
     - mean, early and late clock arrival, and the register that each budget counts from

The block's own SDC reads a helper of the sign-off installation that turns each port budget into an input or output delay from the mean clock arrival. ``NAME.sdc`` is that SDC as the timer holds it after reading, with the delays resolved, so the parent needs neither the helper nor the block's constraint files. The timing models carry no driving cell in their arcs, since the parent adds its own drivers.

Paths through the SRAM macros are estimates at both corners. The kit gives the macros a typical-corner model only, which the constraints derate by 10% late and early. The macro power in sign-off is the specification's figure per macro, not the model's.

``make views-check`` reads the abstract and both timing models back into a small parent netlist that instantiates the block (``tests/cases/views_top.v``) and times every port at SS and FF against the port budgets of the limits, counted from the reference register's late arrival for setup and its early arrival for hold. On the signed-off base, every port meets its budget at both corners, the least margin being 43.1 ps of setup on ``xlt_ready`` at SS (runs/views-01).

Revisions
---------

The reordering revision differs from the base only inside the window's hold match: a miss holds only the later records of its own group (the same bank and set, and equal identifier bits 12:9) instead of every later record of its set. Its ports, pins, outline, supply grid, clock tree and budgets are those of the base, and its views are built the same way. The revision keeps the base's wires except those of the change's nets, of the 184 clock nets with a non-default rule and of one net that the router named, which were routed again, and 39 cells (5 of the change, 34 of the base's window logic) are SLVT where the base has LVT, so its timing differs slightly: setup +18.2 ps at SS against +15.8, hold +9.0 ps at FF against +9.3, and ``cfg_clk`` 9.0 ps after ``clk`` at SS against 9.7 (runs/eco-04). Its views' least port margins are 42.9 ps of setup on ``xlt_ready`` at SS and 9.7 ps of hold on ``axi_wdata[1]`` at FF. The order of records at ``xlt_*`` is the only difference seen at the boundary. Records of one set with different bits 12:9 can leave in a different order than in the base, as the interface page states.
