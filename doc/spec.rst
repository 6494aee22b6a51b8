Mrigal-SLC specification
========================

Mrigal-SLC is the shader-table linker cache of a GPU ray-tracing unit. It takes hit records from traversal, looks up each record's 40-bit compact shader identifier in a four-way cache of 2,048 entries, reads the entry's 64-bit descriptor from a driver-loaded table and sends the translated launch record east. A miss is fetched over the fill port while records of other sets keep flowing. The block is one flat hardened level in ASAP7, closed at 900 MHz with 20 SRAM macros. The GPU carries 96 copies, one per ray-tracing unit. What is seen at the ports and registers is given in the interface page, and the integration notes give what the surrounding logic must provide.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Main clock ``clk``
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C with 5% OCV; hold also at FF
   * - Configuration clock ``cfg_clk``
     - 2.222 ns, ``clk`` divided by two outside the block, synchronous and timed with ``clk``
   * - Uncertainty
     - setup 35 ps, hold 8 ps
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - Port budgets, from the mean clock arrival at the port registers
     - record input 445 ps, translated output 555 ps, fill port 500 ps each way, node-return bus 610 ps in and 555 ps out, AXI4-Lite 1.1 ns each way
   * - Hit latency
     - 6 cycles from acceptance to output with an empty window, against a limit of 7
   * - Hit throughput
     - one record per cycle
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted
   * - Outline
     - rectangle, 2:1 long east-west, 52% utilisation at RTL freeze
   * - Signal routing
     - M1 to M7
   * - Static IR drop
     - 2% per rail, with 1.4 mW per 256x34 or 256x32 macro and 2.2 mW per 256x64 macro

Pipeline
--------

A record moves through seven registers. Each stage is one cycle, so a hit accepted at edge E0 is presented at E6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - A
     - E0
     - record accepted into the input register
   * - H
     - E1
     - hash and bank select; the four tag and four entry macros of the bank read the set
   * - C
     - E2
     - tag compare and parity beside the macros; the hit vector and the four entry words are registered
   * - M
     - E3
     - way select, replacement and valid update, tracker match by identifier and by set; the result is written to the window
   * - W
     - E4
     - the select loop picks the oldest eligible record into the issue register
   * - D
     - E5
     - the descriptor macro reads the word
   * - O
     - E6
     - the output register drives ``xlt_valid`` and ``xlt_data``; a two-entry skid buffer absorbs ``xlt_ready`` low

The stage count was fixed before the reference RTL was tagged, because the restructuring proof compares outputs cycle by cycle from reset. Stage C is kept apart from M so that the macro outputs need not cross the die in the cycle of the compare. A macro output is used only in the cycle after its read, and every value that must outlive that cycle is registered.

Records are accepted while the window has a free entry for every record in stages A to M, the main-domain ``enable`` copy is set, no invalidate or base load is pending and no tracker-full stall is in effect. Hits are never throttled before that point.

Cache
-----

The identifier is split into a 31-bit tag (bits 39:9) and a 9-bit index. The index is bits 8:0 XORed with a fold of the tag (``id[17:9] ^ id[26:18] ^ id[35:27] ^ id[39:36]``), so tag and index together give back the identifier. Index bit 8 selects one of two banks and bits 7:0 one of 256 sets. A fill therefore stalls only lookups to its own bank.

.. list-table::
   :header-rows: 1

   * - Array
     - Macros
     - Macro
     - Word
   * - Tag banks
     - 8 (2 banks x 4 ways)
     - ``fakeram7_256x34`` (8.93 x 42 um)
     - 31-bit tag and 3 even-parity bits over tag bits 10:0, 21:11 and 30:22
   * - Entry banks
     - 8 (2 banks x 4 ways)
     - ``fakeram7_256x32`` (8.36 x 42 um)
     - 22-bit entry address and 10-bit descriptor index
   * - Descriptor table
     - 4 (1,024 words, interleaved on index bits 1:0)
     - ``fakeram_256x64`` (16.72 x 42 um)
     - root-argument layout and register budget

The macros are single-port with 218 ps clock-to-output and 50 ps setup and hold. Their timing view is typical only, so they carry a 10% derate in every corner. Each sits behind a wrapper (``slc_sram_tag``, ``slc_sram_entry``, ``slc_sram_desc``) that blocks writes in scan mode. The behavioural models follow the kit macro on reads, writes and idle cycles, with the output unknown after a cycle with the chip enable low, but a write replaces the word where the kit model ORs it into the old one.

