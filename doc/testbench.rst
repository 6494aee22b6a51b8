Testbench
=========

The top-level testbench ``slc_tb`` drives ``mrigal_slc`` (instance ``dut``, default parameters) at its ports and checks every transfer against a transaction-level reference model. It is written from the interface page and knows nothing of the internal structure. Verilator 5 builds it with ``--binary --timing``. Every run starts from the state the simulator gives the flops and memories, drives random values on every input for 10 to 30 cycles, applies both resets together at their minimum length (8 ``clk`` cycles), loads the table base, 64 descriptors and ``CTRL.enable``, and then runs its test. A run ends with ``BENCH PASS`` only when no check failed, at least one record was checked, and every accepted record has left.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/slc_tb.sv``
     - clocks, resets, record source, output sink, node-return check, watchdog and the tests
   * - ``tb/slc_ref_model.sv``
     - reference model, a passive monitor of every port
   * - ``tb/slc_fill_responder.sv``
     - fill responder: delayed, out-of-order, held, erroring and unexpected responses
   * - ``tb/slc_axi_master.sv``
     - AXI4-Lite master with address and data skew, write response back-pressure and abort on the configuration reset
   * - ``tb/slc_bench_pkg.sv``
     - register map, identifier mapping and the fill data pattern

``cfg_clk`` is made in the same process as ``clk`` and toggles on every rising edge of ``clk``. The AXI4-Lite master changes its outputs 50 ps after the edge, because a task that resumes on an edge can otherwise run before the logic it drives. Stimulus uses its own random generator seeded from ``+seed``, so a run does not depend on ``$urandom``.

Every fill response carries a serial number in the entry address of each of its four words (bits 21:2 the serial, bits 1:0 the lane), and a descriptor index taken from the 64 loaded ones. An output word therefore names the response it came from, and the model can tell which fill served a record.

Reference model
---------------

The model watches the ports and keeps the accepted records, the fill requests and responses, the configuration registers as software sees them, versions of the main-domain copies of ``enable``, ``parity_inject`` and the table base, and versions of every descriptor. Each version holds the handshake that started its write and the ``B`` response that ended it, so a value is allowed for a record when the timing rules of the interface page allow it, and never otherwise. For each output transfer it checks the following.

- The record was accepted and has not left before, and it is the oldest record of its set still in the block.
- Ray ID, payload and bits 191:187 are as received.
- The entry word is lane ``id[1:0]`` of an accepted, error-free response to a fill of that identifier made since the last main reset or invalidate, and no older than the word of an earlier record of the identifier.
- A record accepted 12 or more cycles after a good install of its identifier, in a set that has received at most four identifiers since the last clear, hits with that word.
- A hit is presented after its fill response was accepted. A record accepted four or more cycles before the response, with the tracker not possibly full, reports bit 186.
- A record accepted while a fill of its identifier is outstanding merges into it, unless the tracker may be full.
- Bit 184 appears only within 12 cycles of an error response for the identifier, with bits 183:88 zero and bit 186 set.
- Bit 185 appears only in a set holding a way written while ``parity_inject`` was set, and is reported by the first lookup 12 or more cycles after that install.
- The descriptor is a value that the descriptor write rules allow at the record's acceptance and first presentation.

The replacement run also predicts every lookup. For each of the 512 sets the bench keeps the identifier and valid bit of every way and the bits p0, p1 and p2, and updates them in acceptance order by the rules of the interface page. An invalidate clears only the valid bits, and a lookup of a set with a bad valid way clears that way before it compares. The predicted bits 186 and 185 are stored under the record's ray ID and compared with the output. Two records of one set are always 512 acceptances apart, so every earlier install of the set has been written and every earlier hit has updated the bits before the next lookup.

The tracker counts as possibly full when the tags in use, plus fills answered in the last 10 cycles, plus pending records that could still allocate, reach eight. While it is, the model accepts any lookup time, because the stalled stages read their sets again.

It also checks that a fill request names a pending miss of an identifier with no fill outstanding and no good install, at the address from an allowed base, and that its tag is free. A ``BASE_HI`` write made with no fill outstanding, none answered in the 12 cycles before it and none requested until its ``B`` response must be answered within 12 ``cfg_clk`` cycles, as a ``CTRL`` write is. It checks that the request and ``xlt_*`` hold valid and data until the transfer, that ``B`` and ``R`` hold theirs, and the response codes and read data of every register. Counters are compared exactly when the block has been idle for 20 cycles, ``STALL_COUNT`` only against the stalls that were possible. Records accepted from the ``B`` of an invalidate until its fills have returned are failures. ``node_out`` is compared with ``node_in`` of two cycles earlier at every edge from the third, through every reset.

