Implementation flow
===================

The block is implemented flat by the team's own Yosys and OpenROAD scripts under ``flow/``, one script per stage, driven by the ``Makefile`` at the repository root. Each stage reads the checkpoint of the stage before it and writes its own under ``build/flow/``, with short reports under ``build/flow/reports/`` and the tool log under ``build/flow/logs/``. Settings are kept in ``flow/settings/``, one file for each stage, which ``flow/settings.tcl`` reads in order, and every script sources it. A stage is stamped with the settings of the stages up to its own, so a change to the routing settings reruns only the routing stages.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes
     - Time on the design
   * - ``make synth``
     - ``flow/scripts/synth.tcl``
     - RTL named in ``design.json``
     - ``1_synth.v``
     - 1 min
   * - ``make floorplan``
     - ``floorplan.tcl`` with ``scan_swap.tcl``, ``macros.tcl``, ``pins.tcl``, ``regions.tcl``
     - ``1_synth.v``
     - ``2_floorplan.odb``
     - 0.5 min
   * - ``make pdn``
     - ``pdn.tcl``
     - ``2_floorplan.odb``
     - ``3_pdn.odb``
     - 0.5 min
   * - ``make place``
     - ``place.tcl`` with ``scan_stitch.tcl``
     - ``3_pdn.odb``
     - ``4_place.odb``
     - 3 min
   * - ``make cts-tree``
     - ``cts.tcl`` with ``clock_trunk.tcl``, ``clock_balance.tcl``, ``clock_match.tcl``
     - ``4_place.odb``
     - ``5_1_cts.odb``
     - 6 min
   * - ``make cts``, ``make cts-hold``
     - ``cts_repair.tcl`` (setup), then ``cts_hold.tcl`` (hold)
     - ``5_1_cts.odb``
     - ``5_2_cts.odb``, ``5_cts.odb``
     - 4 and 15 min
   * - ``make grt``
     - ``grt.tcl``
     - ``5_cts.odb``
     - ``6_grt.odb``, ``6_grt.guide``
     - see runs/
   * - ``make route``
     - ``route.tcl``
     - ``6_grt.odb``, ``6_grt.guide``
     - ``6_route.odb``
     - see runs/
   * - ``make route-repair``
     - ``route_repair.tcl``
     - ``6_route.odb``
     - ``6_route_repair.odb``, ``6_route.spef``
     - see runs/
   * - ``make route-eco``
     - ``route_eco.tcl``
     - ``6_route_repair.odb``, ``6_route.spef``
     - ``6_route_eco.odb``
     - see runs/
   * - ``make final``
     - ``final.tcl``
     - ``6_route_eco.odb``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
     - see runs/
   * - ``make gds``
     - KLayout with the flow's ``def2stream.py``
     - ``6_final.def``
     - ``6_final.gds``
     - see runs/
   * - ``make flow-check``
     - ``scripts/flow_check.tcl`` and ``scripts/vt_mix.tcl``
     - ``4_place.odb`` (or ``CHECK_INPUT``, a database or a DEF)
     - pass or fail by item
     - 10 s

Times are wall-clock figures at ``NUM_THREADS=10``, the default, which is pinned because runs repeat exactly only at a fixed thread count. Every detailed route runs at ``ROUTE_THREADS`` (14), the count of the release: the first route, the hold ECO's passes and the revision's layout ECO (``ECO_THREADS`` follows ``ROUTE_THREADS``). Before release 1.2 the first route ran at 10 threads and the two ECO routes at 14. A stage reruns when the content of one of its inputs changes, not its date. Each stage has a stamp file (``build/flow/NAME.inputs``) that holds the SHA-256 of its scripts, settings, constraints and the previous checkpoint, and the stamp is rewritten only when a hash differs. The Liberty files are decompressed at run time into ``build/flow/lib/``, because ABC reads no compressed Liberty.

Synthesis
---------

The RTL is read by ``read_slang`` with its hierarchy kept. Modules above 1,000 gate equivalents stay separate through mapping, so that ``synth_stat.txt`` gives the cells, flops and area of each module, and the netlist is flattened before it is written. Flops take the names of the registers they hold (``u_node_return.node_stage1[5]_reg``), because the cells are renamed from their wires before any purge leaves only port names.

Mapping is for the slow corner (SS, 0.63 V, 100 C), LVT only, with ABC driven by a delay target of 1,111 ps. The stock adder map is not used, since its full-adder cells are slow at this size. Flops are mapped to ``DFFHQNx1``. ``DFFHQx4`` is excluded, because it has no scan twin, as are the small ``xp`` cells. The RTL's clock gates (``slc_clock_gate``, an RVT ``ICGx1`` instance) are kept as they are.

Floorplan
---------