Valid bits and a 3-bit tree pseudo-LRU for each of the 512 sets are held in flops (3,584 flops). The victim choice at an install therefore sees every earlier install at once, and a reset or an invalidate clears the cache in one cycle without a walk of the tag macros. Invalid ways are chosen first. A hit's update and an install of one set that fall on one edge apply the install's touch first and the hit's second, because the victim was chosen from the state before the hit. A lookup that finds a parity error on a valid way treats the way as not hit and clears its valid bit in stage M. The clear spares every way that an install wrote into the set after the read, whether at the edge that registers the compare, at an edge of a tracker-full stall or at the edge of the clear itself.

Window and select loop
----------------------

The window holds ``WINDOW_DEPTH`` records (15, set from the first synthesis within the accepted range of 12 to 20). Each entry holds the fields that reach the output, among them identifier bits 13:9, the entry word and status, its bank and set, its tracker index, a hold mask of one bit per tracker entry, a flag that the word is present, and a row of the age matrix.

A miss holds every younger window record of its own set until its fill response has been accepted and its word delivered. Held records then issue oldest first, so records of one set leave in arrival order while records of other sets pass freely. A record entering the window is compared with the set of every tracker entry in the request or wait state, which fills its hold mask. The miss allocated at the previous edge is kept in the newest-miss register (valid, bank and set) and compared with every window entry in the select cycle. For that one cycle it makes every window record of its bank and set ineligible, older ones included, and it sets no hold bit. The hold mask is formed in stage M from the tracker as it stands, so in this revision the register only delays records of the set by a cycle. It is kept because the reordering change narrows exactly this compare.

The select loop is that compare, the eligibility of each entry, the oldest-eligible pick from the age matrix and the record mux into the issue register, all in one cycle. A second cycle would let a same-set record issue while its set is held. The hold match and the newest-miss register are kept in their own module (``slc_hold_match``). Each window entry keeps identifier bits 13:9 as live flops, because they reach the output status, and the reordering revision compares bits 12:9 of them with the newest miss. Bit 13 serves the output status only.

Miss tracker and fill port
--------------------------

The tracker has eight entries. Each holds the identifier, bank and set, the request address, the entry word and error flag once the response is in, and a state.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - FREE
     - unused
     - a miss allocates it (lowest free index first)
   * - REQUEST
     - the fill request is waiting for ``fill_req_ready``
     - the request is accepted
   * - WAIT
     - the request has been sent
     - its response is accepted
   * - INSTALL
     - the word is held in the entry and waits for its macro write
     - the write is made (an error response skips this state)
   * - RETIRE
     - the write is done
     - three ``clk`` cycles have passed, stalled cycles included

A miss whose identifier matches an entry in any state other than FREE merges into it. The request address is ``table_base[47:4] + id[39:2]``, computed once at allocation and kept in the entry, so a request held by ``fill_req_ready`` stays stable. Requests go out lowest index first. The response is one beat of four entry words, and the word selected by identifier bits 1:0 is installed.

The response is registered at the port, and the word is broadcast from that register in the cycle after the response is accepted, not at the macro write. Whether the tag names an entry in WAIT is decided at acceptance, so a request accepted at the same edge cannot turn a stray response into a real one. Window entries that wait on that tracker index take it, and every window entry clears its hold bit for that index. A record entering the window in the broadcast cycle takes the word if it merged into that index and has its hold bit for the index cleared whatever its identifier, because the broadcast that would clear it is already over. A record that matches an entry in INSTALL or RETIRE takes the stored word as it enters the window, so it neither requests a second fill nor waits for a broadcast that has passed. Hold bits are set only from entries in REQUEST or WAIT.

The response waits in a one-entry install register, and ``fill_rsp_ready`` is low while it is full. The install takes its bank in a cycle when stage H is empty or reads the other bank and stage C is not reading that bank again during a stall. The install register is loaded at the edge that ends the broadcast cycle. An install refused for four cycles is forced at the sixth edge after its response is accepted. A record in H that reads the same bank waits at that edge, so the forced install holds ``rec_ready`` low at that edge only. A stalled record in C whose bank was taken by an install reads its set again before it may advance. RETIRE lasts three cycles, which covers every record in H to M that read the bank before the write.

A miss that finds no free entry stalls stages A to M until one frees. The records in H and C read their sets again, so stalled cycles count toward RETIRE and the stall cannot wait on itself.

