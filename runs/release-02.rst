release-02: make release on both revisions at commit 30f10f4
============================================================

``make release`` on the build of runs/eco-03 (commit 30f10f4), right after the ``make signoff`` of that record had written both levels' figures to runs/signoff.csv. It runs ``signoff run --release`` on the two levels side by side, each into its own folder under ``build/release/``, and ended without an error after 1 hour 25 minutes (18:47 to 20:12). The release bars fail on any open item and compare the figures with those recorded.

Base (longest check 38 minutes)::

    PASS  slack        36 of 36 items passed, 362 s
    PASS  lvs          7 of 7 items passed, 475 s
    PASS  routing      5 of 5 items passed, 1429 s
    PASS  ir           2 of 2 items passed, 1743 s
    PASS  gatesim      24 of 24 items passed, 1824 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mrigal_slc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Reordering revision (84 minutes)::

    PASS  slack        36 of 36 items passed, 374 s
    PASS  frozen       9 of 9 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 611 s
    PASS  routing      5 of 5 items passed, 2892 s
    PASS  gatesim      24 of 24 items passed, 3277 s
    PASS  ir           2 of 2 items passed, 5046 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mrigal_slc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure was measured again within its tolerance: ``setup_slack_ns`` 0.015789 and 0.015281, ``hold_slack_ns`` 0.009272 and 0.009082, ``power_mw`` 97.347 and 97.445, ``synth_cells`` 47840 and 48051, for the base and the revision. This is the first run of ``make release`` as one command; release-01 ran its two commands by hand, and on the revision's earlier patch.
