bench-02: tests for the surviving mutants
=========================================

The mutant check on 15ca9b2 left four survivors: bit 20 of the hit counter, the replacement-state group select stuck at 1 in sets 401 and 218, and bit 0 of the newest-miss register of the select loop. The bench already has the twelve runs that the sign-off allows, so the tests went into existing runs.

The config run now streams hits until ``HIT_COUNT`` passes 2^20, waits until the block is idle, and compares the register with the model (about 1.05 million cycles, 15 s). The replacement run first looks up every valid way, then for every set leaves a hit of another group's set of the same member in stage C while held fills install behind ``xlt_ready`` low. The hit's way is chosen so that a wrong update moves the set's next victim, which the next two misses show. The misses run sends a new miss of a set while records released by an earlier fill of that set are still leaving, and checks that the next select cycle issues a record of another set, as the select rule of the specification requires. The newest-miss compare is therefore observable at the ports, contrary to the earlier note in the testbench page.

Command: ``signoff run signoff/mrigal_slc.toml -j 4 --only bench,mutants,coverage`` on 8c6aebe (the bench change alone on 15ca9b2)::

    PASS  bench        16 of 16 items passed, 337 s
    PASS  coverage     lines: 100 % (at least 90), 550 of 550 covered
                       branches: 98.155 % (at least 90), 266 of 271 covered
    PASS  mutants      all: 100 % (at least 85), 30 of 30 caught
                       control: 100 % (at least 70), 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - 15ca9b2
     - 8c6aebe
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - mutants caught, all modules
     - 28 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 20 of 20
   * - lines, branches
     - 100%, 98.2%
     - 100%, 98.2%
   * - simulation time of the twelve runs
     - 2.8 s
     - 18.2 s
   * - mutant check on 4 cores
     - 344 s
     - 700 s

Local copies of the RTL with injected faults were also run: all 18 stuck-at faults on the bits of ``newest_bank_set`` fail the misses run, and a stuck-at-1 group select in each of the 512 sets fails the replacement run. Seeds 2 to 13 of the misses and replacement runs pass on the unchanged RTL. The gate-level runs of the sign-off now simulate the long config run on both netlists, and their time was not measured in this run.