An error response is not installed. Its entry goes to RETIRE with the error flag set, and its records leave with the fill error bit and zero entry fields. A response whose tag names no entry in WAIT is accepted, dropped and counted.

An invalidate stops record acceptance, lets every accepted record finish its lookup and every outstanding fill install and retire, and then clears every valid bit in one cycle, so no fill requested before the command is installed after it.

Descriptor table
----------------

The four descriptor macros are read in stage D at the issued record's descriptor index. A committed descriptor write is made in a cycle when stage D does not read that macro. If no such cycle comes within four cycles, the issue register holds for one cycle and the write is forced. The main domain therefore finishes a write within six ``clk`` cycles of seeing the request, and the commit is answered on AXI within 12 ``cfg_clk`` cycles.

Configuration
-------------

The AXI4-Lite slave and the configuration registers run on ``cfg_clk``. The main domain works from its own copies of ``enable``, ``parity_inject`` and the 48-bit table base. A request from ``cfg_clk`` to ``clk`` is a level that the main domain acknowledges (four-phase), so it is seen once whatever the phase of the two clocks, and its data are held in ``cfg_clk`` registers while the request is up. The crossings between the two clocks are synchronous and timed.

A write to a read-only register (``STATUS`` and the six counters, 0x004 and 0x020 to 0x034) changes nothing. The base and the reordering revision answer it OKAY. The metal fix (``mrigal_slc_metal_eco``) answers it SLVERR, and also answers SLVERR with read data 0 to a read of the write-only ``DESC_COMMIT`` (0x01C). The fix changes only the next state of the registered ``BRESP`` and ``RRESP`` error bits, so it can be made in metal with spare gates, and bit 0 of both responses stays 0 in every revision.

The base is written as two words. Only the high-word write requests the load, and both words move to the main domain together. The main domain stops accepting records while a base load is pending and loads the copy only when no record is in stages A to M and no fill is outstanding. The AXI response of the high-word write comes after the load, so a further base write is held off until the previous one has been taken.

Resets
------

Each reset input sets both flops of a two-flop synchroniser in its own domain asynchronously, and its release passes the two flops. The synchronised reset clears the logic synchronously, because the ASAP7 scan flops have no asynchronous reset, and it also masks every handshake output and accept of the domain combinationally, so no port transfers from the first edge at which the reset input is low. The four synchroniser flops are the kit's asynchronous set and reset flop, outside the scan chains. ``scan_mode`` bypasses the synchronisers.

``rst_n`` alone clears the pipeline, window, tracker, valid and replacement flops, counters and the main-domain configuration copies. When it ends the copies are reloaded from the committed configuration values before any record is accepted. The configuration registers and the descriptor table keep their contents. ``cfg_rst_n`` alone clears the configuration registers and the AXI4-Lite slave, drops any pending request to the main domain, and leaves the main domain translating with its copies. The node-return stages are in neither reset.

The minimum length of ``rst_n`` is 8 ``clk`` cycles. The logic is cleared at the first or second edge after the fall, two cycles let ``node_out`` become known with the clock running, three more cover a pending four-phase handshake with ``cfg_clk``, whose edges come every second ``clk`` cycle, and one is margin. The minimum length of ``cfg_rst_n`` is 4 ``cfg_clk`` cycles, two to clear the slave, one to drop a pending request that the main domain may be acknowledging, and one of margin.

Node-return bus
---------------

The 528-bit bus enters on the north edge, passes two register stages (``node_stage1`` and ``node_stage2``) and leaves on the south edge two cycles later. The first stage is placed within 10 um of the north edge and the second within 10 um of the south edge, so the full cycle between them covers the crossing of the die. The bus pins occupy a band over the middle of the die, with ``node_out[i]`` directly below ``node_in[i]``, and the bus is routed vertically on M7, with M5 where M7 is full. The registers have no enable and no reset, because traversal cannot refuse a node.

Floorplan
---------

