Interface
=========

Mrigal-SLC takes hit records from traversal, looks up each record's shader identifier in a four-way cache of 2,048 entries and sends the translated record east. This page gives what is seen at the ports and registers. Internal structure is in the specification page. All times are in cycles of ``clk`` (1.111 ns) unless ``cfg_clk`` (2.222 ns) is named.

Ports
-----

Every handshake is valid/ready: a transfer happens on a rising edge of its clock at which both are high. A valid, once raised, is held with its data stable until the transfer. No ready depends combinationally on the valid of the same interface.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - main clock, 900 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - west
     - configuration clock, ``clk`` divided by two outside the block, rising edges aligned with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - main-domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - configuration-domain reset, active low
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - in, out, in
     - 1, 1, 128
     - clk
     - west
     - hit record input
   * - ``xlt_valid``, ``xlt_ready``, ``xlt_data``
     - out, in, out
     - 1, 1, 192
     - clk
     - east
     - translated record output
   * - ``fill_req_valid``, ``fill_req_ready``
     - out, in
     - 1, 1
     - clk
     - north
     - fill request handshake
   * - ``fill_req_tag``, ``fill_req_addr``
     - out
     - 3, 44 (``[47:4]``)
     - clk
     - north
     - tracker index and 16-byte-aligned request address
   * - ``fill_rsp_valid``, ``fill_rsp_ready``
     - in, out
     - 1, 1
     - clk
     - north
     - fill response handshake
   * - ``fill_rsp_tag``, ``fill_rsp_error``, ``fill_rsp_data``
     - in
     - 3, 1, 128
     - clk
     - north
     - tag of the request answered, error flag, four entry words
   * - ``node_in``
     - in
     - 528
     - clk
     - north
     - node-return bus from traversal
   * - ``node_out``
     - out
     - 528
     - clk
     - south
     - node-return bus, ``node_in`` two cycles later, bit i directly below ``node_in[i]``
   * - ``axi_*``
     - in/out
     - AXI4-Lite, 12-bit address, 32-bit data
     - cfg_clk
     - west
     - configuration slave
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - west
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk (chain 15 on cfg_clk)
     - west
     - scan chain ends

Record fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``rec_data``
     - Field
   * - 39:0
     - shader identifier
   * - 63:40
     - ray ID
   * - 127:64
     - payload

Output fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``xlt_data``
     - Field
   * - 23:0
     - ray ID, as received
   * - 87:24
     - payload, as received
   * - 109:88
     - entry address (bits 21:0 of the entry word)
   * - 119:110
     - descriptor index (bits 31:22 of the entry word)
   * - 183:120
     - descriptor at that index (bits 151:120 the low word, 183:152 the high word)
   * - 184
     - fill error: the record's fill returned ``fill_rsp_error``
   * - 185
     - tag parity error: a valid way of the record's set failed its parity check at the record's lookup
   * - 186
     - served by a fill: the record's lookup missed
   * - 191:187
     - identifier bits 13:9 (the five low tag bits)

When bit 184 is set, bits 183:88 are zero.

Identifier mapping
~~~~~~~~~~~~~~~~~~

