release-04: the release bars of the three levels of release 1.3
===============================================================

``signoff run --release`` ran on each level's layout of runs/signoff-08, runs/eco-06 and runs/metal-02, each into its own folder under ``build/release/``, with the commands that ``make release`` gives, after each level's ``--record`` run had written its figures to runs/signoff.csv. They ran as separate invocations rather than as one ``make release``, each as soon as its level's sign-off had recorded and with at most two sign-off runs at a time, because a third sign-off run beside two levels' checks had been stopped by the kernel's out-of-memory kill (runs/metal-02). The base's first release run was stopped by that kill too and was run again. The release bars fail on any open item and compare the figures with those recorded.

Base (3,030 s)::

    PASS  slack        42 of 42 items passed, 550 s
    PASS  lvs          7 of 7 items passed, 688 s
    PASS  routing      5 of 5 items passed, 1273 s
    PASS  ir           2 of 2 items passed, 1435 s
    PASS  mutants      2 of 2 items passed, 1822 s
    PASS  sdc          21 of 21 items passed, 3030 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mrigal_slc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Reordering revision (3,099 s)::

    PASS  frozen       9 of 9 items passed, 823 s
    PASS  slack        42 of 42 items passed, 937 s
    PASS  lvs          7 of 7 items passed, 1019 s
    PASS  routing      5 of 5 items passed, 1833 s
    PASS  ir           2 of 2 items passed, 1909 s
    PASS  mutants      2 of 2 items passed, 2007 s
    PASS  sdc          21 of 21 items passed, 3099 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mrigal_slc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Metal fix (2,540 s)::

    PASS  slack        42 of 42 items passed, 492 s
    PASS  frozen       9 of 9 items passed, 601 s
    PASS  lvs          7 of 7 items passed, 742 s
    PASS  routing      5 of 5 items passed, 1166 s
    PASS  ir           2 of 2 items passed, 1500 s
    PASS  mutants      2 of 2 items passed, 1599 s
    PASS  sdc          21 of 21 items passed, 2540 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mrigal_slc_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure was measured again within its tolerance: ``setup_slack_ns`` 0.020631, 0.00915 and 0.020631, ``hold_slack_ns`` 0.009978, 0.00781 and 0.009978, ``power_mw`` 97.325, 97.421 and 97.325, ``synth_cells`` 47360, 47582 and 47361, for the base, the revision and the fix.