The outline is derived from area at 52% utilisation and was fixed at RTL freeze (see below). The floorplan stage takes the synthesised cell area (6,659 um2), adds what the scan swap costs (757 um2 for 10,384 flops at 0.0729 um2 each), an estimate of the taps (141 um2) and the macros (8,618 um2), and divides by 0.52, which gives 31,108 um2. At 2:1 that is a core of 249.4 x 124.7 um, rounded up to whole rows and sites: 249.48 x 124.74 um (1,155 sites by 231 rows, 31,120 um2) in a die of 257.48 x 128.74 um (33,148 um2), with a ring of 4.94 um west, 3.06 um east and 2 um north and south. On the placed, scan-inserted netlist before timing repair, the standard cells take 7,416 um2, the taps 66 um2 and the macros 8,618 um2, which is 51.9% of the 31,046 um2 that the rows and macros cover (``make flow-check``). Utilisation counts standard cells, taps and macros over the core. The first outline, from the plan's estimates, was 232 x 116 um and came to 63% on the real netlist.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the revision that gates the replacement-state groups on the addressed set (runs/cts-01), with ``WINDOW_DEPTH`` 15. The outline above is the frozen outline. A later RTL change needs a reason from a report, a review finding or a failing test, and a restructuring proof against the reference where it must not change behaviour.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West edge, middle
     - input register, hash, AXI4-Lite slave, clock and reset entry
   * - North-west row
     - bank 0 macros (4 tag, 4 entry) along the north edge
   * - South-west row
     - bank 1 macros along the south edge
   * - West band, between the rows
     - tag compare, way select, valid and replacement state
   * - Centre, full height
     - window, select loop and issue register, with the node-return band above on M7, stage 1 at the north edge and stage 2 at the south edge
   * - North, centre-west
     - miss tracker and fill port
   * - East
     - descriptor macros, two on the north edge and two on the south edge, with the output register between them at the east edge

The macro pins are all on one vertical edge, so macros stand in pairs with their pin edges facing a shared channel of at least 10 um, flush with the core edge, with halos that leave rows of 14 um or more for taps. Soft blockages keep logic out of the channel mouths. Placement density in the window region is held below 65% so that the reordering change can be placed without moving the frozen design.

Clocks and power
----------------

``clk`` enters at the middle of the west edge and a trunk carries it to the centre of the die. The macro clock pins are moved onto the register tree after the tree is built. ``cfg_clk`` gets its own tree, whose root is delayed to match the mean insertion of ``clk`` within 20 ps. Clock gates are ICG cells behind the ``slc_clock_gate`` wrapper, with ``scan_en`` on the test enable, for the window entries, tracker entries, replacement-state groups and configuration registers.

``cfg_clk`` is divided from ``clk`` outside the block, so it reaches its pin with a phase error against ``clk``. The divider's flop alone takes 47 ps from clock to output at SS and 27 ps at FF (``DFFHQNx1``, LVT, lightly loaded), and where the parent balances that delay in the ``clk`` branch, the 5% derates of two separate branches of about 450 ps still leave up to 45 ps between them. The block is therefore timed for a phase difference of up to 50 ps between the two pins, in either direction. The functional constraints add it to the uncertainty of the paths between the two clocks in both directions (85 ps for setup, 58 ps for hold), and paths within one clock keep 35 ps and 8 ps. These paths are short copies and handshakes. Their setup keeps more than 380 ps at SS, and the hold repair after the tree needs about 230 delay cells more than without the tolerance (runs/phase-01).

The grid has M1 rails, M5 and M6 straps, wide M7 straps outside the node-return band and minimum-width M7 straps on the band tracks that the bus leaves free, and an M8 and M9 mesh whose M9 straps are the supply pins. Power is estimated at 31.2 mW in the macros plus about 25 mW of logic.

The feed points for the static drop analysis are the M9 supply straps along their whole length. The block is placed flat in the ray-tracing unit, whose own M9 mesh continues over the block at the same 21.6 um pitch, so each strap of the block is a strap of the parent grid and is held at the parent's voltage along its length. The sign-off configuration therefore names no separate sources and feeds each net over its block pins.

The specification's static drop limit of 2% per rail covers the whole path from the parent's bumps to the cell and macro pins, because the parent's drop down to M9 adds to the block's drop from the M9 straps down. The block's share is 1.5% of the rail on each net, and the parent keeps the rest. The locked sign-off limits of the base, which both revisions' configurations include, hold the block's drop to that share (``ir_drop_pct = 1.5`` under ``[limits]``).

Test
----

Every functional flop but the four reset synchroniser stages is a scan flop. There are 16 chains, 15 on ``clk`` and one on ``cfg_clk``, so no chain crosses clocks. ``scan_mode`` bypasses the reset synchronisers and blocks macro writes during shift. The 53 spare flops are scan flops with ``D``, ``SI`` and ``SE`` tied low. They are on no chain, and a spare flop joins one only when a fix uses it. The four flops of the reordering change join existing clock leaves and scan chains.

