Extra DRC rules on release 1.2 and on release 1.0 after the kit update
======================================================================

The kit's extra DRC rules, latch-up included, cover each layout that the
chip takes: every release's slice, and its top with the slices as black
boxes, in which the command keeps each slice's metal and well shapes near the
rest of the layout so that spacing to them is checked. The merged top of the
layout that release 1.2 hands off is to be run once. Release 1.1's slice and
black-box top are clean (run 2026-12-26-extra-drc-130), and so are release
1.0's frozen slice and release 1.2's slice (66 minutes, same run). Release
1.0's frozen top is superseded by its ECO and needs no run.

Every run is a study run of its own with ``--only drc``, an out folder of its
own and a patience of 2 or 3 on the command's deck time-out. The
configurations are ``chn_slice_eco_decks``, ``chn_top_eco_decks``,
``chn_top_130lp_decks`` and ``chn_top_130lp_decks_merged``, run by ``make
decks-eco``, ``make decks-130lp-top`` and ``make decks-130lp-merged``. All
runs started at 04:23 and 04:29, and the ECO top at 05:56 after a first
attempt whose configuration named a missing design file, all beside the
release run 2026-12-26-release-1.2 or each other, so their times are longer
than on an idle machine.
Each deck's time, peak memory and markers come from its own log and report
(``runs/deck_times.py``), and each run's largest process from ``/usr/bin/time
-v``.

The layouts are those of the release table. Release 1.0's ECO layouts are
the build of run 2026-12-25-release-1.1 (slice
``b51fb6bca9ceb1ab0ad17cba684c1b37``, top ``1d2ef0a44b8e0a45deb61685de0ecc16``),
and release 1.2's top is the first build's (``50cd5d517a3e562e6982de971bfdc321``),
whose sum the release run 2026-12-26-release-1.2 gave again. Its black-box
run takes the slice's sign-off run of the same GDS
(``57d011dbb3b8ece56bef1f27e07106c8``) as the record of the slice's main
rules and LVS.

Release 1.0's ECO slice
-----------------------

Clean after 85 minutes; its largest process held 2.50 GB::

    PASS  drc          3 of 3 items passed, 5114 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

=========== ============================== ======== ======== ========
deck        rules                          time, s  memory   markers
=========== ============================== ======== ======== ========
extra4      LU.c, LU.c1 (latch-up)             4868  0.62 GB        0
extra0      the extra rules not below          2381  2.15 GB        0
extra1      LU.a                                468  0.77 GB        0
extra2      LU.d                                335  0.78 GB        0
extra3      LU.d1                               317  0.94 GB        0
extra5      metal and via rules (M, V, TM)      191  1.23 GB        0
front       main rules, front end               208  1.32 GB        0
back        main rules, back end                166  1.17 GB        0
wells       main rules, wells                   214  1.03 GB        0
=========== ============================== ======== ======== ========

The latch-up deck took 81 minutes on one core, against 46 for release 1.1's
slice on an idle machine. No deck found a marker.

Release 1.2's top with black-box slices
---------------------------------------

Clean after 132 minutes; its largest process held 3.26 GB::

    PASS  drc          3 of 3 items passed, 7903 s
            note: black boxes, not checked inside: chn_slice (passed in build/signoff/chn_slice_130lp/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

=========== ============================== ======== ======== ========
deck        rules                          time, s  memory   markers
=========== ============================== ======== ======== ========
extra4      LU.c, LU.c1 (latch-up)             7531  0.62 GB        0
extra0      the extra rules not below          3632  2.55 GB        0
extra1      LU.a                               1110  0.86 GB        0
extra2      LU.d                                366  0.88 GB        0
extra3      LU.d1                               399  1.02 GB        0
extra5      metal and via rules (M, V, TM)      223  1.50 GB        0
front       main rules, front end               212  1.32 GB        0
back        main rules, back end                169  1.15 GB        0
wells       main rules, wells                   382  1.22 GB        0
=========== ============================== ======== ======== ========

Release 1.1's black-box top took 78 minutes on an idle machine, with its
latch-up deck at 4,434 s.

Release 1.0's ECO top with black-box slices
-------------------------------------------

Clean after 116 minutes; its largest process held 3.22 GB. It takes the
ECO slice's sign-off run of the same GDS as the record of the slice's main
rules and LVS::

    PASS  drc          3 of 3 items passed, 6951 s
            note: black boxes, not checked inside: chn_slice (passed in build/signoff/chn_slice_eco/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

=========== ============================== ======== ======== ========
deck        rules                          time, s  memory   markers
=========== ============================== ======== ======== ========
extra4      LU.c, LU.c1 (latch-up)             6613  1.06 GB        0
extra0      the extra rules not below          3372  2.51 GB        0
extra1      LU.a                               1221  0.83 GB        0
extra2      LU.d                                356  0.89 GB        0
extra3      LU.d1                               375  0.96 GB        0
extra5      metal and via rules (M, V, TM)      218  1.52 GB        0
front       main rules, front end               201  1.33 GB        0
back        main rules, back end                169  1.16 GB        0
wells       main rules, wells                   369  1.26 GB        0
=========== ============================== ======== ======== ========

Release 1.2's merged top
------------------------

The merged run (``chn_top_130lp_decks_merged``, slices checked as drawn in
the top's GDS) started at 04:28:55 and had not ended when the session
had to land. It was stopped at 09:54:57, 5 hours 26 minutes after its start,
with its extra-rule deck running for 5 hours 21 minutes. The extra rules of
the merged top are listed as not run.

The first start, on four threads, split the extra rules into six decks as
the other runs do, but each of them held 8 to 12 GB after two minutes and the
machine has 47 GB beside the release run, so it was stopped after 3 minutes
and started again on two threads. On two threads the command runs the extra
rules as one flat deck (``sg13g2_maximal.drc``) and sends its log to
``/dev/null``, so the run shows no progress. That deck held 26.3 GB from its
fourth hour until it was stopped. The main rules of the same run, on the
whole merged GDS, did end, with no marker:

=========== ============================== ======== ======== ========
deck        rules                          time, s  memory   markers
=========== ============================== ======== ======== ========
front       main rules, front end              2780  8.85 GB        0
back        main rules, back end               2636  7.41 GB        0
wells       main rules, wells                  1525  2.68 GB        0
=========== ============================== ======== ======== ========

As one deck, the extra rules on the merged L take about eight hours on an
idle machine: release 1.1's black-box top's six decks add up to 2.3 hours
and its slice's to 1.5 hours (run 2026-12-26-extra-drc-130), and the merged
deck holds the top and four slices. Beside other runs they take longer. A
merged run needs either a host with the memory for the six decks side by
side (about 60 GB), where the latch-up deck sets the time at about 4.5
hours, or a session given to it alone.

Summary
-------

=========================================== ========================== ======== ============ =========
layout                                      target                     result   time         memory
=========================================== ========================== ======== ============ =========
release 1.0 ECO slice                       ``decks-eco``              clean    85 min       2.50 GB
release 1.0 ECO top, slices black boxes     ``decks-eco``              clean    116 min      3.22 GB
release 1.2 top, slices black boxes         ``decks-130lp-top``        clean    132 min      3.26 GB
release 1.2 merged top, main rules          ``decks-130lp-merged``     clean    116 min      8.85 GB
release 1.2 merged top, extra rules         ``decks-130lp-merged``     not run  stopped at   26.3 GB
                                                                                5 h 26 min
=========================================== ========================== ======== ============ =========

No run found a marker, so no released layout changes and every MD5 sum
stands.