The outline is frozen at a core of 249.48 x 124.74 um inside a ring of 4.94 um west, 3.06 um east and 2 um north and south, a die of 257.48 x 128.74 um (``core_width`` and ``core_height``, with ``outline_from_utilisation`` cleared). With ``outline_from_utilisation`` set, the floorplan stage would instead derive the core from the synthesized, scan-swapped area at 52% utilisation and a 2:1 aspect, snapped to the site grid with the width exactly twice the height. The floorplan stage also writes the outline that the synthesized area would need at 52% utilisation to ``floorplan_outline.txt``:

.. math::

   A_{core} = \frac{A_{macros} + A_{cells} + A_{scan} + A_{taps}}{0.52}, \qquad W = \sqrt{2 A_{core}}, \qquad H = W / 2

where the scan term is the area added by swapping each ``DFFHQNx1`` (0.2916 um2) for ``SDFHx1`` (0.3645 um2). The floorplan check judges utilisation on the area that the placement stage records before any repair, within one point of 52%.

Every flop is swapped for the scan flop of the same drive by ``scan_swap.tcl``. Its ``SE`` goes to ``scan_en``, and its ``SI`` is looped to its own ``QN`` until the chains are stitched. The four reset synchroniser flops are the exception. Synthesis maps them to ``DFFASRHQNx1``, the kit's only flop with an asynchronous set, and asserts that there are exactly four, and the swap keeps them and fails on any other flop without a scan twin, because the kit has no scan flop with an asynchronous pin.

Macros are found by name (``*u_tag_b<bank>_w<way>*``, ``*u_entry_b<bank>_w<way>*``, ``*u_desc_<n>*``) and placed by rule. The pins of every macro lie on one vertical M4 edge, so the macros stand in pairs whose pin edges face a shared channel of 10 um, the left macro of each pair mirrored. Bank 0 runs along the north edge and bank 1 along the south edge, from the west edge, with the tag and entry macros of one way in each pair. The descriptor macros form one pair on each edge, flush with the east edge. In the south row both macros of a pair are also mirrored top to bottom, so that the read data pins lie next to the channel mouth in both rows. Every macro is flush with its core edge, so no row sliver is left beside it. Each macro is then moved inwards by less than one track pitch, so that the centre of every signal pin lies on an M4 track and on an M5 track. The pins are 24 nm squares, and the detailed router reaches them only along a track through their centre. With the pins off the tracks, pin access found no planar access point on any macro and routing stopped with DRT-0255 (runs/route-03). Rows shorter than 14 um are removed, so the channels carry no cells and every remaining row can hold a tap. Rows are also cut over 6 um below (or above) each channel mouth to keep the macro pins reachable.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West, between the macro rows
     - ``scan_*``, ``axi_*``, then ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n`` in the middle, then ``rec_*``
     - M4, M6
   * - East, between the descriptor pairs
     - ``xlt_*``
     - M4, M6
   * - North
     - ``fill_*`` west of the node band, ``node_in[527:0]``
     - M5, M7
   * - South
     - ``node_out[527:0]``
     - M7

The node band lies in the gap between the bank rows and the descriptor pairs. Bit i of ``node_in`` and of ``node_out`` stand on the same M7 track, every other track from bit 0 in the west (pitch 0.128 um, 67.6 um for 528 bits). The node-return registers (``*node_stage1*``, ``*node_stage2*``) are held by exclusive fences that reach 10 um from the north and south core edges under the band.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018
   * - M5, M6
     - straps
     - 0.12 and 0.288 at 5.4
   * - M7
     - straps west and east of the node band
     - 0.544 at 10.8
   * - M7 in the node band
     - straps on the tracks that the bus leaves free
     - 0.032 at 0.512 for each net
   * - M8, M9
     - mesh, M9 straps are the supply pins
     - 1.6 at 21.6

The node bus takes every other M7 track in the band (the ``node_in`` pins with a 2 um margin), so the band gets minimum-width straps on the free tracks in between, alternating VDD and VSS, and the wide straps stop at the band edges. Without band straps the placed design's estimate read 3.42% on VDD under the band, with the 528 flops of each node stage drawing their current through M6 alone (runs/ir-01, whose pictures show both grids), and sign-off read 2.79% on route-03. With them, sign-off reads 1.13% on VDD and 1.16% on VSS. The feed points are the twelve M9 straps of each net, which are the supply pins, along their full length. The M6 to M7 vias are spread with a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias with 0.114 um, because pdngen's default arrays break the via spacing rules. Each macro gets its own grid of M5 straps at 2.16 um, connected down to its M4 supply bars and up to the core M6 straps. Taps (``TAPCELL_ASAP7_75t_L``) stand at the row ends and every 25 um.

Placement
---------

Placement runs at the slow corner with the 5% derates of the constraints. Global placement is timing driven at a target density of 0.60. The chains are then stitched by location by ``scan_stitch.tcl``: the flops of each clock are ordered in a serpentine over columns of 10 um, and the ``clk`` order is cut into 15 chains of equal length, while chain 15 holds every ``cfg_clk`` flop. ``scan_out[k]``, tied low in the RTL, is driven from the last flop of chain k. Tie cells are then spread, every port gets a buffer, and ``repair_design`` follows. Setup is repaired on the legal placement, after ``detailed_placement``, and the wires are estimated afresh before each repair and before the report, because the placer leaves the estimates of its last iteration behind (runs/place-04).

