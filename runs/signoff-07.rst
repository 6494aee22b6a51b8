signoff-07: the sign-off command on the base of route-09
========================================================

``signoff run signoff/mrigal_slc.toml --record`` ran on the final layout of route-09 at commit c162cc0, beside the project's checks, from 17:53 to 18:32 (2,118 s, the clock analysis last)::

    PASS  slack        42 of 42 items passed, 323 s
    PASS  electrical   13 of 13 items passed, 309 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  clocks       16 of 16 items passed, 2116 s
    FAIL  exceptions   2 of 3 items passed, 2116 s
            fail reasons: 1 of 10 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/func.sdc:117
    FAIL  constrained  18 of 19 items passed, 2116 s
            fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): cfg_rst_n, rst_n
    FAIL  sdc          20 of 21 items passed, 2118 s
            fail input_delay/func: cfg_rst_n: no [[timing.port]] gives input_ns (the SDC has [-0.4076, -0.4076] ns against the mean clock arrival at SS); rst_n: ...
    SIGNOFF FAIL mrigal_slc (not signed off): 25 passed; failed: sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench (12 runs), coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, lvs, parasitics, corners and goals (the static drop of 1.16% against the goal of 1.5%).

Cause
-----

The synchronisers' set arcs are timed in the functional constraints, so the paths from ``rst_n`` and ``cfg_rst_n`` through them reach every flop and handshake output of their domain. The constraints timed those paths against the clock from an input delay of 0 with hold cut, which the sign-off reads as an asynchronous input timed for setup (``port_hold``) and as an input delay without a port budget (``input_delay``). ``signoff run --early`` on the placed database shows the same two failures, so CI would have failed too. The functional branch now bounds every path from each reset pin by ``set_max_delay`` of one cycle of its clock (1,111 and 2,222 ps), with the synchroniser stages' own 555 ps bound kept, and keeps the hold cut (commit b06c56d). The exceptions item named a line of the file as it stood while the run read it, and passes on the corrected file.

The corrected constraints bound the same paths as before with the same capture latency, so the layout was not built again. On the placed database, ``signoff run --early`` then passes sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3). On the final layout, ``signoff run --only sdc,constrained,exceptions,slack,corners`` with the corrected constraints passed slack (42 of 42) and corners (11 of 11); its sdc, constrained and exceptions checks, which in the full run finished only with the clock analysis, had not finished when this record was written, so they are not shown passing on the final layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS / TT / FF
     - +20.6 / +127.9 / +173.8 ps
   * - hold, SS / TT / FF
     - +16.4 / +14.1 / +10.0 ps
   * - clock slew at TT
     - 44.8 ps (limit 60)
   * - static drop, VDD / VSS
     - 1.14% / 1.16%
   * - power on the workload at TT
     - 97.3 mW (82.4 mW in the macros)
   * - logic cells, placed cells
     - 47,358, 59,745
   * - wire length
     - 558.8 mm

The run's ``--record`` rewrote runs/signoff.csv. Because the run failed and the constraints changed after it, that record was not kept, and runs/signoff.csv still holds release 1.2's figures until a clean run records the new base.
