release-01: the release bars on both revisions
==============================================

``signoff run --release`` applies the release bars, under which an open item fails, and compares the figures with those recorded in runs/signoff.csv. Both runs were started by hand, each on the build whose sign-off run recorded its level's figures; ``make release`` runs the same two commands.

Base
----

On the build of route-06 and signoff-06 (a clean checkout of commit 6ca9cc0, updated to commit dcde75a, which changes no input of the base), ``signoff run signoff/mrigal_slc.toml --release``, beside the revision's layout ECO, in 1 hour 40 minutes::

    PASS  slack        36 of 36 items passed, 667 s
    PASS  lvs          7 of 7 items passed, 772 s
    PASS  routing      5 of 5 items passed, 3391 s
    PASS  macros       15 of 15 items passed, 4398 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mrigal_slc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure was measured again within its tolerance (``setup_slack_ns`` 0.015789, ``hold_slack_ns`` 0.009272, ``power_mw`` 97.347, each equal to its record).

Reordering revision
-------------------

On the revision's build (commit 7263e07, whose sign-off configuration equals 06ffbaf's), ``signoff run signoff/mrigal_slc_eco.toml --release --out build/signoff/mrigal_slc_eco_release`` was started once ``make eco-signoff`` had recorded the revision's figures, beside that invocation's project checks. It took 1 hour 21 minutes::

    PASS  frozen       9 of 9 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 471 s
    PASS  gatesim      24 of 24 items passed, 4393 s
    PASS  ir           2 of 2 items passed, 4840 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mrigal_slc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release`` itself, which runs both commands in turn, was not run; the two runs above are its two commands.
