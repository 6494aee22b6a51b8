Miss protocol models
====================

The miss protocol is checked with two Murphi models, run by the rumur model checker. The message model (``models/slc_messages.m``) treats each lookup, fill request, fill response, install and retire as an atomic step that can interleave with any other, so it checks the protocol under every ordering of events. The pipeline model (``models/slc_pipeline.m``) steps the block one clock edge at a time, with the inputs of each cycle chosen freely, so it checks the stalls, bypasses and cycle counts that the protocol relies on. ``make model`` runs both, and ``make model-faults`` runs broken copies of them that must fail. Neither target is part of CI.

Model sizes
-----------

Both models use the smallest configuration in which requests collide: two identifiers share one set and a third maps to the same set number in the other bank.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - Message model
     - Pipeline model
   * - Identifiers
     - 2\ :sup:`40`
     - 3 (two in bank 0 set 0, one in bank 1 set 0)
     - 3 (same)
   * - Tracker entries
     - 8
     - 2
     - 2
   * - Records in flight
     - window of 16 plus stages A to M
     - 3 (stages A to M and window together)
     - window of 3, with the front-end limit below
   * - Ways
     - 4
     - one line per identifier
     - 2
   * - Retire length
     - 3 cycles
     - until no stale lookup remains
     - 3 cycles
   * - Install forcing
     - after 4 waiting cycles
     - not modelled
     - after 4 waiting cycles

Idle fields (empty stages, window slots, free tracker entries, the install register and the newest-miss register when not valid) are undefined, so idle entries do not multiply states.

Message model
-------------

A record is accepted into a lookup queue, reads its set (in acceptance order), and at the head of the queue is matched against the tracker and written to the window. Between its read and its match any other event can happen, which is the window in which an install can overtake a lookup. A record that misses and finds no free entry stays at the head, and the records behind it read their sets again. A tracker entry leaves retire once no lookup of its identifier that read before its macro write is still ahead of stage M. This is the condition that the three-cycle count provides in the pipeline model.

The fill responder keeps one outstanding request per tag and answers in any order, with or without ``fill_rsp_error``. A stray response may be sent on any tag that names no entry in wait. Every response passes through one handler whose table is:

.. list-table::
   :header-rows: 1

   * - Entry state
     - Response to an accepted request
     - Stray response
   * - WAIT
     - accepted, broadcast, to INSTALL (or RETIRE with the error flag)
     - error
   * - FREE, REQUEST, INSTALL, RETIRE
     - error (a fill would be lost)
     - dropped and counted

A fill request on a tag whose response is still outstanding is also an error. ``rst_n`` may be asserted once at any point, and it resets the responder with the block. An invalidate command stops acceptance and clears every line once stages A to M and the tracker are empty.

Pipeline model
--------------

One rule is one clock edge. Its parameters are the inputs of the cycle: the identifier offered on ``rec_valid`` (or none), ``fill_req_ready``, a fill response for an entry in wait with or without the error flag, and permission to issue from the window, which stands for ``xlt_ready`` and the stages behind the issue register. Each stage is named by the work it does in the cycle:

.. list-table::
   :header-rows: 1

   * - Stage
     - Holds
     - At the edge that ends the cycle
   * - H
     - the accepted record
     - the macros read its set
   * - C
     - the macro output, tag compare
     - the hit is registered
   * - M
     - the registered hit
     - tracker match, allocation, write into the window

The model contains the tag and valid state of both sets, the window with its hold masks, entry words and age order, the tracker with its states, stored words, error flags and retire counters, the fill request port, the install register with its wait counter, the bank arbitration and forcing, the tracker-full stall with the re-reads of stage C, the broadcast and the newest-miss register. It contains no other stall or bypass. A second configuration (``OFFER_EVERY_CYCLE``) offers a record in every cycle, so that progress is also checked while input never stops.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Property
     - Message
     - Pipeline
   * - Ownership
     - at most one non-free entry per identifier
     - yes
     - yes
   * - Ownership
     - a window record waiting on an index is owned by a request or wait entry of its own identifier
     - yes
     - yes
   * - Ownership
     - a hold bit is set only for an entry in request or wait of the record's bank and set
     - yes
     - yes
   * - Ownership
     - no fill request on a tag with a response outstanding, no response dropped or misdirected
     - yes
     - no
   * - Ownership
     - the install register names an entry in install
     - no
     - yes
   * - Data
     - every record leaves with the word of its own identifier (or the fill error flag)
     - yes
     - yes
   * - Data
     - no install of a tag already valid in its set
     - yes
     - yes
   * - Data
     - every valid line holds its own identifier's word
     - yes
     - by construction
   * - Data
     - no fill requested before an invalidate is installed after it
     - yes
     - no
   * - Order
     - a record never leaves ahead of an older record of its bank and set
     - yes
     - yes
   * - Deadlock
     - from every reachable state the block can drain (message model), or a chosen record can leave (pipeline model)
     - yes
     - yes
   * - Deadlock
     - no state whose every successor is itself
     - yes
     - yes

