bench-03: directed tests of the replacement race, the parity clear and reset entry
===================================================================================

Three faults of the base RTL were found by reading the interface page against the RTL. A hit and an install of one set that meet at one edge left replacement bits that neither order gives, because ``slc_set_state`` applied the install's touch after the hit's while the install's victim came from the state before the hit. A parity clear at the end of stage M cleared a way that an install had written after the lookup's read, because ``slc_lookup`` applied the registered error vector whatever was installed in between, and a record stalled in M by a full tracker kept that vector through the stall. The handshakes of each domain stayed active for up to three edges after its reset input fell, because the two-flop synchroniser delayed the assertion as well as the release.

The testbench gained three runs, each written from the interface page. ``replacement_race`` sweeps a hit of way 1 from four edges before to eight edges after the fill response of a fifth identifier of a full set, behind 0, 2 or 4 hits of other sets of the bank, and requires the hit or miss of seven later lookups to match one of the two orders. ``parity_clear_race`` answers a fifth miss against a lookup of a set with two bad-parity ways, and against a record stalled in M, and requires the new line to hit 20 cycles later. ``reset_entry`` drops each reset input at 0.02, 0.25, 0.5 and 0.9 of a cycle after an edge under traffic or with a held AXI response, and requires idle ports from the first edge with the input low. The tests are forked in the dispatch so that Verilator compiles each test as a coroutine of its own, which brought the bench's C++ build from about 19 minutes to about 1 minute.

On the RTL before the mends (d54f7f8) the three runs fail and every other run passes::

    set 111, B accepted -1 edges after E's response behind 0 hits of its bank: G H B E D A C missed 1110111,
      install then hit gives 1101111, hit then install 1100111
    set 42, Y3 accepted 0 edges after Z's response: Z accepted 19 cycles after its response has bit 186 1
      bit 185 0 and made 1 fill requests
    rst_n falling right after the edge: ports active at edges counted from the fall (edge 1: rec_ready xlt_valid
      fill_rsp_ready) (edge 2: rec_ready xlt_valid fill_rsp_ready) (edge 3: xlt_valid fill_req_valid), 5 transfers taken

The mends apply the install's touch first at such an edge, mask out of the clear every way installed into the record's set since its read (four flops, ``c_installed``), and set both synchroniser stages asynchronously from the reset input (``DFFASRHQNx1``) with the handshakes masked by the synchronised reset, so that the release stays two edges long.

``signoff run signoff/mrigal_slc.toml --only lock,design,bench,mutants,coverage`` on 050a52c::

    PASS  bench        16 of 16 items passed, 192 s
    PASS  coverage     lines: 100 % (at least 90), 561 of 561 covered
                       branches: 98.545 % (at least 90), 271 of 275 covered
    PASS  mutants      all: 100 % (at least 85), 30 of 30 caught
                       control: 100 % (at least 70), 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - d54f7f8 with the new tests
     - 050a52c
   * - base bench items passing
     - 14 of 16
     - 16 of 16
   * - reordering revision's bench
     - 15 of 16
     - 16 of 16 (233 s)
   * - metal fix's bench
     - 15 of 16
     - 16 of 16 (226 s)
   * - ``replacement_race`` episodes failing
     - 3 of 39
     - 0
   * - ``parity_clear_race`` episodes failing
     - 12 of 20
     - 0
   * - ``reset_entry`` messages
     - 12
     - 0
   * - restructuring proof against cd24f83
     -
     - equal by induction

The reference model's general idle-port window after a reset input falls still starts at the fourth edge, and only ``reset_entry`` checks the stricter rule. Gate-level runs of the new tests wait for the layout.