Reordering revision
-------------------

The reordering revision (``mrigal_slc_eco``) narrows the holds of the window. Records whose identifiers have the same bank and set and equal bits 12:9 (the four low tag bits) form a group, and a miss holds only the younger records of its own group. Hit groups that share a set therefore no longer wait on each other's misses.

A record entering the window is compared with every tracker entry in REQUEST or WAIT on bank, set and identifier bits 12:9, and the matches fill its hold mask. The newest-miss register holds valid, bank and set, and identifier bits 12:9 of the miss allocated at the previous edge. In the select cycle it makes every window record of that group ineligible, older ones included, and it sets no hold bit. Each window entry already keeps identifier bits 13:9 as live flops and each tracker entry its full identifier, so the only new flops are the four bits of the newest-miss register. Like the bank and set, they load at each allocation and have no reset, because they are read only while the valid bit is set.

The rest of the window and tracker is unchanged. A miss merges by full identifier, so a merged record is always in the group of its miss and is held by it as before. A record that matches an entry in INSTALL or RETIRE takes the stored word as it enters. The broadcast clears the hold bit for its index in every window entry, a record entering in the broadcast cycle has that bit cleared whatever its identifier, and hold bits are set only from entries in REQUEST or WAIT. The main reset clears the newest-miss valid bit together with the window and tracker, and the invalidate works as before. The window depth (15, within the accepted 12 to 20), the hit latency of 6 cycles and the throughput of one record per cycle stay as they are.

The change is estimated at about 150 cells and the four flops. It adds 8 four-bit compares at window entry and 15 in the select loop, at about six cells each, and a load multiplexer for each new flop. The set compare of each window entry grows from 9 to 13 bits, which adds at most one gate level to the select loop.

The RTL, testbench and scripts of the base revision are kept unchanged, so that make still rebuilds the frozen database. The revision is built from patches in ``eco/``, which make applies to a copy of the RTL and testbench, and from an ECO script that works on the frozen routed database. The change is placed in the window region, whose density was held below 65% for it. Its layout must keep to these rules:

- At most 400 logic cells are added, removed, resized or moved, counted against the frozen database without fillers and taps. New cells go into free sites and the fillers are placed again afterwards.
- The four flops join the ungated ``clk`` leaf of the newest-miss bank and set flops and an existing ``clk`` scan chain, so their load enable is a multiplexer and not a clock gate.
- Macros, pins, the clock tree and the power grid are frozen.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (plan estimate)
   * - Window, 16 entries, and select loop
     - 8,000
   * - Valid and replacement state, 512 sets
     - 7,500
   * - Lookup pipeline, compare, way select
     - 3,500
   * - Miss tracker and fill port
     - 3,000
   * - Node-return stages
     - 1,200
   * - Issue, descriptor and output stages
     - 1,200
   * - AXI4-Lite slave, counters, descriptor writes
     - 2,500
   * - Resets, scan and clock gates
     - 400
   * - Total
     - 27,300

The planned size of the block is about 48,000 cells. The first synthesis of the full RTL gave 48,671 cells at a depth of 16 and 47,978 at a depth of 15, so ``WINDOW_DEPTH`` is 15, which comes within 22 cells of the plan. The select loop closes at placement at that depth. No logic is added to reach a size. The plan's estimate was low mainly in the valid and replacement state, whose two 512-way read ports and per-set update logic take about half of the cells.

.. list-table::
   :header-rows: 1

   * - Unit (synthesis, ``WINDOW_DEPTH`` 15)
     - Cells
     - Flops
   * - Valid and replacement state (``slc_set_state``)
     - 24,743
     - 3,584
   * - Window and select loop (``slc_window``, ``slc_hold_match``)
     - 6,597
     - 2,494
   * - Miss tracker and fill port (``slc_miss_tracker``)
     - 3,936
     - 1,312
   * - Lookup pipeline, compare and way select (``slc_lookup``)
     - 3,870
     - 651
   * - Output stage and skid buffer (``slc_output``)
     - 2,908
     - 579
   * - Node-return stages (``slc_node_return``)
     - 2,112
     - 1,056
   * - Counters (``slc_counters``)
     - 895
     - 192
   * - Top, descriptor table, AXI4-Lite slave, configuration bridge, resets and clock gates
     - 2,421
     - 520
   * - Total
     - 47,482
     - 10,388

These are synthesised cells, before scan, repair buffers and the clock tree.
