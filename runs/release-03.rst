release-03: make release on both revisions of release 1.2
=========================================================

``make release`` on the build of runs/route-08 (commit 9d6dc29), right after the ``make signoff`` of that record had written both levels' figures to runs/signoff.csv, in the same clean clone and on the same 15-core machine. It runs ``signoff run --release`` on the two levels side by side, each into its own folder under ``build/release/``, and ended with exit status 0 after 70 minutes (20:04:36 to 21:14:41). The release bars fail on any open item and compare the figures with those recorded.

Base (its last check done at 2,292 s, at 20:42:50)::

    PASS  slack        36 of 36 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  routing      5 of 5 items passed, 1268 s
    PASS  ir           2 of 2 items passed, 1392 s
    PASS  gatesim      24 of 24 items passed, 1505 s
    PASS  sdc          21 of 21 items passed, 2292 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mrigal_slc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Reordering revision (its last check done at 4,189 s, at 21:14:41)::

    PASS  slack        36 of 36 items passed, 345 s
    PASS  frozen       9 of 9 items passed, 373 s
    PASS  lvs          7 of 7 items passed, 537 s
    PASS  routing      5 of 5 items passed, 2785 s
    PASS  gatesim      24 of 24 items passed, 3007 s
    PASS  ir           2 of 2 items passed, 3968 s
    PASS  mutants      2 of 2 items passed, 4189 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mrigal_slc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure was measured again within its tolerance: ``setup_slack_ns`` 0.014856 and 0.014689, ``hold_slack_ns`` 0.011304 and 0.011279, ``power_mw`` 97.330 and 97.428, ``synth_cells`` 47840 and 48051, for the base and the revision.