The flow reads ``constraints/func.sdc`` with ``::flow_scan_free`` set, which leaves ``scan_en`` and ``scan_mode`` free, so that shift paths also get hold repair once the clock tree is built. After the tree the same file is read again with ``::clock_tree_built`` set, and port budgets then count from the mean clock arrival. The reset inputs are timed in that file as in both modes at once, and their assertion through the synchroniser stages' set arcs is timed in one cycle of their clock, with the arcs enabled in the timer. Their late edge is launched from a virtual clock of the same period without latency (``rst_n_async``, ``cfg_rst_n_async``), so the paths into the synchroniser stages' set pins are bounded by the 555 ps of their max-delay constraint as in functional mode, and their early edge from the mean arrival of their clock, as the tester drives them in shift mode. Both edges were first given on the real clock, with ``-add_delay``, and the late one then took the early one's reference pin, so the flow read 416 ps of clock latency against the max-delay bound and reported -87.85 ps on these two paths (runs/route-06), which sign-off, one mode at a time, does not see. With the virtual clocks the flow's worst setup and hold on the signed-off layout of release 1.1 read +15.79 ps and +8.93 ps, sign-off's +15.8 and +9.3 ps (runs/hold-02).

Spare cells
-----------

The base layout carries clusters of spare cells, so that a functional fix can be made by changing metal only. The likely fixes lie in the window's hold and select logic, the miss tracker and the fill path, which are compares, reductions and two-way selects, so each cluster holds the cells in the table below. The kit has no 2:1 mux cell, so a mux is built from an ``AO22x1`` whose select arrives true on one AND pair and inverted, through a spare ``INVx2``, on the other. The two ``AO22x1`` and two ``INVx2`` of a cluster give two muxes. Every spare is LVT and none is of the ``xp`` or ``x1p`` sizes that placement bars.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each cluster
     - Inputs tied
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - high
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - low
   * - ``aoi21``, ``aoi22``
     - ``AOI21x1_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``
     - 1 each
     - low
   * - ``oai21``, ``oai22``
     - ``OAI21x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - high
   * - ``xor2``, ``xnor2``
     - ``XOR2x2_ASAP7_75t_L``, ``XNOR2x2_ASAP7_75t_L``
     - 1 each
     - low
   * - ``ao22`` (mux)
     - ``AO22x1_ASAP7_75t_L``
     - 2
     - low
   * - ``inv2``, ``inv4``
     - ``INVx2_ASAP7_75t_L``, ``INVx4_ASAP7_75t_L``
     - 2 and 1
     - low
   * - ``buf4``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - low
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - low (``D``, ``SI``, ``SE``)

``XOR2x2`` and ``XNOR2x2`` are used instead of the x1 sizes, which are wider in this kit. A cluster also holds one ``TIEHIx1`` and two ``TIELOx1`` cells, each with at most 16 input pins (``spare_tie_fanout``), so a cluster is 20 cells of 2.26 um2. The kinds, their counts, the pitch and the distance limit are set in ``flow/settings/place.tcl``.

The placed design has 53 clusters: 901 spares and 159 tie cells, 1.5% of the standard-cell area (runs/route-09; 54 clusters and 918 spares in the base of release 1.2). The spares are 1.7% of the other standard cells (about 54,700 after placement). The count is set by reach rather than by a share of the cells. Every logic cell must have a spare gate of each kind within 20 um (cell centre to cell centre). A connection of that length adds about 3.5 fF at the flow's wire estimate (0.175 fF/um), the load of a few gate inputs, so a fix rarely needs a spare buffer for its wires.

Placement
~~~~~~~~~

``flow/scripts/spares.tcl`` creates the clusters in the placement stage, after global placement, scan stitching and tie spreading, and before the port buffers and ``repair_design``. Cluster sites start on a grid of 10 by 5 points at a pitch of about 25 um over the core. Each site is moved to the nearest row area where the whole cluster (four rows of about 2.8 um) stands clear of the macros, their 1 um halos and the node-stage fences, and a site that lands within half a pitch of another is dropped. This leaves 40 grid clusters. Clusters are then added where a cell still lies more than 17 um from a cluster centre, which is the 20 um limit less a 3 um margin for the cluster's own extent, legalisation and the cells that repair adds. On the current netlist 14 clusters are added in this way. Cells that global placement left inside a macro halo are not counted, because legalisation moves them out. The spares are created ``PLACED`` and are legalised with the other cells by the stage's ``detailed_placement``.

Of the 918 spares, 476 stand in the node band between the two stage fences, 306 in the channel between the macro rows (west of the window and between the descriptor pairs) and 136 in the open area beside the node band. The spare cells are not part of the utilisation that the floorplan check judges, since that area is recorded before global placement.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Each cluster has its own tie cells (``spare_tie_c<n>_hi_<k>``, ``spare_tie_c<n>_lo_<k>``). The inputs of ``nand2``, ``oai21`` and ``oai22`` are tied high and all others low, so both levels are at hand in every cluster for the inputs that a used spare leaves over. The tie cells are created after ``repair_tie_fanout``, so their nets are never split. Spare outputs are left open.

