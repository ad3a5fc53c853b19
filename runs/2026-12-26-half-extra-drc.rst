Extra DRC rules on the half-rate derivative
===========================================

The kit's extra rules, latch-up included, ran on the derivative's first-pass
layouts in study runs of their own (``make decks-half``,
``decks-half-top``), each with ``signoff run --only drc`` on four threads in
a clone of its own with a copy of the build: the slice (GDS
``363caae4fdb7e82512349459bf08b2af``) and the top with the slices as black
boxes (GDS ``4c792cbfc055e842ef50a9e977e4d12f``), the latter after the
slice's passing sign-off run. Both ran beside the sign-off runs and CI of
the first pass.

Verdicts
--------

::

    slice:  PASS  drc  3 of 3 items passed, 3524 s   (wall 58 min 46 s, peak 2.21 GB)
    top:    PASS  drc  3 of 3 items passed, 5939 s   (wall 1 h 39 min, peak 3.22 GB)

Every deck wrote an empty marker database at both levels, so no marker
stands, including at the top the M5.d marker that the black-box cut gave on
release 1.3's tops. Each deck's time and memory, from its own log:

================ ================== ==================
deck             slice              top, black boxes
================ ================== ==================
front            156 s, 1.22 GB     187 s, 1.27 GB
back             124 s, 1.00 GB     155 s, 1.07 GB
wells            190 s, 0.96 GB     368 s, 1.14 GB
extra0           1,683 s, 1.94 GB   3,123 s, 2.58 GB
extra1           360 s, 0.75 GB     985 s, 0.82 GB
extra2           291 s, 0.79 GB     275 s, 0.83 GB
extra3           290 s, 0.90 GB     287 s, 0.98 GB
extra4, latch-up 3,272 s, 0.99 GB   5,676 s, 1.05 GB
extra5           146 s, 1.12 GB     180 s, 1.43 GB
================ ================== ==================

The latch-up rules LU.a, LU.d and LU.d1 run in decks extra1 to extra3.
Deck extra4 holds LU.c and LU.c1, runs on one core and sets each run's
length; on the top it took 95 minutes.

Not run
-------

The merged top, whose extra rules read the slices' insides too, was not
tried. The plan runs it once, alone at the start of a session with the
command's deck time-out (540 minutes with ``patience = 3``), and lists it
with its time if it does not end; the start of this session went to the
first pass. ``make decks-half-merged`` runs it.
