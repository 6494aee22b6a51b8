bench-01: first passing bench and the reference
===============================================

The twelve bench runs first failed together on one point: every write that needs no main-domain handshake (``BASE_LO``, ``DESC_INDEX``, ``DESC_DATA_LO``, ``DESC_DATA_HI``, read-only and unmapped addresses) was answered one ``cfg_clk`` cycle later than the interface states::

    BENCH FAIL cycle 49: write to 008 answered 2 cfg_clk cycles after it was taken, expected 1 (aw 41 w 45 b 49)

The slave spent a cycle in a perform state before it raised ``axi_bvalid``. The write is now presented to the registers in the cycle of its last handshake, and ``axi_bvalid`` rises at that edge. With that change every run passed (``signoff run --only lock,design,bench``: 16 of 16 items, 98 s for the twelve builds and runs), and the RTL was tagged ``reference`` at commit bff53e8.

The mutant check on that commit caught 21 of 30 mutants over all modules and 14 of 20 in control logic, against bars of 26 and 14. Most survivors sat in the per-set valid and replacement state of sets that no run touched, and one in the accept hold of a base load. The bench then gained a sweep over all 512 sets that predicts every victim from the replacement rule, and a base write under a continuous record stream. The next mutant run caught 28 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - bff53e8
     - 6eb8393
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - mutants caught, all modules
     - 21 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 17 of 20
   * - line coverage
     - 100% (548 of 548)
     -
   * - branch coverage
     - 98.2% (266 of 271)
     -
   * - hit latency
     - 6 cycles
     - 6 cycles
   * - hit throughput
     - 100%
     - 100%

The window depth was then set to 15 from the first synthesis count (47,978 cells against 48,671 at 16, for a plan of 48,000). The bench passes at that depth too. The newest-miss compare in ``slc_hold_match`` appears to change no output in this revision, because the hold mask is formed in stage M from the tracker as it stands: the pipeline model passes with the register removed, and a copy of the RTL with the compare disabled failed no bench run. This was not proved, and its mutants stay listed as a known weakness.
