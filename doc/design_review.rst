Design review
=============

The plan was reviewed before design work by reading it against the requirements, and a second reading of the plan followed later. Each row gives a failing case found, its severity, the fix now in the specification or the reason for none, and the run or test that covers it. Bench runs are named by their ``+test=`` argument, the Murphi models by their file.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Label
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Nine records with nine identifiers from reset. The ninth misses with all eight tracker entries busy and stalls A to M, and each entry's retire counted only advancing cycles, so no entry ever freed.
     - high
     - Retire lasts three clock cycles, stalled ones included, and the records in H and C read their sets again.
     - ``slc_pipeline.m``, ``slc_messages.m`` (``make model``), bench ``tracker``
   * - O2
     - X misses and Y merges. While the response waits in the install register, a record of the same set enters with no hold bit and leaves ahead of X and Y.
     - high
     - The word is broadcast and hold bits cleared when the response is accepted. A record entering in that cycle takes the word from the broadcast, later ones the stored word.
     - ``slc_pipeline.m``, bench ``install``
   * - O3
     - Under a stream of one shader, stage D reads the same descriptor macro every cycle, so a descriptor write that waits for a free cycle never happens.
     - medium
     - After four cycles the issue register holds one cycle and the write is forced. The commit is answered within 12 ``cfg_clk`` cycles.
     - bench ``config``
   * - O4
     - A record held by ``xlt_ready`` low relied on a macro output, which is unknown after an idle cycle and changes on a write.
     - medium
     - Macro outputs are used only in the cycle after the read and captured into the output stage, with a two-entry skid buffer.
     - bench ``backpressure``
   * - L1
     - Identifier X installs at edge I. Record R of X read the bank at I-1, misses, merges and enters the window after the broadcast, so it waits for ever or takes another identifier's word.
     - high
     - The tracker entry keeps the word through install and retire, a matching record takes it at window entry, and hold bits come only from entries in request or wait.
     - ``slc_pipeline.m``, bench ``install``
   * - L2
     - A fill outstanding on tag 0 is cleared by ``rst_n``, a new miss reuses tag 0 and receives the old response. An invalidate walk cleared a set before a pending fill installed into it.
     - high
     - The fill responder must be reset with ``rst_n``. An invalidate lets every outstanding fill install and retire, then clears the valid bits in one cycle.
     - ``slc_messages.m``, bench ``errors``, ``main_reset``, ``misses``
   * - L3
     - ``cfg_rst_n`` cleared the base under misses in flight, and a request held by ``fill_req_ready`` changed its address while valid. A base written as two words could be used half-written.
     - high
     - Each tracker entry keeps its request address. The main domain works from copies loaded by a handshake, and the base copy changes only with no fill outstanding.
     - bench ``cfg_reset`` with a request stability assertion in every run
   * - L4
     - One reading of the plan dropped the node-return bus contents during ``rst_n``, though traversal cannot refuse a node.
     - high
     - The stages are in neither reset, and the minimum ``rst_n`` covers two cycles with the clock running.
     - bench ``main_reset``, ``both_reset``, ``make xcheck`` (``node_out`` known after reset)
   * - L5
     - Reserving a tracker entry for every record in flight ran a hit stream at two thirds of a record per cycle with six entries busy.
     - medium
     - No reservation. A miss that finds the tracker full stalls A to M until an entry frees.
     - bench ``tracker``
   * - B1
     - With one in-order input register, a fill install stalled lookups to both banks.
     - high
     - The response waits in an install register and takes its bank when H is empty or reads the other bank, forced after four cycles.
     - bench ``install``
   * - B2
     - Adding a stage after the reference is tagged changes ``xlt_valid`` by a cycle, and the restructuring proof must fail.
     - high
     - The stage count was fixed at the reference, with C split from M (latency 6 against 7).
     - bench ``workload`` (latency figure), ``make proof`` (fails on a copy with an output changed)
   * - B3
     - Window depth could not bring the count near 48,000, and the area per cell ignored scan flops.
     - medium
     - The depth is set within 12 to 20 from the first synthesis while the select loop closes, and the outline is derived from area.
     - first synthesis cell table, runs/place-04 (setup at placement with fresh wire estimates)
   * - B4
     - A 236 x 120 um die is 1.97:1, and utilisation left out the taps.
     - medium
     - The outline is derived from the scan-swapped netlist at 52% with cells, taps and macros counted, and fixed at RTL freeze (core 249.48 x 124.74 um).
     - ``make flow-check`` in CI (utilisation and outline items)
   * - B5
     - Two misses to an empty set both saw four invalid ways and installed into way 0.
     - medium
     - Valid bits and replacement state are flops, so every install is seen at once, and the macro models overwrite.
     - bench ``misses``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Label
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The base changes from 0x0001_0000_0000 to 0x0002_8000_0000 while records flow, low word first. With the tracker empty, a handshake after the low-word write would load 0x0001_8000_0000 and a miss would fetch from it.
     - high
     - Only the high-word write requests the load, both words move together, and the AXI response comes after the load, so a further base write waits.
     - bench ``config``
   * - R2
     - Nothing after stage M read identifier bits 39:5, so synthesis removed the window's tag bits that the reordering change compares, and the change would need 64 more flops than its four.
     - medium
     - The output status carries identifier bits 13:9 in place of bits 4:0, so every window entry keeps the low tag bits as live flops.
     - every bench run checks the status field
   * - R3
     - The tracker is full and a cached record P of bank 0 waits in C. An install of bank 0 took the bank in the cycle of P's repeated read, so P compared tags against a write's output.
     - high
     - Stage C's repeated read takes part in the install arbitration, and after an install takes the bank, C reads its set again before it advances.
     - ``slc_pipeline.m``, bench ``tracker`` (its stage C case, alone ``+test=stall_install``)
   * - R4
     - A hit of set S entered the window in the cycle of tracker entry 3's broadcast and got hold bit 3, which nothing cleared, so it stayed held and later records of S overtook it.
     - high
     - A record entering in the broadcast cycle has its hold bit for the broadcasting index cleared whatever its identifier.
     - ``slc_pipeline.m``, bench ``install``
   * - R5
     - No reset initialised the main-domain copies of enable and base, and clearing them with ``rst_n`` alone would leave ``rec_ready`` low with the configuration still set.
     - high
     - ``rst_n`` clears the copies, and when it ends they are reloaded from the committed configuration before any record is accepted.
     - bench ``main_reset``

