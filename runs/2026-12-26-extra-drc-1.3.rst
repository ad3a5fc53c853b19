Extra DRC rules on release 1.3
==============================

The kit's extra DRC rules, latch-up included, ran on each layout of release
1.3 that the chip takes: the base slice, the base top with the slices as
black boxes, and the metal-only ECO of the top with the same black boxes.
Each is a study run of its own with ``--only drc``, an out folder of its own
and a patience of 2 on the command's deck time-out, with the configurations
``chn_slice_130sp_decks``, ``chn_top_130sp_decks`` and
``chn_top_130sp_meco_decks`` (``make decks-130sp``, ``decks-130sp-top`` and
``decks-130sp-meco``). The runs were started with the same command lines as
those targets, on the levels built for run 2026-12-26-release-1.3-base,
whose GDS MD5 sums the release run 2026-12-26-release-1.3 gave again: slice
``0d3d2d5b4e7ba714c0d6d2f89358a419``, top
``39f9584c854a79b7ba56f15f8824efcc``, ECO top
``cd7fca286bbcdb781132594bdcb7a087``. The black-box runs
take the slice's sign-off run of the same GDS as the record of its main
rules and LVS. All ran beside the release run and each other, so their
times are longer than on an idle machine. Each deck's time, peak memory and
markers come from its own log and report (``runs/deck_times.py``), and each
run's largest process from ``/usr/bin/time -v``.

Base slice
----------

Clean after 75 minutes; its largest process held 2.43 GB::

    PASS  drc          3 of 3 items passed, 4500 s

=========== ============================== ======== ======== ========
deck        rules                          time, s  memory   markers
=========== ============================== ======== ======== ========
extra4      LU.c, LU.c1 (latch-up)             4343  1.02 GB        0
extra0      the extra rules not below          2445  2.12 GB        0
extra1      LU.a                                306  0.77 GB        0
extra2      LU.d                                244  0.78 GB        0
extra3      LU.d1                               355  0.95 GB        0
extra5      metal and via rules (M, V, TM)      202  1.23 GB        0
front       main rules, front end               183  1.30 GB        0
back        main rules, back end                160  1.15 GB        0
wells       main rules, wells                   205  1.01 GB        0
=========== ============================== ======== ======== ========

Base top and ECO top, slices as black boxes
-------------------------------------------

Both top runs first ran on 2 threads, from 12:52 beside the release run.
Their main rules ended clean (front end 217 and 247 s, back end 176 and
189 s, wells 462 and 425 s, no marker, for the base and the ECO). On 2
threads the command runs the extra rules as one flat deck, which had not
ended after 2 h 29 min, so both runs were stopped at 15:27 and started again
on 4 threads, where the command splits the extra rules into six decks.
On 4 threads, by 16:04, both runs had ended their main rules again with no
marker, and the extra decks for LU.a, LU.d and LU.d1 with no marker. The
deck of metal and via rules gave one marker on each top, the same one::

    'M5.d'  Min. Metal5 area (um2) = 0.144
    chn_top (1499.375,758.42;1499.665,758.62)

The shape lies inside slice 2's black box, at its east edge. In the full GDS
it is the Metal5 pad of a Via4 inside the slice (``VIA_Via4_YX``), at the end
of the slice's own Metal5 path of ``chan_data[31]`` from x = 1,252.7 to
1,499.62 um, so its metal there is 247 um long and far above the minimum
area. The black-box view keeps the slice's shapes near the top's own wiring,
here the Metal4 of slice 3's sample net ``net447`` in channel C, 3.1 um away,
and it kept the via but not the path. The slice's own run of the extra rules
is clean. The marker is therefore taken to come from the black-box cut and
not from the layout, which shows only on the whole merged top, and that run
was not made. The extra-rule deck (``extra0``) and the latch-up deck
(``extra4``) had not ended on either top when the session's work was handed
in, so the extra rules of both tops are listed as not run to their end.