The fold is ``id[17:9] ^ id[26:18] ^ id[35:27] ^ {5'b0, id[39:36]}``. The index is ``id[8:0] ^ fold``, its bit 8 selects the bank and bits 7:0 the set. Identifiers with equal bank and set belong to one set. The tag is ``id[39:9]``, so tag and index give back the identifier.

Fill port
~~~~~~~~~

A miss sends one fill request with ``fill_req_addr[47:4] = table_base[47:4] + id[39:2]``, the 16-byte group that holds four consecutive identifiers, and ``fill_req_tag`` the tracker index. The response is a single beat. ``fill_rsp_data[32k+31:32k]`` is the entry word of the identifier whose bits 1:0 equal k. Each entry word holds the entry address in bits 21:0 and the descriptor index in bits 31:22. Responses can return in any order and at any time after their request. A response whose tag names no outstanding request is accepted and dropped, and ``DROP_COUNT`` counts it. ``fill_rsp_ready`` is low while the block is in main reset, in the cycle after each accepted response, and while an earlier response still waits to be written into the cache, so a responder must hold its response until it is taken.

The fill responder must be reset together with ``rst_n``. A response to a request that was made before a main reset must never arrive after it, because the tag is reused.

Behaviour
---------

Translation
~~~~~~~~~~~

A record accepted on ``rec_*`` leaves on ``xlt_*`` exactly once. Its ray ID and payload are copied. Its entry address, descriptor index and descriptor come from the cache on a hit and from the fill response on a miss. A record accepted at an edge with an empty window and a hit in the cache is presented at the sixth edge after (hit latency 6, against the limit of 7). With ``rec_valid`` always high, ``xlt_ready`` always high and only hits, one record leaves per cycle.

Order
~~~~~

Records of one set leave in the order they were accepted. Records of different sets can leave in any order. A miss holds only the records of its own set, so hits to other sets pass it.

Hits and misses
~~~~~~~~~~~~~~~

A lookup misses when the identifier is not in its set. That is so before the identifier's first install after a main reset or an invalidate, after its way has been chosen as victim by another install into its set (tree pseudo-LRU over four ways, invalid ways first), after a fill error (an erroneous response is never installed) and after a parity error on its way. A record accepted at least 12 cycles after the acceptance of the fill response that installed its identifier, with no invalidate, reset or eviction of that way since, hits. A record accepted earlier than that can either hit or be served by the stored fill word, and in both cases it carries that fill's entry word. A set that has received at most four distinct identifiers since the last reset or invalidate never evicts.

Each set keeps four valid bits and three replacement bits (p0, p1, p2), all cleared by the main reset. An invalidate clears the valid bits and keeps the replacement bits. Every hit on way w, and every install into way w, sets p0 to the inverse of w[1] and, when w[1] is 0, p1 to the inverse of w[0], otherwise p2 to the inverse of w[0]. An install goes into the lowest-numbered invalid way, or, with all four valid, into way {p0, p0 ? p2 : p1}. The victim is chosen when the install is written, from the state left by every earlier hit and install of the set. A hit updates the bits when its lookup finishes, about four cycles after acceptance, so the order of hits and installs that lie within a few cycles of each other is not defined here. The bits left are always those of one such order.

Every miss of an identifier while a fill of it is outstanding merges into that fill, so at most one fill of an identifier is outstanding at a time. After a fill of an identifier has been installed, no further fill of it is requested until it has been evicted, invalidated or reset. The eight tracker entries give at most eight outstanding fills. A miss that finds all eight in use stops record acceptance until one frees, while the records already in the window keep leaving.

Fill errors
~~~~~~~~~~~

Every record of identifier X accepted no later than the acceptance of an error response for X, and waiting for that fill, leaves with bit 184 set and bits 183:88 zero. A record of X accepted 12 cycles or more after it misses again and requests a new fill. A record of X accepted in between can do either.

Parity
~~~~~~

The tag word holds even parity over tag bits 10:0, 21:11 and 30:22. While ``CTRL.parity_inject`` is set, every install writes parity bit 0 inverted. A lookup that reads such a way reports bit 185, treats the way as not hit and clears its valid bit, so the record misses and the identifier is fetched again. A way that an install has written since that lookup read the set is not cleared, and its new line stays valid. The records directly behind the first in the lookup stages (at most two) can report it as well.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - install against a lookup of the same set
     - A lookup that reads the set before the install's write misses. If it is of the identifier being installed, it takes the word from that fill and no second fill is requested. A record of another identifier that hit a way the install evicts still carries its own correct word. A lookup after the write sees the new contents.
   * - records of one identifier
     - All misses of one identifier while its fill is outstanding share one request and leave in acceptance order with the same word.
   * - two misses to one set
     - Two tracker entries and two requests. The responses can return in either order. The two identifiers are installed in different ways. Records of the set leave in acceptance order, so records behind the first miss wait for its response even when the second returns first.
   * - descriptor write against a read
     - A record accepted after the ``B`` response of the ``DESC_COMMIT`` write carries the new descriptor. A record first presented on ``xlt_valid`` before the ``AW`` or ``W`` handshake of that write, whichever is later, carries the old one. A record in between carries the old or the new descriptor.
   * - invalidate against records and fills in flight
     - Records accepted before the command finish normally, and every outstanding fill is installed. Then every valid bit is cleared in one cycle. No record is accepted from the ``B`` response of the command until ``STATUS.invalidate_busy`` clears, and every lookup after that misses until its identifier is installed again.
   * - table base write against misses in flight
     - Each fill keeps the address computed when it was allocated. A record accepted before the ``W`` handshake of the ``BASE_HI`` write uses the old base, one accepted after its ``B`` response the new base. The main domain loads both words together, only while no fill is outstanding and no record is in the lookup stages, and stops record acceptance until then.
   * - AXI accesses to one register
     - Accesses are served one at a time. A read accepted after the ``B`` response of a write returns the written value. A read and a write offered in the same cycle to an idle slave are served write first.
   * - unexpected fill response
     - Accepted, dropped and counted in ``DROP_COUNT``. No record and no cache state changes.

Back-pressure
~~~~~~~~~~~~~

``xlt_ready`` can be low for any number of cycles. The block then holds ``xlt_valid`` and ``xlt_data`` and stops accepting records once the window is full. ``fill_req_ready`` can be low for any number of cycles, and the request is held with its tag and address unchanged.

Registers
---------

The AXI4-Lite slave runs on ``cfg_clk``. Addresses are byte addresses of 32-bit words, and ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored. ``axi_wstrb`` selects the byte lanes of read-write fields. A command bit, ``BASE_HI`` and ``DESC_COMMIT`` act on any write to them with a nonzero ``axi_wstrb``. Unmapped addresses answer SLVERR (``2'b10``) with read data 0 and change nothing. A write to a read-only register changes nothing. The base revision (``mrigal_slc``) and the reordering revision (``mrigal_slc_eco``) answer it OKAY. The metal fix (``mrigal_slc_metal_eco``) answers it SLVERR, with any ``axi_wstrb`` including 0, and answers a read of ``DESC_COMMIT`` SLVERR as well. Every other access is answered alike in the three revisions, as the table below gives. ``axi_bresp[0]`` and ``axi_rresp[0]`` are always 0.

.. list-table::
   :header-rows: 1

   * - Register kind
     - Access
     - ``mrigal_slc``
     - ``mrigal_slc_eco``
     - ``mrigal_slc_metal_eco``
   * - read-write (``BASE_LO``, ``DESC_INDEX``, ``DESC_DATA_LO``, ``DESC_DATA_HI``)
     - read, write
     - OKAY
     - OKAY
     - OKAY
   * - command (``CTRL``, ``BASE_HI``)
     - read, write
     - OKAY
     - OKAY
     - OKAY
   * - read-only (``STATUS``, 0x020 to 0x034)
     - read
     - OKAY
     - OKAY
     - OKAY
   * - read-only (``STATUS``, 0x020 to 0x034)
     - write
     - OKAY, ignored
     - OKAY, ignored
     - SLVERR, ignored
   * - write-only (``DESC_COMMIT``)
     - read
     - OKAY, data 0
     - OKAY, data 0
     - SLVERR, data 0
   * - write-only (``DESC_COMMIT``)
     - write
     - OKAY
     - OKAY
     - OKAY
   * - unmapped (0x038 to 0xFFC)
     - read
     - SLVERR, data 0
     - SLVERR, data 0
     - SLVERR, data 0
   * - unmapped (0x038 to 0xFFC)
     - write
     - SLVERR, ignored
     - SLVERR, ignored
     - SLVERR, ignored

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``, bit 1 ``invalidate`` (write 1 to start, reads 0), bit 2 ``parity_inject``
   * - 0x004
     - ``STATUS``
     - RO
     -
     - bit 0 main-domain copy of ``enable``, bit 1 ``invalidate_busy``, bit 2 some tracker entry is in use (a fill outstanding or still being installed), bit 3 main domain in reset
   * - 0x008
     - ``BASE_LO``
     - RW
     - 0
     - table base bits 31:4 in bits 31:4, bits 3:0 read 0
   * - 0x00C
     - ``BASE_HI``
     - RW
     - 0
     - table base bits 47:32 in bits 15:0. A write commits ``BASE_HI`` and ``BASE_LO`` together as the new base.
   * - 0x010
     - ``DESC_INDEX``
     - RW
     - 0
     - descriptor index in bits 9:0
   * - 0x014
     - ``DESC_DATA_LO``
     - RW
     - 0
     - descriptor bits 31:0
   * - 0x018
     - ``DESC_DATA_HI``
     - RW
     - 0
     - descriptor bits 63:32
   * - 0x01C
     - ``DESC_COMMIT``
     - WO
     -
     - a write stores ``DESC_DATA_HI`` and ``DESC_DATA_LO`` at ``DESC_INDEX``, reads 0
   * - 0x020
     - ``HIT_COUNT``
     - RO
     - 0
     - lookups that hit
   * - 0x024
     - ``MISS_COUNT``
     - RO
     - 0
     - lookups that missed, merged ones included
   * - 0x028
     - ``FILL_COUNT``
     - RO
     - 0
     - fill requests sent
   * - 0x02C
     - ``FILL_ERROR_COUNT``
     - RO
     - 0
     - fill responses with ``fill_rsp_error`` to an outstanding request
   * - 0x030
     - ``STALL_COUNT``
     - RO
     - 0
     - cycles in which acceptance was stopped by a full tracker
   * - 0x034
     - ``DROP_COUNT``
     - RO
     - 0
     - fill responses dropped as unexpected

Every bit that the table does not name reads 0, and writes to it are ignored. The counters are 32 bits wide, wrap, and are cleared by the main reset. ``HIT_COUNT`` plus ``MISS_COUNT`` equals the number of records that have finished their lookup.

The main domain works from its own copies of ``enable``, ``parity_inject`` and the table base. A write to ``CTRL``, ``BASE_HI`` or ``DESC_COMMIT`` with a nonzero ``axi_wstrb`` is answered on ``B`` only after the main domain has taken it: for ``CTRL`` once the copies are loaded and a requested invalidate has started, for ``BASE_HI`` once the base copy is loaded, for ``DESC_COMMIT`` once the descriptor is written. While the main domain is out of reset a ``DESC_COMMIT`` or ``CTRL`` write is answered within 12 ``cfg_clk`` cycles of its later ``AW`` or ``W`` handshake. A ``BASE_HI`` write waits in addition for every outstanding fill to return. For other writes the register changes, and ``axi_bvalid`` rises, at the edge of the later of the ``AW`` and ``W`` handshakes, so the ``B`` handshake can come at the next ``cfg_clk`` edge. A write to ``CTRL``, ``BASE_HI`` or ``DESC_COMMIT`` with ``axi_wstrb`` 0 is no command. It changes nothing, and ``axi_bvalid`` rises at the edge of the later handshake, as for other writes. No record is accepted while ``enable`` is 0.

The slave serves one access at a time. While idle it holds ``axi_awready`` and ``axi_wready`` high and ``axi_arready`` low. ``axi_arready`` rises in the cycle after ``axi_arvalid`` is seen with neither ``axi_awvalid`` nor ``axi_wvalid``, so a write offered together with a read goes first. Read data are taken at the ``AR`` handshake and ``axi_rvalid`` rises at that edge. During a write the slave lowers the ready of each write channel at that channel's handshake and holds ``axi_arready`` low, so ``AW`` and ``W`` can come in either order. Both write readies rise again at the ``B`` handshake. ``axi_awready`` and ``axi_wready`` are low from the cycle in which ``axi_arready`` rises until the ``R`` handshake. An access in progress when ``cfg_rst_n`` is asserted is dropped without a response, so the AXI master must be reset with ``cfg_rst_n``. ``STATUS`` bit 1 reads 1 from the ``B`` response of an invalidating write until the invalidate has finished, and an invalidate requested while one runs is merged into it.

Resets
------

Each reset input is asynchronous. Its fall sets both flops of a two-flop synchroniser in its own domain at once, so the domain enters reset without waiting for an edge, and its rise passes both flops before the domain leaves reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 8 ``clk`` cycles with ``clk`` running
     - the lookup pipeline, window, tracker, valid and replacement state (the cache is empty), the counters, and the main-domain copies of ``enable``, ``parity_inject`` and the base
     - the configuration registers and the descriptor table
   * - ``cfg_rst_n`` alone
     - 4 ``cfg_clk`` cycles with ``cfg_clk`` running
     - the configuration registers and the AXI4-Lite slave, with any access in progress
     - everything in the main domain, which goes on translating with its copies
   * - both
     - the longer of the two
     - all of the above
     - the descriptor table

Records in the block when ``rst_n`` is asserted are lost. When ``rst_n`` ends, the main domain reloads its copies from the committed configuration values before it accepts any record, so a main reset alone keeps the block configured. After ``cfg_rst_n`` alone, ``CTRL`` reads 0 while ``STATUS`` bit 0 still shows the main-domain copy, and software must write the configuration again before relying on it.

No port transfers from the first edge of its clock at which its reset input is low until at least the second edge after the input rises (the synchroniser), and nothing is taken inside the block in that time. In that time ``rec_ready``, ``xlt_valid``, ``fill_req_valid`` and ``fill_rsp_ready`` are low for the main reset, and ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low for the configuration reset. The fall is timed as an input that changes at an edge of its clock at the pins, so a reset input that falls at edge E is low at edge E+1, and every port of its domain is idle from E+1. A fall between two edges takes effect at the first or the second edge after it. The whole domain is cleared at that edge, whatever it held before, so a transfer offered before the fall is lost, and a valid that waited for its ready drops without a transfer. A write to ``CTRL``, ``BASE_HI`` or ``DESC_COMMIT`` made while the main domain is in reset is answered once the main domain has left it. The descriptor table holds unknown contents until it is written.

The node-return stages are in neither reset. ``node_out`` equals ``node_in`` of two cycles earlier at every cycle, through both resets, so ``node_out`` is known two cycles after ``clk`` starts with ``node_in`` known.

Scan
----

With ``scan_mode`` high the reset synchronisers are bypassed and the macros are not written. With ``scan_en`` high every functional flop but the four reset synchroniser stages shifts from ``scan_in[k]`` to ``scan_out[k]`` along chain k. The synchroniser stages and the 53 spare flops are on no chain. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``cfg_clk``. Both inputs must be 0 in functional use.

Reordering revision
-------------------

The reordering revision (``mrigal_slc_eco``) has the ports, fields, registers, resets, hit latency and throughput of the base revision. Only the order of records within one set differs. Two records are in one group when their identifiers give the same bank and set and have equal bits 12:9. Bit 13 is not compared, so records that differ in ``xlt_data[191]`` can still be in one group. The output carries neither bank nor set, so the group of a record cannot be derived from ``xlt_data``.

Records of one group leave in the order they were accepted. Records of different groups can leave in any order, whether they share a set or not. A miss is outstanding from its lookup until its fill response is accepted, an error response included, and a record waits for every miss of its group that is outstanding when its own lookup ends. It is released at the end of the cycle after that response is accepted, at the same edge at which the records of the miss take their word. In the select cycle after a miss is allocated, no record of its group issues, older ones included. With no stall in the lookup stages or at the issue register and ``xlt_ready`` high, that select cycle gives the record presented at the sixth edge after the miss was accepted. The base revision follows the same rules with the set in place of the group.

.. list-table::
   :header-rows: 1

   * - Case
     - Base revision
     - Reordering revision
   * - record of the miss's set and bits 12:9, whose lookup ends while the miss is outstanding
     - Waits for the miss's response and leaves after the miss's records.
     - The same.
   * - record of the miss's set with other bits 12:9, whose lookup ends while the miss is outstanding
     - Waits for the miss's response and leaves after the miss's records.
     - Not held by the miss. It can leave before the miss's records.
   * - record of the miss's set, accepted before the miss
     - Never held by the miss. It skips the select cycle after the allocation and leaves before the miss's records.
     - With the same bits 12:9, as in the base revision. With other bits 12:9 it skips no cycle, and its order against the miss's records is free.
   * - record entering the window in the cycle of the miss's allocation
     - Cannot occur, because the window takes one record a cycle and that cycle's record is the miss. The record behind it finds the miss outstanding and is treated as accepted after it.
     - The same.
   * - record whose lookup ends in the cycle after the miss's response is accepted (the broadcast cycle)
     - Not held by that miss, whatever its identifier. It takes the broadcast word if it merged into the miss, and leaves after the miss's records, which are released at the same edge and are older.
     - With the same bits 12:9, as in the base revision. With other bits 12:9 it is not held by that miss, and its order against the miss's records is free.
   * - record merging into the outstanding miss (same identifier)
     - Held by the miss, takes its word and leaves after the earlier records of the identifier.
     - The same, because a merged record is always in the group of its miss.
   * - record whose identifier's fill has been answered and is still being installed or retired
     - Takes the stored word, requests no fill and is not held by that fill. It waits for every other outstanding miss of its set.
     - Takes the stored word and waits only for the outstanding misses of its group.
   * - two misses A then B to one set, with different bits 12:9
     - Two requests, answered in either order and installed in different ways. B and every later record of the set wait for A's response, so B's records leave after A's even when B's response returns first.
     - Two requests as in the base revision. B is not held by A, and B's records can leave before A's.
   * - two misses A then B to one set, with equal bits 12:9 and different identifiers, then a hit C of the set with other bits 12:9
     - B and every later record of the set, C included, wait for A's response.
     - B and the later records of its group wait for A's response. C is held by neither miss and can leave before both.

Where the table gives a free order, the two records are held by different sets of misses. Each is held only by the misses of its own group, so which leaves first depends on the order of the fill responses and on the select cycles skipped after each allocation. A record that is older than a miss of another group, or whose lookup ends in that miss's broadcast cycle, can also be held by an earlier miss of its own group that the miss's records do not wait for.