Reordering revision
-------------------

The reordering revision was read against the requirements and against the window and tracker sections that it changes, with its hold rules and layout rules worked cycle by cycle. Each fix is made in the specification or the interface page, and each directed test is in the revision's bench under the name given. Group order, merges, fill errors, the broadcast cycle, records that take a stored word, invalidate, main reset, a full window and the count of four flops were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Label
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The four new flops join the nearest leaf in the window region, which is gated by a window entry's clock gate. Miss A of group 3 is allocated while that gate is open and miss B of group 5 two cycles later while it is closed. In the select cycle after B's allocation the register still holds group 3 with valid set, so an older eligible record of group 5 issues and one of group 3 is held back. If the gate has not opened since reset, the netlist simulation reads unknown bits with valid set and the issue register goes unknown.
     - medium
     - The layout rules name the leaf. The four flops join an ungated leaf of the ``clk`` tree, as the newest-miss valid, bank and set flops are not in a gated group, and a ``clk`` chain.
     - eco bench: ``newest_miss_alternate_groups``, run on the revision netlist
   * - E2
     - The change adds about 146 instances (23 compares of about six cells, four multiplexers and four flops) to a routed database whose free sites hold fillers. Each new cell replaces at least one filler, the legaliser shifts frozen neighbours and setup repair on the select loop resizes cells in place. Removed fillers alone bring the count to about 300, and displaced or resized cells take it past 400, while new logic cells alone give about 150. The same database passes or fails the limit depending on the reading of "added or moved".
     - medium
     - The layout rules define the count as the logic instances, fillers and taps excluded, that are added, removed, resized or placed at a new location or orientation, compared between the frozen and the revision database. New cells go into free sites only and fillers are placed again afterwards.
     - ECO run record (instance comparison against the frozen database), no bench test
   * - E3
     - Records X then Y of one set with equal bits 12:9 and different bit 13, X a miss and Y a hit. The window section says that the change compares the newest miss against bits 13:9, which puts X and Y in different groups and lets Y leave first. The reordering section and the interface page compare bits 12:9 only, so Y waits for X. A bench or RTL written from the window section differs from one written from the reordering section.
     - low
     - The window section says that the change compares bits 12:9 of each entry and that bit 13 is kept for the output status only.
     - eco bench: ``group_bit13``
   * - E4
     - A miss of set 5 with identifier bits 13:9 equal to 3, then a hit of set 9 with the same bits. The hit leaves first, though both carry 3 in ``xlt_data[191:187]``, which the output fields describe as the dispatcher's grouping. A hit of set 5 with bits 13:9 equal to 19 is in the miss's group and stays behind it although its field differs. The output carries neither bank nor set, so the order group cannot be found from ``xlt_data``.
     - low
     - The output fields name bits 191:187 as identifier bits 13:9 without a use, and the reordering section of the interface page states that the group cannot be derived from the output.
     - eco bench: ``group_other_set``
   * - E5
     - Misses A and B to one set with equal bits 12:9, then a hit C of that set with other bits 12:9, and A's response last. The row for two misses in one group refers to the base revision, whose text holds every later record of the set behind A, so a scoreboard built from the row expects C after A's records. The revision lets C leave first.
     - low
     - The row gives the outcome of the revision itself. B and the later records of its group wait for A's response, and later records of the set in other groups are not held by A.
     - eco bench: ``two_misses_one_group``