The pipeline model also has cover points that must each be reached: a tracker-full stall, a forced install, a forced install over a stalled re-read of stage C, a merge into an entry in install or retire, a record entering the window in the broadcast cycle, the newest-miss register holding a ready record, and an error response. A cover point that is never reached fails the run.

Results
-------

The runs use rumur 2025.02.02, two verifier threads and a limit of five minutes each.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 377,860
     - 3,030,450
     - 8 s
     - no error
   * - Pipeline model
     - 377,383
     - 1,560,360
     - 39 s
     - no error, every cover reached
   * - Pipeline model, record offered every cycle
     - 370,498
     - 2,987,961
     - 42 s
     - no error, every cover reached

A pipeline model with a window of 4 reached 2.6 million states in 150 s and had not finished its liveness check at five minutes, so the window is 3.

What the models leave out
-------------------------

- PLRU and the victim choice beyond invalid ways first. Two identifiers in a two-way set never evict, so replacement is left to the bench run with four misses to one empty set.
- Tag parity errors and the clearing of a valid bit at lookup.
- Stages W, D and O, the skid buffer and the descriptor write. Permission to issue stands for all of them.
- The table base and its load handshake, and the AXI4-Lite registers.
- ``rst_n`` and invalidate in the pipeline model, and cycle timing in the message model.
- The drop counter's value. A stray response changes no other state in the pipeline model, so it is checked in the message model only.
- Sizes beyond those in the table above. The window of 16 and the tracker of 8 are covered by the bench runs below.

Decisions the specification must state
--------------------------------------

The models had to settle these points, which the protocol leaves open:

- The record in stage H drives the macro read at the edge that ends its cycle, stage C holds the macro output, and stage M writes the window at the edge that ends its cycle.
- Tracker match, merge and hold mask in stage M use the tracker state registered at the previous edge, so an entry allocated at one edge is seen by the record that is in M in the next cycle.
- An identifier match on a non-free entry takes priority over a hit.
- The newest-miss register makes every window record of its bank and set ineligible for the one select cycle after the allocation, older records included, and sets no hold bit. With the hold mask formed in stage M as above, this register is not needed for order (the pipeline model also passes without it). It is needed only if the hold mask is formed before stage M, and then it must also set the hold bit.
- In the install arbitration, stage H counts by occupancy, so a record in H on the install bank blocks the install even while it is stalled.
- Stage C reads its set again in every stall cycle and in the cycle after a forced write, and both count as a use of its bank in the install arbitration.
- A forced install writes at the edge that ends the fifth cycle of the install register when the four cycles before it were refused.
- ``fill_rsp_ready`` is low in every cycle in which the install register is full, including the cycle of its write, so a response with the error flag also waits for it.
- Retire covers the three cycles after the edge of the macro write (or of the accepted error response), the entry is free in the fourth, and stage M can allocate it at the end of that cycle.
- The fill request port presents the lowest-numbered entry in request and holds that entry until ``fill_req_ready``, even if a lower-numbered entry enters request meanwhile.
- The front end accepts a record when stage H is empty or advances, no stall is in effect, and the window count plus the records in H, C and M plus the new record do not exceed the window depth. A record issued in the same cycle is not credited.
- The fill responder sends exactly one response per accepted request. A stray response is harmless only while its tag names no entry in wait, because one on a waiting tag cannot be told apart from the real response and installs another identifier's word.
- The invalidate clear waits for stages A to M and the tracker to be empty, and window records still present leave with the words they already hold.
- The fill responder is reset with ``rst_n`` (integration requirement).

Design-review findings covered
------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Model
     - How
   * - O1, deadlock on the first tracker-full stall
     - pipeline, message
     - liveness and stuck-state check, faults 1 and 6
   * - O2, records overtaking a miss during install
     - pipeline, message
     - order check at issue and the hold-bit invariant, fault 2
   * - L1, merge during install or retire stranded
     - pipeline, message
     - waiting-record invariant and liveness, fault 3
   * - L2, fill requested before a reset or invalidate installed after it
     - message
     - response table and the invalidate check, faults 4 and 5