During a main reset, from the fourth edge after ``rst_n`` falls to the second edge after it rises, ``rec_ready``, ``xlt_valid``, ``fill_req_valid`` and ``fill_rsp_ready`` must be low. The same holds for ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` over the configuration reset, counted in ``cfg_clk`` edges. From the first edge at which a reset input is low, a valid of its domain may drop without its transfer. The stricter rule of the Resets section, that the ports are idle from that first edge, is checked by the reset_entry run. The record source and the fill responder keep offering transfers through the resets. Records in the block when the main reset takes effect are dropped from the expected set.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
     - Findings and cases
   * - ``+test=workload``
     - hit latency with an empty window on both banks, a warmed 4,000-record all-hit stream, then 3,000 records with 12% misses, ``xlt_ready`` at 85%, ``fill_req_ready`` at 80% and descriptor writes
     - B2, power activity
   * - ``+test=misses``
     - two misses to one empty set answered in reverse order, a same-set hit zero to seven cycles behind a new miss, four misses to one set, merges, two identifiers of one 16-byte group, hits passing held misses, random out-of-order fills, eviction with six identifiers a set, and a new miss of a set while records released by an earlier fill of that set are still leaving, after which the next select cycle must issue a record of another set
     - B5
   * - ``+test=tracker``
     - twelve distinct misses from a cold cache with fills held, ``STALL_COUNT``, a stall with records of a held fill behind it while that fill installs, hit rate with seven fills outstanding, then a cached record of bank 0 held in stage C behind a ninth miss while a fill of bank 0 returns, twice alone and four times two to five cycles after an error response frees an entry. That record's hit and entry word are predicted, and the run fails unless ``fill_rsp_ready`` shows a forced install (four cycles waited) and an install held one cycle until the stall ends
     - O1, L5, R3
   * - ``+test=install``
     - hit rate while eight held fills return into both banks during an alternating hit stream, then records of the missing identifier, of its set and of other sets in every cycle around its response (12 offsets, 4 patterns)
     - B1, L1, O2
   * - ``+test=errors``
     - error responses with records of the identifier around them, random errors, unexpected responses quiet and under traffic, tag parity injection, invalidate with fills outstanding and with none
     - L2
   * - ``+test=backpressure``
     - random ``xlt_ready`` and ``fill_req_ready`` with descriptor writes, ``xlt_ready`` low for 300 cycles, one identifier at full rate while its descriptor is rewritten 16 times
     - O3, O4
   * - ``+test=config``
     - reset values, byte strobes, read-only and unmapped addresses, read and write in one cycle, descriptor loads with ``axi_bready`` low at random, ``enable`` cleared under traffic, table base written as two words while hits flow, ``BASE_HI`` under a continuous hit stream, ``BASE_HI`` with a fill outstanding, ``DESC_COMMIT`` without strobes, and hits streamed until ``HIT_COUNT`` passes 2^20, read back once the block is idle (about 1.05 million cycles)
     -
   * - ``+test=main_reset``
     - ``rst_n`` alone in mid-traffic with fills outstanding, ``STATUS`` during a long reset, and a sweep of the reset over every cycle of ``CTRL``, ``DESC_COMMIT`` and ``BASE_HI`` writes; ``rec_ready`` must return without a register write
     - L2, L4
   * - ``+test=cfg_reset``
     - ``cfg_rst_n`` alone with fill requests held by ``fill_req_ready``, registers and ``STATUS`` after it, and the same sweep; a write is offered before the reset ends
     - L3, L4
   * - ``+test=both_reset``
     - both resets together in mid-traffic and over the same sweep
     - L4
   * - ``+test=random +seed=1``
     - 40 episodes of random traffic and knobs with resets, invalidates, base changes, descriptor writes, errors, unexpected responses and eviction pools
     - all
   * - ``+test=replacement``
     - every one of the 512 sets, one record per set in each round: a 16-step sequence of six identifiers from the main reset, chosen so that any single stuck or wrongly updated replacement or valid bit of a set changes some outcome, random rounds with the sets ordered by the low four set bits, an invalidate followed by the identifiers held before it, one install with ``parity_inject`` set in every set followed by its discovery, and for every set a hit of another group's set of the same member left in stage C by ``xlt_ready`` low while held fills install, with the hit's way chosen so that a wrong update moves the next victim; every record's bit 186 and bit 185 predicted
     - victims, hit updates, invalid ways first
   * - ``+test=replacement_race``
     - four identifiers installed into ways 0 to 3 of an empty set, so that way 0 is the next victim, and a fifth identifier's response released against a hit of way 1, accepted from four edges before to eight edges after the response, behind 0, 2 or 4 hits of other sets of the bank from the response on that hold the install back (39 episodes). Two more identifiers are then installed and the hit identifier and four others are looked up one at a time. Their bit 186 must be that of one of the two orders, install then hit or hit then install, the hit identifier must hit, and the sweep must reach both orders
     - a hit and an install of one set in one cycle
   * - ``+test=parity_clear_race``
     - two identifiers installed into ways 0 and 1 of an empty set with ``parity_inject`` set, two into ways 2 and 3 without, and a record of the third identifier accepted from two edges before to three edges after the response of a fifth miss Z, on both banks. Then the same with a new identifier of the set stalled in stage M by a full tracker, accepted 3 to 10 edges before the response. The lookup must report bit 185, and Z sent 20 cycles after its response must hit with bit 185 clear and make no fill request
     - a parity clear against an install of its set
   * - ``+test=reset_entry``
     - ``rst_n`` alone, falling 0.02, 0.25, 0.5 and 0.9 of a cycle after an edge with records offered in every cycle, fills outstanding and ``xlt_ready`` at 85%, then ``cfg_rst_n`` alone at the same fractions of a ``cfg_clk`` cycle with a write held by ``axi_bready`` low or a read held by ``axi_rready`` low. From the first edge at which the reset input is low to the second edge after it rises, no transfer may be taken and the readies and valids of the Resets section must be low. ``rec_ready`` must return after the main reset
     - handshakes on reset entry

``+test`` takes a comma-separated list of tests, which run one after another in one simulation with the end-of-run checks after the last. Only the first test of a list starts from random inputs. The later ones start from the resets alone, because random values on the inputs of a configured block would be taken as transfers. The sign-off bench allows at most 12 runs, so the run list puts the three reset tests into one entry, and ``replacement_race`` and ``parity_clear_race`` into another. The stage C case of the tracker run can also be run alone with ``+test=stall_install``, but it is not in the list.

The run process forks every test of the list into a process of its own and waits for it to end. Verilator compiles each process into one C++ coroutine, which it never splits, so a single process holding every test gave a function of about 255,000 lines that took the C++ compiler about 19 minutes. A test added to the bench, or by a patch in ``eco/``, must therefore be dispatched in the same form (``"name": fork t_name(); join``).

Each run takes under a second of Verilator time on the full design, except the config run, which takes about 15 s for the hit counter. The options ``+debug``, ``+gap_log`` and ``+trace_from=N +trace_to=M`` print port events for triage, and ``+watch_set=N`` prints the predicted and observed outcome of every record of set N in the replacement run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``hit_latency_cycles``
     - workload
     - edges from acceptance to presentation of a hit with an empty window, required to be 6
   * - ``hit_throughput_pct``
     - workload
     - 100 x records delivered / cycles from the first to the last output of the all-hit stream
   * - ``hit_phase_start_ns``, ``hit_phase_end_ns``
     - workload
     - time of the all-hit stream, for a power window
   * - ``tracker_busy_hit_rate_pct``
     - tracker
     - the same rate with seven fills outstanding, required to be 100
   * - ``install_hit_rate_pct``
     - install
     - the lowest rate over three streams with eight fills returning, required to be 100
   * - ``desc_commit_cycles_max``
     - backpressure
     - longest ``DESC_COMMIT`` answer in ``cfg_clk`` cycles, limited to 12
   * - ``cycles``
     - every run
     - length of the run

Known weaknesses
----------------

- The victim among four valid ways is predicted only in the replacement run, where the records of a set are far apart. In the other runs, a set that has received more than four identifiers may miss at any time, and only the word, order and fill rules are checked there.
- The replacement bits left by a reset or an invalidate cannot be seen at the ports, because the four installs that refill a set overwrite all three.
- Bit 185 is checked only for one bad way at a time in a set, with ``parity_inject`` changed while the block is idle.
- The lookup time of a record is taken to be at most four cycles after acceptance while the tracker cannot be full. Under a possible stall, hit or miss around an install is not judged, except for the record held in stage C in the tracker run.
- The second read of a stalled record after a forced install cannot be seen at the ports. A tracker-full stall ends when an entry frees, which is three cycles after the forced install at the earliest, so the record has read its set again by then in any case.
- ``STALL_COUNT`` is checked only for being zero when no stall was possible, nonzero after the cold-cache stall, and no larger than the cycles since reset. ``STATUS.invalidate_busy`` is not required to clear within a bound.
- Reserved register bits are not checked, and unexpected responses carry no error flag, so whether ``FILL_ERROR_COUNT`` counts them is left open.
- ``axi_rready`` is high except for the read held through a configuration reset in the reset_entry run, and ``axi_bready`` is held low at random only while the config run loads its descriptors and for the write held in the reset_entry run.
- Scan is not exercised. ``scan_en``, ``scan_mode`` and ``scan_in`` are tied to 0.
- Icarus compiles the bench and runs the workload, but not every run, because of its string support.

Reordering revision
-------------------

The reordering revision (``mrigal_slc_eco``) is verified with a copy of this bench. ``scripts/eco_src.sh`` copies ``tb/`` with the RTL and applies ``eco/model.patch`` and ``eco/tb.patch`` to it. The patches must apply without fuzz, so a change to ``tb/`` near a patched line stops the copy from being built until the patch is made again.

The reference model keeps acceptance order per group instead of per set, a group being the bank and set of the identifier together with its bits 12:9. An output transfer must therefore be the oldest record of its group still in the block, and records of different groups of one set may leave in any order, as the reordering section of the interface page allows. Every other check of the model is unchanged. In the misses run, the two misses answered in reverse order are given equal bits 12:9, so that the second still waits for the first.

The revision's run list puts the three reset tests into one entry, the ten directed tests below into another, and ``replacement_race``, ``parity_clear_race`` and ``reset_entry`` into a third, to stay within the 12 runs.

Each directed test checks the transfer edge of chosen records, taken from the ports. A hit with no record ahead of it moves at the seventh edge after its acceptance. A record that must wait has not moved while its miss is held. The records released by a response move oldest first, one an edge, from the fifth edge after the response is accepted and never before the seventh edge after their own acceptance. The fills of the misses under test are held until the test releases them. Most tests take eight variants on the bank and set values 0x000, 0x1ff, 0x0aa and 0x155, in which the two groups compared differ in one bit of 12:9, every bit in two variants.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Checks
     - Findings
   * - ``group_pass``
     - a held miss A and a merge into it, with three hits of a cached identifier of another group of the set between and after them
     - every hit moves at its seventh edge, both records of A wait until A is answered and then leave on their release edges
     -
   * - ``group_hold``
     - misses A and B of two groups of one set, a cached hit of A's bits 12:9 with bit 13 changed, a cached hit of B's group and a merge into each miss, with A answered first in even variants and B in odd ones
     - both hits wait while their misses are held, and each response releases the three records of its group on their edges while the hit of the other group still waits
     -
   * - ``group_order``
     - misses A and B of one group with bit 13 changed and a merge into each, a hit C of another group twice, and B answered first. Then eight rounds of four groups of one set, each with a miss, a cached hit and a merge, answered in random order
     - C moves at its seventh edge, B's records still wait 12 cycles after B's response, and A's response releases A, B, A and B in acceptance order. In the rounds, each response releases its group's three records on their edges while every record of the groups not yet answered waits
     -
   * - ``group_newest``
     - a miss answered with 12 cached records of its group behind it, and while they leave, two hits of another group of the set, a new miss of the first group (bit 13 equal in four variants, changed in four) and two more hits
     - an older record of the group still waits in the select cycle after the new miss, the oldest hit of the other group moves at the new miss's seventh edge, and records of the miss's group move at the edges just before and after it
     -
   * - ``group_broadcast``
     - 32 cases: 3 to 10 records of a held miss's group (all merges, all hits, alternating, or every third a hit), then six records of the other bank, with the response released 0 to 7 cycles later
     - every record of the group leaves in acceptance order on its release edge. The test fails unless some merge and some record of another identifier of the group entered the window in the broadcast cycle
     -
   * - ``group_resets``
     - main, configuration and both resets at their minimum length, at four offsets (for a main reset, 0 to 3 edges after the first miss's fill is released), with misses of two groups of one set held, two records each, and 24 hits of a third group streaming
     - after a configuration reset alone, the hits move at their seventh edge, and each group waits until it is answered through the tag taken before the reset, then leaves on its edges. After a main reset, the stream is accepted again at the first edge with ``rec_ready`` high, and both misses are made again and answered in the other order, the second group leaving on its edges while the first waits, then the first
     -
   * - ``newest_miss_alternate_groups``
     - 18 variants: two groups of one set with backlogs behind their misses, the first answered, then the second's fill released while four new misses of the two groups follow one to three cycles apart, alternating at every miss in 12 variants and at every second miss in six
     - in the select cycle after each new miss, the oldest waiting record of the other group moves at the miss's seventh edge, where its response came five or more edges earlier (other cycles are counted, not judged). The test fails unless at least 18 of these cycles passed over an older record of the miss's own group
     - E1
   * - ``group_bit13``
     - a miss X, a cached hit Y of X's set and bits 12:9 with bit 13 changed, a cached hit Z with bit 13 equal and one bit of 12:9 changed, a merge into X and a second Y. Then the ``group_newest`` case with the new miss's bit 13 changed
     - Z moves at its seventh edge, both Y wait, X's response releases X, Y, X and Y in acceptance order, and Y's field in ``xlt_data[191:187]`` differs from X's. The second case is checked as in ``group_newest``
     - E3
   * - ``group_other_set``
     - a miss with bits 13:9 equal to F (the first variant: bank 0, set 5, F = 3), and cached hits with field F in another set of the bank (set 9 in the first variant) and in the other bank, hits of the miss's set with bit 13 changed (field 19 in the first variant), a hit of the miss's set with bit 9 changed and a merge
     - the hits of another set, of the other bank and with bit 9 changed move at their seventh edge with their own bits 13:9 in ``xlt_data[191:187]``. The hits with bit 13 changed wait and leave with the miss's records in acceptance order, and the first of them carries F with bit 13 changed while the miss carries F
     - E4
   * - ``two_misses_one_group``
     - misses A then B of one group with different identifiers (bit 13 equal in four variants, changed in four), a hit C of another group, a cached hit G of the group, then B, C and A again, with B answered first
     - both C move at their seventh edge, B's records and G still wait 12 cycles after B's response, and A's response releases A, B, G, B and A in acceptance order
     - E5

The mutant draw of the sign-off command on the revision RTL put only one mutant in ``slc_hold_match`` (bit 0 of ``newest_bank_set`` stuck at 0), and the misses run killed it. Eight mutants of ``slc_hold_match`` made by hand were each caught by at least one directed test in a development run, but no committed script repeats that. The revision's bench has not yet been run on a synthesised or final netlist of the revision, so the clock-leaf case of review row E1, which shows only in a netlist, is not yet covered.

Metal fix
---------

The metal fix (``mrigal_slc_metal_eco``) is verified with another copy of this bench, which ``scripts/eco_src.sh`` builds with ``ECO_PATCHES=eco/metal`` from ``eco/metal/rtl.patch``, ``eco/metal/model.patch`` and ``eco/metal/tb.patch``. Its reference model expects SLVERR on ``B`` for every write to ``STATUS`` or a counter, and SLVERR with data 0 on ``R`` for every read of ``DESC_COMMIT``. Every other check is unchanged, so the writes to read-only registers and the reads of every word in the config run are judged by the new rule. Its run list puts the three reset tests into one entry and ``replacement_race``, ``parity_clear_race`` and ``reset_entry`` into another, to make room for the ``access_errors`` run.

``+test=access_errors`` first makes every counter nonzero with a tracker-full stall, an error response and two unexpected responses. It then writes each of the seven read-only addresses with full strobes (the inverted value, then 0) and with zero strobes, and reads each back unchanged. Records of the warmed identifiers must still hit afterwards, and the counters must go on counting from their values. A read-only register and ``DESC_DATA_LO`` are written with ``AW`` from three cycles before ``W`` to three cycles after it, with ``axi_bready`` low at random. ``DESC_COMMIT`` is read with nonzero staging registers, at 0x01C and at 0x01F, and in the same cycle as a write to ``STATUS``. Ten pairs of accesses are then made back to back under a hit stream, the second offered as soon as the first has been taken, so that it is taken with no idle cycle after the first one's response. The pairs cover write then read and read then write with SLVERR and OKAY on either side, some with ``axi_rready`` held low for up to three cycles. Three writes follow one another in the same way (SLVERR, OKAY, SLVERR).

``cfg_rst_n`` is then asserted at its minimum length while an access that would answer SLVERR is open: with ``AW`` taken and ``W`` held back, with ``W`` taken and ``AW`` held back, with ``B`` held by ``axi_bready`` low, and during a ``DESC_COMMIT`` read at six offsets. An open write must be dropped, and at least one of the reads must be dropped as well. A read that completes must answer SLVERR. A write to a read-only register offered in the first cycle after the reset must answer SLVERR, and the block is configured again and carries traffic. Finally ``rst_n`` alone is asserted three times during writes to read-only registers and reads of ``DESC_COMMIT``, which must answer as they do outside the reset. The test checks every response itself, besides the model.

The mutant draw of the sign-off command on the metal fix's RTL put no mutant in the lines that the fix changes. Four mutants of those lines made by hand (``STATUS`` left out of the read-only decode, either end of the counter range moved by one word, and the ``DESC_COMMIT`` read answered OKAY) were each caught by ``access_errors`` in a development run, but no committed script repeats that.
