Make signoff on a clean checkout
================================

``make signoff`` ran once on a fresh clone of commit ``e79c8f9``, with an
empty HOME and an empty ``build`` folder. It synthesized and built both
levels to GDS, ran the kit-update ECO on copies of their databases, and then
ran the four sign-off runs and both sets of own checks. It took 68 minutes
50 seconds and ended with exit code 0::

    SIGNOFF PASS chn_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS chn_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    own checks passed
    SIGNOFF PASS chn_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS chn_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    own checks passed

The ECO's checks include the ban check::

    build/signoff/chn_slice_eco/layout/final.v: 20682 instances, banned: none
    build/signoff/chn_top_eco/layout/final.v: 12065 instances, banned: none
    PASS banned_cells

``record`` passed in all four runs, so every main figure is within 2% of
``runs/signoff.csv``. The own checks printed the same figures as the runs
that were started one by one (records ``2026-12-25-levels-signoff`` and
``2026-12-25-kit-update-eco``). Examples are the IR split of 3.25 and
1.56 mV before the update and 3.24 and 1.34 mV after it, and flat setup of
+0.993 and +0.838 ns.

``lock`` was not applicable in the clone, because no locked-limits folder
stands beside it. In the working checkout it passed in each of the four
runs recorded earlier, on the same configurations and limits. The kit's
extra DRC rules were not run at either level (``decks.extra_rules = false``).