Every spare gate, every tie cell and every tie net is dont_touch, which keeps them out of the resizer's repairs and out of hold repair. The supplies are connected before dont_touch is set, because ``global_connect`` skips dont_touch cells. Later calls of ``global_connect`` therefore print ``ODB-0383`` for each spare, which is expected.

Spare flops
~~~~~~~~~~~

Spare flops are left out of the scan chains, because stitching happens before the spares exist. Their ``SE`` and ``SI`` are tied low with ``D``, so a used spare flop can join a chain by metal. The scan checks count them separately and report them as left out.

A spare flop's ``CLK`` is on the ``clk`` port net at placement, so that every register has a clock in the early sign-off of the placed design (an open clock pin failed its ``constrained`` check), and the flop is not dont_touch, because the tree builder stops with ODB-0370 on a dont_touch sink that it finds. The tree stage takes the spare flops off ``clk`` before the tree is built, as it does the SRAM clock pins, so that they do not shape it. Once the macro clock pins are hung on the leaves, and before the gated branches are balanced, ``flow/scripts/spare_clocks.tcl`` connects each spare flop's ``CLK`` to the nearest ungated ``clk`` leaf (the output net of a tree buffer that drives scan flops, found by the same query as for the macros), measured to the nearest pin of that net. A flop farther than 5 um from that pin (``spare_clock_reach``) is moved beside it first, and the legalisation that follows the macro clock buffers places it, because a spare flop 31 um from its leaf broke the 60 ps clock slew limit at TT (73.5 ps, runs/route-07). On the tree of route-07, 23 of the 54 flops move, and the farthest then stands 4.7 um from a pin of its leaf. The script then sets the flop dont_touch. The spare flops therefore leave their clusters, and the 20 um reach rule holds for the spare gates only. A spare flop therefore reaches the sign-off database with its clock on a leaf and its data tied.

Making a fix
~~~~~~~~~~~~

A fix takes the spares of the clusters nearest to the logic that it changes, as listed in the hand-off file. For each spare that is used, its inputs are cut from the tie net and connected to the fix's signals, and its output is connected to the load. An input that the function leaves unused stays on the cluster's tie net of the right level (for example, a ``nand2`` used as an inverter keeps one input high). A spare flop only needs its ``D`` and ``QN`` connected. To put it on a chain, its ``SI`` and ``SE`` move from the tie net to the previous flop's ``QN`` and to ``scan_en``. No cell is added or moved, so only the metal layers change.

Clock tree
----------

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), since the platform's default figure is for a much thinner wire. The SRAM clock pins are taken off their net before ``clock_tree_synthesis``, which builds the register trees of both clocks from their ports with ``BUFx4``, ``BUFx8`` and ``BUFx12`` cells and clusters of 20 sinks within 40 um. The stages that follow are scripts of the team's own.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - Trunk
     - ``clock_trunk.tcl``
     - Five ``BUFx12_ASAP7_75t_L`` stages, 40 um apart, carry ``clk`` from the west port to the centre of the die, where the roots of the tree are moved. The stages are then fixed.
   * - Macro clocks
     - ``cts.tcl``
     - Each SRAM gets its own buffer, of the size of the nearest ungated leaf buffer of ``clk``, fed from that leaf's input net and placed beside its clock pin, so it is clocked with the flops of that leaf.
   * - Gated branches
     - ``clock_balance.tcl``
     - The tree builder's delay buffers at the end of the trunk are removed, and ``BUFx4`` delay buffers are added ahead of the earlier of the two branches there (the clock gates' tree and the ungated registers' tree) until the mean register arrivals of the branches at SS are within 10 ps (runs/cts-02).
   * - ``cfg_clk`` match
     - ``clock_match.tcl``
     - ``BUFx4`` delay buffers are added at the ``cfg_clk`` port, one at a time, until its mean register arrival at SS is within 10 ps of that of ``clk``. The target is 20 ps.
   * - Scan restitch
     - ``scan_restitch.tcl``
     - The chains are cut again by clock leaf. Leaves under one clock gate form a group, and every ungated leaf is a group of its own. The groups are visited in a serpentine over columns of 20 um, the leaves of a group latest clocked first (at FF), and the flops of a leaf by nearest neighbour. The ``clk`` order is cut into 15 chains of equal length, chain 15 holds every ``cfg_clk`` flop, and a chain is turned round where that lowers the skew summed over its links. Port buffers keep their ports, and buffers left driving nothing are removed.