Findings on release 1.1
-----------------------

Release 1.1 was read against its run records after it was signed off. Each finding below changed the flow for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Label
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The chains were stitched by location before the tree existed, so only 3,351 of the 10,368 links joined flops of one leaf. 1,252 of the 2,340 hold misses at FF before repair were scan links between leaves, and 56% of the hold buffers drove nothing but a scan input.
     - medium
     - The tree stage restitches the chains by leaf and clock gate (``scan_restitch.tcl``), keeping 16 balanced chains, ``cfg_clk`` on its own and no chain ending on a synchroniser's first stage.
     - runs/hold-02, runs/route-07, runs/route-08 (1,244 endpoints short and 1,718 delay cells at the tree stage, against 4,677 and 5,170), ``make scan-check`` on the final database
   * - L2
     - The hold ECO placed about 155 delay cells on the routed database and then removed every signal wire and routed the block again from the guides (87.5 minutes in route-06).
     - medium
     - Hold is repaired again at global route to a margin taken from the correlation of global-route and extracted hold, and the hold ECO routes only its change on the kept wires in passes, with the route from the guides as a fallback that its report names.
     - runs/hold-02, runs/route-07, runs/route-08 (2 delay cells in the hold ECO, routed incrementally in one clean pass in 48 minutes); release 1.3 routes such passes with the kept clock wires (runs/eco-05)
   * - L3
     - The first detailed route took 64 minutes on one machine and 128 on another at 10 threads, with no record of where its iterations were spent, and ran at another thread count than the ECO routes.
     - low
     - Every detailed route runs at ``ROUTE_THREADS``. The first route's iterations are read by marker type, layer, time and place (``scripts/drc_markers.py``) in the run record. The markers of iterations 1 and 2 spread over the dense logic and move between iterations, and the last few stand at the supply's M3 via pads; no change has been made at either cause, and the item stays open.
     - runs/route-07, runs/route-08
   * - L4
     - The flow's final report read -87.85 ps of setup on the reset inputs, which sign-off does not see, so the revision's layout ECO took a setup target of 0 and repaired nothing, and a Vt stage after the route made up for it.
     - medium
     - The late edge of each reset input comes from a virtual clock without latency in the flow's constraints. The Vt stage swaps only where extraction leaves a setup miss.
     - runs/hold-02 (+15.79 ps in the flow against +15.8 ps in sign-off on the same layout), runs/route-08 (+14.86 ps and +11.30 ps in the flow, the sign-off's worst setup and hold)
   * - L5
     - A route pass that stopped on DRT-1231 wrote no DRC report, and the layout stage's summary read "0 markers" for it.
     - low
     - A pass is clean only if its session ended normally, wrote its database and a report without markers. A missing or unreadable report fails the pass and names the router's error.
     - ``make route-pass-test`` (in CI)
   * - L6
     - The base carried no spare cells, so a fix after the base layers are released could not be made in metal only.
     - high
     - 54 clusters of spare gates and flops, tied, dont_touch and within 20 um of every logic cell, with their list in the hand-off views.
     - flow check item ``spares`` (fails on a placement without spares), runs/route-08 (clock slew 41.8 ps with the spare flops by their leaves), doc/integration.rst
   * - L7
     - The integration page gave ``cfg_clk`` 2.3 ps outside the 20 ps match (route-05) and named signoff-05 for the arrivals and drop, while the signed-off layout had it 9.7 ps apart.
     - low
     - Every page names the runs of the layout it describes.
     - doc/integration.rst (route-08's figures), README

Release 1.3 plan review
-----------------------

The plan of release 1.3 was read against the requirements and the whole plan before work began. Each finding below changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Label
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The metal-only fix would be judged against a base changed in the same release. Spare flops for ``cfg_clk`` or a change to the first route would change the base's cells or places, through hold repair, while the fix's frozen check compares only with the base of the same build, so it would pass although release 1.2's base layers needed new masks.
     - high
     - The base's stages up to the first route change only with the base itself, and the kept clock wires are handled where the ECO passes judge them. ``make base-digest-check`` compares the base's sorted instance list (name, cell, place and orientation) with the digest in ``flow/base_layers.sha256``, which is taken again from the final database whenever the base is laid out anew (as for the race and reset-entry mends), and the fix's sign-off keeps ``base_layers``.
     - ``make base-digest-check`` on the base and on the fix's database (runs/metal-02), ``make base-digest-test`` (in CI, fails on a cell moved, flipped, resized or removed)
   * - R2
     - Two detailed routes side by side would exceed the machine's memory, since each loaded the whole block (22 to 30 GB).
     - high
     - No two detailed routes run at once: the revision's layout and then the fix's run beside the base's sign-off, and the two sign-offs follow side by side. Every stage records its time and peak memory beside its log. An ECO pass still loads the whole block (22 to 25 GB in runs/eco-05).
     - stage times and peak memory of the release run
   * - R3
     - The existing testbench rejects the new responses, because the reference model fails any access to words 0 to 13 that does not answer OKAY, and the configuration test writes 0x004, 0x020 and 0x034.
     - medium
     - The level has its own model and testbench patches (``eco/metal/``) with the directed test ``access_errors``, and the interface page gives each level's response rule.
     - the level's bench on the RTL and both netlists, and its mutants
   * - R4
     - Spare flops on ``cfg_clk`` did not fit the spare rules. A cluster's two ``TIELOx1`` already drive 30 of their 32 allowed pins, 146 of the 245 ``cfg_clk`` registers sit behind clock gates, and the flow check expects every spare flop on ``clk``.
     - low
     - Deferred. The flops need ungated ``cfg_clk`` leaves and tie cells of their own, and the base laid out anew for the race and reset-entry mends carries those mends alone.
     - nothing in this release (listed as open)