Faults and bench tests
----------------------

``make model-faults`` applies each edit below to a copy of a model under ``build/model/``, runs it with one thread so that the counterexample is a shortest one, and passes only if every copy stops on a counterexample. The trace of each is kept in ``build/model/NAME.trace``. Cycle n below is the n-th cycle after reset, and an input listed at cycle n is accepted at the edge that ends it. A, B and C are identifiers, A and B in one set of bank 0 and C in bank 1. Each scenario is a directed testbench test. The bench runs it as listed and again with the tracker full of other misses, so that the same collision happens with all 8 entries.

**Fault 1, retire counts only advancing cycles (O1).** Pipeline model, stuck state after 8 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Input
     - State
   * - 0, 1
     - records A, B
     -
   * - 4
     - ``fill_req_ready``
     - A's entry 0 goes to wait, B allocated entry 1
   * - 5
     - record C, ``fill_req_ready``, response tag 0 with ``fill_rsp_error``
     - entry 0 retires
   * - 6
     - response tag 1 with B's words, ``xlt_ready`` (high from here on)
     - A leaves with the fill error bit
   * - 7
     -
     - B's install written, B leaves, C reaches M with both entries retiring
   * - 8
     -
     - stall

Expected: entry 0 is free in cycle 9, C allocates it at the end of cycle 9, ``fill_req_valid`` with tag 0 and C's address is asserted in cycle 10, and C leaves with its own word. The bench version is eight distinct misses from a cold cache, all answered, and a ninth distinct miss that reaches M while all eight entries retire.

**Fault 2, no broadcast clear for a record entering in the broadcast cycle (O2).** Pipeline model, hold-bit invariant fails after 6 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Input
     - State
   * - 0
     - record A
     -
   * - 2
     - record A
     -
   * - 3
     -
     - first A enters the window, entry 0 allocated
   * - 4
     - ``fill_req_ready``
     - entry 0 waits
   * - 5
     - response tag 0 with A's words
     - second A enters the window in the broadcast cycle

Expected: the second A takes the word in cycle 5 with no hold bit, and both A records leave in order with A's word, without waiting for any later fill. The bench version sends same-set and same-identifier records in every cycle from two cycles before the response to the end of retire and checks the per-set order.

**Fault 3, a record matching an entry in install or retire waits for a broadcast (L1).** Pipeline model, waiting-record invariant fails after 7 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Input
     - State
   * - 0
     - record A
     -
   * - 3
     - record A
     - first A enters the window, entry 0 allocated
   * - 4
     - ``fill_req_ready``
     - entry 0 waits
   * - 5
     - response tag 0 with A's words
     - broadcast, entry 0 in install
   * - 6
     -
     - install written, second A enters the window matching entry 0

Expected: the second A takes the stored word as it enters the window and leaves after the first A with A's word, and no second fill for A is requested. The bench version moves the second A one cycle at a time from the cycle of the response to the last retire cycle.

**Fault 4, the fill responder keeps its responses through rst_n (L2).** Message model, a response to an accepted request finds its entry free after 6 steps: A misses and allocates tag 0, the request is accepted, ``rst_n`` is asserted, and the old response then arrives. Bench test: assert ``rst_n`` for its minimum length while A's request on tag 0 is accepted and unanswered, with the bench responder reset with it. After reset, send B so that it reuses tag 0 and answer it. Expected: B leaves with B's word. Then send a response on a free tag and one on a tag whose request is held by ``fill_req_ready`` low. Both are accepted, dropped and counted, and no record is released by them.

**Fault 5, invalidate clears while a fill is in the install register (L2).** Message model, an install after the clear after 8 steps: A misses, its response is accepted, the invalidate command is written, and the valid bits clear before the install is written. Bench test: keep a stream of bank-0 hits in stage H so that A's install waits in the install register, and write the invalidate command in that window. Expected: the install is written before the valid bits clear, A's record leaves with its word, and a later A misses and requests a new fill.

**Fault 6, records behind a tracker-full stall do not read again (O1).** Message model, stuck state after 22 steps: A and B miss into both entries, C misses behind them and stalls, and a second A and a second B read their sets before the installs of A and B and then wait behind C. Neither entry can leave retire, and C never gets an entry. Bench test: send A, B, C, A, B back to back, answer A and B so that both installs are written while C is stalled in M. Expected: both entries retire, C allocates an entry, the second A and B leave with their own words after the first ones, and no second fill is requested for A or B.