The stitch by location after global placement ignored the tree, so two thirds of the chain links crossed leaves, clock gates or the gated and ungated branches, and 56% of the hold buffers drove nothing but a scan input (runs/hold-01). Restitched by leaf, 9,623 of the 10,368 links join flops of one leaf, 640 join leaves of one gate and 105 cross gates, against 3,238, 2,869 and 4,261 before, and the scan links that miss hold at FF before repair fall from 1,484 to 23 (runs/hold-02).

Setup is then repaired with the slow corner alone, and hold in a session of its own with both corners and a margin of 10 ps. Hold repair may use the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which the platform bars together with the other xp67 cells. It repairs about one endpoint an iteration and is bounded by its share of added buffers (6% of the cells), because ``-max_iterations`` does not stop it. With both corners loaded, setup repair made no progress on the clock-gate enables of the first tree (runs/cts-01).

Routing
-------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with capacity adjustments of 0.5 on M2, 0.3 on M3 and M4 and 0.2 above. Setup is not repaired at this stage, because setup repair made no progress with every move routed again (runs/route-01). Hold is repaired on the global-route parasitics, incrementally routed, so that few misses reach the routed database. The reset inputs reach only the synchroniser stages' set pins, whose removal is not checked, so ``reset_hold_pins`` is empty and no delay cell goes in front of them. The rest is repaired to a margin of 14 ps, the hold ECO's 10 ps plus 4 ps for the spread between the global-route estimate and the extracted wires, and a delay cell is taken only where setup keeps 100 ps, about an HB4's delay at SS, because with no setup margin hold repair put one on the ``xlt_ready`` load tree where setup had less than the cell's delay (runs/route-05). On the databases of runs/route-06, hold at FF fell from the global-route estimate to the extracted wires by 4.9 ps at the first percentile of endpoints (median 0.4 ps), and a 14 ps margin would have left 4 endpoints short of 10 ps once extracted (runs/hold-02). The guides are then written for the detailed router, which runs on the same layers. Its log gives the markers of each iteration by type and layer, and the router writes a DRC report after every iteration (``-drc_report_iter_step 1``, as ``route_drc.rpt-<n>.rpt``), which ``scripts/drc_markers.py`` summarises by type, layer and 25 um bin, with the share that stands where a marker of the iteration before stood. In route-08 the markers after iterations 1 and 2 stood over the whole logic area, roughly in proportion to its cell density, and moved from one iteration to the next; the six that outlived iteration 3 (three iterations, then a stubborn-tiles iteration of about six minutes) each touched or stood within 40 nm of the M3 pad (100 x 28 nm) of a supply via stack from the rails up to the M5 straps (runs/route-08). No change has been made at either cause.

The post-route stage (``route_repair.tcl``) places the fillers, writes the database, then extracts the routed wires and reports timing for both corners. The database is written first because extraction drops the router's patch metal from the database in memory, which left thousands of opens and shorts in runs/signoff-03. The hold ECO (``route_eco.tcl``) starts from that database in a new session and reads the extracted parasitics for both corners. Before any repair it matches ``cfg_clk`` to ``clk`` again on the extracted wires (``clock_rematch.tcl``), because the tree stage matches the two on the placement estimate, and once extracted ``cfg_clk`` reached its registers 22.3 ps after ``clk`` at SS against the specification's 20 ps (runs/route-05). The ``BUFx4`` delay buffers at the ``cfg_clk`` port are swapped to their SLVT twins one at a time, from the port inwards, until the mean arrivals at SS lie within 10 ps, half the tolerance. A swap keeps footprint and pins, so the wires and their parasitics stay valid, and the hold repair that follows sees the new arrival. The stage then repairs slew and capacitance on the extracted wires with 10% margins (``repair_design``; a valid-clear buffer tree of the base of route-09 had 379 ps of slew at FF after the first route), and then the hold misses left with a 10 ps margin, in the same way as at global route, and legalises only the new cells, the others being locked.

