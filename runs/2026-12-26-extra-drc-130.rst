Release 1.1: the kit's extra DRC rules
======================================

Every release so far ran the kit's main DRC rules only, since a release of
over 10,000 cells leaves the extra rules out. The extra rules, the
latch-up rules among them, ran on release 1.1's layouts in study runs of their
own (``make decks-130``): the configurations ``chn_slice_130_decks`` and
``chn_top_130_decks`` set ``decks.extra_rules = true``, run with ``--only
drc`` on four cores and an out folder each, and give the command's deck
time-out a patience of 2 (360 minutes on a die over 1 mm2, against the 100
minutes at which release 1.0's latch-up deck was stopped).

The layouts are release 1.1's, rebuilt from the committed files: the build's
GDS MD5 sums equal the release table's (slice
``fcb3062ff61634ce16c7be8b8f43cd31``, top
``90ac261dc5f68066f0081d05129891d1``), and a rebuild of both levels from
synthesis on the current tree gave the same sums again.

Both runs found no marker. Release 1.1's layout does not change, and its
sums in the release table stand.

The slice
---------

The command cuts the extra deck into six parts, one core each, and runs the
latch-up part (LU.c and LU.c1) first on a large die, four parts at a time,
beside the main rules. All nine decks started at 23:21 and the run ended
clean after 48 minutes::

    PASS  drc          3 of 3 items passed, 2893 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    ... KLayout DRC run for maximum ruleSet completed in 2744.05 seconds

Time and memory of each deck are KLayout's own log lines (the memory is the
largest that the deck's log reports). The run's largest process held
2.47 GB (``/usr/bin/time -v``).

=========== ============================== ======== ======== ========
deck        rules                          time, s  memory   markers
=========== ============================== ======== ======== ========
extra4      LU.c, LU.c1 (latch-up)             2744  1.02 GB        0
extra0      the extra rules not below          1636  2.12 GB        0
extra1      LU.a                                311  0.77 GB        0
extra2      LU.d                                256  0.80 GB        0
extra3      LU.d1                               220  0.95 GB        0
extra5      metal and via rules (M, V, TM)      115  1.23 GB        0
front       main rules, front end               124  1.33 GB        0
back        main rules, back end                103  1.17 GB        0
wells       main rules, wells                   128  1.03 GB        0
=========== ============================== ======== ======== ========

The six extra decks declare 292 rules between them, and each reports 0
errors. The latch-up deck took 46 minutes on one core, where release 1.0's
was stopped at 100 minutes under the command's earlier version. The run
read the density rules and Magic's rules as the release runs do, that is not
at all.

The top
-------

Deck time follows the area. At the slice's latch-up rate (2,744 s for
1.55 mm2) the merged L of 7.64 mm2 would take about 3.7 hours for that deck
alone, within the five hours that a session allows, so both forms were run:

* the top with the slices as black boxes (``chn_top_130_decks``), in which the
  command keeps each slice's metal and well shapes near the rest of the
  layout so that spacing to them is checked, and the slice run above covers
  their insides; it takes the slice's release sign-off run of ``make
  signoff-130`` as the record of the slice's main rules and LVS;
* the merged top (``chn_top_130_decks_merged``, ``make decks-130-merged``),
  whose slice macro names no earlier run, so that the slices are checked as
  drawn.

The black-box run ended clean after 78 minutes::

    PASS  drc          3 of 3 items passed, 4686 s
            note: black boxes, not checked inside: chn_slice (passed in build/signoff/chn_slice_130/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

=========== ============================== ======== ======== ========
deck        rules                          time, s  memory   markers
=========== ============================== ======== ======== ========
extra4      LU.c, LU.c1 (latch-up)             4434  1.10 GB        0
extra0      the extra rules not below          2467  2.56 GB        0
extra1      LU.a                                754  0.87 GB        0
extra2      LU.d                                265  0.88 GB        0
extra3      LU.d1                               255  1.02 GB        0
extra5      metal and via rules (M, V, TM)      146  1.52 GB        0
front       main rules, front end               145  1.34 GB        0
back        main rules, back end                113  1.19 GB        0
wells       main rules, wells                   255  1.22 GB        0
=========== ============================== ======== ======== ========

The run's largest process held 3.27 GB. The latch-up deck took longer on
the top with the slices hidden than on a slice, since it reads the whole
die's wells and the L's outline is nearly seven times the slice's area.

Merged top
~~~~~~~~~~

The first run meant for the merged top (started 00:49) ended clean after 94
minutes, but with the slices as black boxes again::

    PASS  drc          3 of 3 items passed, 5655 s
            note: black boxes, not checked inside: chn_slice (passed in build/signoff/chn_slice_130/report.json)

    Rule LU.c: 0 error(s)
    ... KLayout DRC run for maximum ruleSet completed in 5351.46 seconds

Its configuration named no earlier run of the slice, but the command finds a
passing run of the same GDS under ``build/signoff`` by itself and then takes
the slice as a black box. It is a second black-box run, 16 minutes slower than
the first, beside the slice decks of other runs. The merged configuration now
leaves the slice macro's ``gds`` out, so that nothing marks the slices as
checked, and the deck reads the whole GDS (``checked.gds`` of 124 MB against
92 MB with the slices hidden). That run started at 03:31 and, at the slice's
latch-up rate, needs about 4.5 hours for its latch-up deck (the black-box
top's 5,351 s and four slices at 2,744 s each), so it cannot end before the
session stops. The merged top has therefore not been checked with the extra
rules. The slices' insides are covered by the slice's own run, and the
black-box top by the runs above, so every shape of release 1.1's top has
been through the extra rules in one of them, except that rules spanning a
slice's edge see only the metal and wells that the command keeps near it.

Release 1.0's slice and release 1.2's slice
-------------------------------------------

With cores to spare, the same decks ran on release 1.0's frozen slice,
rebuilt from the current tree with its release MD5
(``ba709ddecf3e6407d19a09edc6e4ea99``, ``make decks-115``), and on release
1.2's slice (``57d011dbb3b8ece56bef1f27e07106c8``, ``make decks-130lp``), side
by side with the merged top's run, so their times are longer than the first
slice's. Both are clean::

    SIGNOFF PARTIAL chn_slice_decks ...        PASS  drc          3 of 3 items passed, 3742 s
    SIGNOFF PARTIAL chn_slice_130lp_decks ...  PASS  drc          3 of 3 items passed, 3930 s

=================== ========== ===================== ======== ========
layout              whole run  latch-up deck         memory   markers
=================== ========== ===================== ======== ========
release 1.0 slice   62 min     3,564 s               1.02 GB        0
release 1.2 slice   66 min     3,746 s               1.01 GB        0
=================== ========== ===================== ======== ========

Release 1.0's top, its ECO layouts and release 1.2's top were not run with
the extra rules.