The hold ECO routes only what it changed. The wires of every net on a new or changed cell are removed, and ``route_passes.tcl`` routes the change in passes of 10 iterations, up to 6, each in a session of its own (``route_pass.tcl``) that starts from the placed change. A pass lifts the non-default rule of every kept net before it routes and puts the rules back before it writes the database, so the router judges the kept wires by the rules they were routed to. With the rule in place the kept wires of the 184 clock nets that carry the tree's rule read as spacing markers against the rails on M1 and M2, because the first route had left them at pin-access spacing where they meet their pins, and until release 1.2 every pass removed those wires and routed the clock nets again (runs/eco-04). When a pass holds nets as fixed wiring (below), a pass that ends clean is checked again by the router's own DRC (``drt::check_drc``) in a session of its own on the written database, over the area of the nets it routed (``route_check.tcl``), and a marker between two nets there fails the pass unless the same check reports it on the placed change before the first pass. The check reports markers that the signed-off base has and the sign-off does not fail (45 in the revision's area, runs/eco-05), hence the comparison. With nothing held the router judges every rule itself, and the check is not run, because over the revision's area it took 30 GB. With the rules lifted, the base's hold ECO routes its two delay cells in one pass with no marker after the first iteration, in 16.7 minutes for the stage against 52.4 in release 1.2, and routes no net again besides the four of its change (runs/eco-05). A pass that fails names the nets of its DRC markers and of any pin without an access point (DRT-1231), and the next pass routes those again too, clock nets aside. Each failed pass keeps its DRC report (``*_drc_pass_<n>.rpt``). A pass is clean only if its session ended normally, wrote its database and a DRC report, the report holds no marker and the check passed. A router that stops (DRT-1231, say) writes no report, and its pass counts as failed, which ``make route-pass-test`` shows on recorded cases. If no pass is clean, every signal wire is removed and the whole block is detailed-routed again from the guides. The stage's log and ``route_eco.txt`` say which route ran, with the endpoint and delay-cell counts of the repair. If the repair changes no cell, nothing is routed. ASAP7's technology LEF has no antenna rules, so ``check_antennas`` has nothing to find and no diodes are inserted. Decap and filler cells fill the rows after detailed routing.

Holding the kept nets as fixed special wiring was tried first and is kept as a mode of ``route_pass.tcl`` (``ROUTE_PASS_HOLD``). With every net held the hold ECO routed in 9 seconds, but the router does not judge corner spacing against special wiring, and the metal fix's sign-off found four such markers; with only the clock nets held, the revision's first iteration left thousands of markers (runs/eco-05).

``make route-eco-count`` compares the hold ECO's database with the post-route database it started from (``scripts/eco_count.tcl``). A net counts as routed again when its wire differs in any opcode or coordinate, and it is classed as a clock net (signal type ``CLOCK``), as the change's own (new, with other terminals, or on a changed cell) or as other. The count fails on a clock net routed again, unless the net only gained the clock pins of new flops. On release 1.2's hold ECO it fails, with 136 clock nets, 4 of the change's own and 70 others routed again (runs/eco-05).

The final stage writes the database, the DEF and the netlist before any parasitics are read, then extracts parasitics with the platform's rules and reports timing at both corners. The GDS is streamed by KLayout from the DEF with the cell layouts of the three Vt libraries. The SRAMs have only abstracts in the kit, so their cells stay empty in the GDS.

Reordering ECO
--------------

The reordering revision is made on the signed-off routed database of the base by ``flow/scripts/eco_layout.tcl`` (``make eco``, settings in ``flow/settings/eco.tcl``), into ``build/eco/flow/``. ``scripts/eco_synth.sh`` synthesises a patched copy of the RTL with the base settings, for the equivalence check of the sign-off. The stage finds the hold match's cells by name and adds the compares of identifier bits 12:9 and the four ``newest_tag_low`` flops with database commands. The flops take the clock leaf of the newest-miss bank and set flops and join scan chain 9 next to them. Only the new cells are legalised, with every other cell locked, and only new cells and cells on the new paths are resized. Hold is repaired with delay cells in front of the new cells. The wires of the change's nets are removed (285 nets on the base of route-09), and the change is routed on the kept wires with their rules lifted, in the passes of the hold ECO (``eco_incremental_iterations``, 10 iterations, up to ``eco_incremental_passes``, 3); if no pass routes clean, every signal net is routed again from the guides. Until release 1.2 each pass also removed the wires of the 184 clock nets with the tree's non-default rule, and the changed leaf's arrival moved with its rerouted neighbours (488.0 to 546.7 ps at SS in the base of route-08, 495.2 to 556.3 ps in its revision, runs/eco-05). On the signed-off base of release 1.1 the first such pass stopped in its third iteration on DRT-1231 at the D pin of ``u_core.u_tracker.g_entry[0].address_q[10]_reg``, and the second routed clean; the two took 83 minutes at 14 threads (runs/eco-02, runs/eco-04), and on the base of release 1.2 one pass took 50 minutes (runs/route-08). On the base of route-09 the one pass, with the rules lifted, routed clean after five iterations (1,654, 107, 72, 1, 1 and 0 markers) in 31 minutes, and only the leaf that gains the flops was routed again (runs/eco-06). The count fails the stage's result where the router has routed another clock net again: it did so for two gated leaves on the base of release 1.2 (runs/eco-05), because with nothing held the router rips up and routes again every net of a marker's worker, clock nets too. The stage holds setup through the change to the start's worst slack on the placement estimate, which since release 1.2 is the design's own: on the base of route-08 the change placed left 19.4 ps against the start's 40.1 ps, and one resize brought it back to 40.1 ps. In release 1.1 that worst slack was the reset max-delay paths' artefact of the scan-free constraints (-100.9 ps), so the target fell to 0 and nothing was resized, and once routed and extracted the change missed by 12.1 ps at SS after the route from the guides (runs/eco-02) and by 7.6 ps after the incremental route (runs/eco-04). A second stage, ``flow/scripts/eco_vt.tcl`` (``make eco-vt``, settings in ``flow/settings/eco_vt.tcl``), extracts the routed database and, if a path of the ``clk`` or ``cfg_clk`` groups is then short of 10 ps at SS, swaps the new cells and the base's combinational cells on it (clock and hold delay cells aside) to their SLVT twins; it made 39 swaps in release 1.1 and none in route-08, where the change had +25.4 ps at SS once extracted, nor on the base of route-09 (+9.1 ps, runs/eco-06). A swap keeps footprint and pins, so no wire changes and no cell moves; each swapped cell of the base counts as resized. The stage fails if setup at SS or hold at either corner is then negative. ``scripts/eco_count.tcl`` counts added, removed, resized and moved cells between the two databases against the limit of 400, and fails if a new flop is not on a clock net of the base (runs/eco-01) or if a clock net other than the leaf that gains the four flops is routed again.

Metal-only fix
--------------

The access-error fix (level ``mrigal_slc_metal_eco``) is made on the routed database of the base with spare gates alone, so that it changes only metal and via layers (``make metal-gds``, settings in ``flow/settings/metal_eco.tcl``, into ``build/metal/flow/``). ``scripts/eco_synth.sh`` synthesises the RTL patched by ``eco/metal/rtl.patch`` with the base settings, and the two response flops ``u_axi_slave.axi_bresp[1]_reg`` and ``u_axi_slave.axi_rresp[1]_reg`` must come through with their names.

``scripts/metal_eco_plan.py`` maps the change onto spare kinds. ``eco/metal/mapping.txt`` gives, for each of the two flops, the new decode as a small network of spare kinds over nets of the base (``write_address[3:0]`` of the slave for writes, the buffered ``axi_araddr[5:2]`` for reads). The planner reads the base's final netlist, the patched netlist and the cell functions of the Liberty files. It takes each input pin of the combinational cells in the flop's next-state cone whose cell reaches no other register or port, and tries the net at that pin ORed with the decode, or ANDed with its inverse. Each try is screened by bit-parallel simulation and then proved against the patched netlist's next state with z3, with registers and ports as free variables. The join gate follows from the form: ``nand2`` of the net's inverse and the inverted decode, or one ``ao22`` (one input tied high) or ``aoi21`` where the decode ends in an AND of two signals. An inverse of the joined net already in the base saves an inverter. The join points are ranked by gate count, then by distance from the flop, and ``METAL_ECO_CHOICE`` picks one (0, the first, by default). The chosen mapping is proved once more as a whole, and the planner writes the gates and connections (``plan.txt``) and its report (``reports/plan.txt``).

On the base of route-09 (runs/metal-02) the write side joins the write error (``_01807_``, input ``A1`` of the ``AOI21`` in front of the ``bresp`` flop) as an AND with the inverse of the decode, in five gates, because the base has no inverse of that net; its other proved join point also takes five. The read side joins input ``A1`` of the ``OA21`` of the read error (``_01032_``) through ``ao22``, in three gates, and has seven other proved join points of three gates. On the base of release 1.2 each side took three gates (runs/metal-01).

``flow/scripts/metal_eco.tcl`` then works on the base's final database with its fill in place. Each flop's gates come from the unused spares of the clusters nearest to the cell that takes the join, the nearest cluster first (``metal_eco_cluster_choice`` skips clusters). The spare's inputs are cut from their tie nets and connected, an input tied high in the plan goes to the cluster's tie-high net with the fewest loads, and the output drives a new net named after the gate. Dont_touch is lifted from the spare and the tie net only while they are connected. Every net that gained or lost a pin loses its wires, the global route is updated incrementally, and the passes of the hold ECO route those nets, without placing fill. No cell is added, moved, removed or resized, and no repair runs, so setup and hold rest on the choice of join points and spares. The final stage and the GDS follow as for the other levels. ``make metal-count`` runs the ECO count against the base with a limit of 0 changed cells.

The sign-off command's frozen check of both revisions keeps the ports, pins, outline and clock tree and the M8, V8 and M9 layers of the base. ``make eco-macro-supply-check`` and ``make metal-macro-supply-check`` (``scripts/macro_supply_check.tcl``) compare the macros and the whole supply grid of each revision with the base's final database: every macro by name, master, location and orientation, and every special wire shape and via of each supply net (signal type ``POWER`` or ``GROUND``) on every layer, by net, wire type, layer or via, rectangle and shape type. The check fails on any difference and lists the first ten lines that differ on each side. It also fails when a database cannot be read or holds no macro or no supply wiring. Each revision's sign-off runs it (``make eco-signoff``, ``make metal-signoff``). ``make macro-supply-test`` (in CI, 47 s) shows it passing on an unchanged copy of the placed database and failing on copies with a macro moved by one site or flipped, a supply via removed, an M5 strap shortened by 1 um, an M1 rail moved by one database unit, no macro or no supply wiring, and on a missing or unreadable database. On the placed database it reads 20 macros and 70,837 supply shapes and vias in 3.9 s (4.7 s with the start of the tool, 0.56 GB).

``make signoff`` starts the restructuring proof in the background, since it reads only the RTL, and builds the base to GDS. It then starts the layouts of the two revisions in the background, the reordering revision's (``make eco-synth eco-gds``) and after it the metal fix's (``make metal-synth metal-gds``), so that no two detailed routes run at once, while the base goes through the sign-off command and the project's checks, among them the ECO count of its hold ECO (``make route-eco-count``) and the digest of its base layers (``make base-digest-check``). It waits for the proof, whose last lines it prints from ``build/proof.log``, and for the layouts (log ``build/revisions_layout.log``), and then signs off the two revisions side by side (``make eco-signoff``, ``make metal-signoff``). Within each, the sign-off command runs in the background beside the level's own checks, which read only the layout. The background sub-makes run with ``make -o`` on the base's final database, GDS, netlist and SPEF, and every sub-make of the revisions names them again, because make passes no ``-o`` down, so that no two makes check the base's stages at once. The command fails if any of its parts fails; a part that fails does not stop the others, except the base's flow, on which every later part rests. Every stage writes its wall time and peak memory beside its log (``logs/<stage>.time``), and each sign-off run beside its own log under ``build/``. ``make release`` then runs the sign-off command with ``--release`` on the three levels side by side, each with its own folder under ``build/release/`` so that the sign-off runs' logs stay.

Along the longest chain of a clean checkout, release 1.2 took 5 hours 21 minutes on a 15-core machine (runs/route-08): the base to GDS 2 hours 58 minutes (synthesis 2 minutes, placement 6, the tree stages 15, global route with its hold repair 7, the first detailed route 90 with pin access, the hold ECO 52, of which 48 in its route pass), the revision's layout 63 minutes beside the base's sign-off and checks (53 minutes), then the revision's sign-off 66 minutes and its checks and views 15. The two route passes of the ECO stages, 48 and 50 minutes for changes of 2 and 150 cells, are mostly the 184 clock nets with the non-default rule that each pass removes and routes again. Release 1.1 took 4 hours 57 minutes on the same kind of machine and about 7 hours 40 minutes on the slower machine of route-06 (runs/route-06, runs/eco-04). On main the stages ran one by one rather than as one ``make signoff``: the base to GDS took about 3 hours 30 minutes of stage time (the first detailed route 108.6 minutes, the hold ECO 56.2, runs/route-09), the revision's layout 54 minutes and the fix's 36 (runs/eco-06, runs/metal-02), and the three sign-off runs 53, 56 and 46 minutes at 10.5 GB peak each. A detailed route takes up to 27 GB, so two of them, or one beside a sign-off run and a level's views, do not fit in 47 GB: the kernel's out-of-memory kill stopped the fix's route pass beside the revision's sign-off and views, and one sign-off run where three ran beside two levels' checks (runs/metal-02).

Settings by stage
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Value
   * - Synthesis
     - delay target, Vt
     - 1,111 ps, LVT
   * - Floorplan
     - target utilisation, aspect ratio
     - 52%, 2:1
   * - Floorplan
     - macro channel, halo, mouth
     - 10 um, 1 um, 6 um
   * - Floorplan
     - shortest row, tap spacing
     - 14 um, 25 um
   * - Floorplan
     - node stage depth, window density limit
     - 10 um, 65%
   * - Placement
     - target density, Vt
     - 0.60, LVT with SLVT for repair (at most 25% of cells)
   * - Routing
     - signal layers, clock layers
     - M2 to M7, M4 to M7

Floorplan and scan check
------------------------

``make flow-check`` holds the placed database, or a DEF given as ``CHECK_INPUT``, and the flow settings to the floorplan and scan targets. Each item prints PASS or FAIL, and the target fails if any item fails or the check cannot run.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``utilisation``
     - cells, taps and macros over the core within one point of 52%
   * - ``outline``
     - die 2:1
   * - ``macro_edges``
     - 20 macros, each flush with the north or south core edge
   * - ``macro_facing``
     - pins on one edge, facing a macro whose pins face back across at least 10 um
   * - ``keepouts``
     - no cell in a macro halo, no row under 14 um
   * - ``pin_sides``
     - each port group on its edge
   * - ``node_pins``
     - 528 bits, ``node_out[i]`` at the x of ``node_in[i]``, ascending, band in the middle third
   * - ``node_stage1``, ``node_stage2``
     - every stage flop within 10 um of its edge
   * - ``window_density``
     - cell area over row area between the bank rows and the descriptor pairs below 65%
   * - ``scan_chains``
     - 16 chains from ``scan_in[k]`` to ``scan_out[k]``, one clock each (``clk`` for 0 to 14, ``cfg_clk`` for 15), covering every scan flop but the spares
   * - ``spares``
     - the counts of the settings in every cluster, every spare placed, tied and dont_touch (a spare flop once it is on a leaf, and on the ``clk`` port net before), outputs open, and a spare gate of each kind within 20 um of every logic cell; prints the count and worst distance of each kind and the spares in each region
   * - ``routing_layers``
     - M2 to M7 in the settings
   * - ``slvt_share``
     - SLVT at most 25% of the standard cells
