Release 1.1
===========

Release 1.1 adds the 130 MHz grade of the block to release 1.0. It was
built and signed off at the release bars by one ``make signoff`` and one
``make signoff-130`` on a clean clone of commit ``e10cacc``, beside the
working checkout so that the lock check ran, with an empty HOME and an
empty ``build`` folder (``make -k signoff signoff-130``).

The release run
---------------

The run took 68 minutes 36 seconds and exited with 2, because the grade's
target counts a level only when its run ends in SIGNOFF PASS. Its
verdicts::

    SIGNOFF PASS chn_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS chn_top: 31 passed; not applicable: frozen, rebuilt, faults
    own checks passed
    SIGNOFF PASS chn_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS chn_top_eco: 32 passed; not applicable: rebuilt, faults
    own checks passed
    hand-off timing passed
    SIGNOFF PASS chn_slice_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL chn_top_130 (not signed off): 30 passed; failed: gatesim; not applicable: frozen, rebuilt, faults
    own checks passed
    PASS banned_cells
    PASS test_mode on the synth netlist
    PASS test_mode on the final netlist
    hand-off timing passed
    sign-off missed: chn_top_130

Release 1.0's target passed whole, its studies included. The grade's top
failed one check, ``gatesim``, on its ``test_mode`` items, which stand in
``signoff/pending`` as a fault of the command: a release run admits no
open item, so the row that turns this into SIGNOFF OPEN in an ordinary run
counts as a failure here. The same top, run without ``--release``, ends::

    SIGNOFF OPEN chn_top_130 (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, faults, record

The fault and the own check that stands in for it are in run
2026-12-25-grade-130-signoff (Gate-level simulation of the top's netlists).
The grade is therefore not signed off by the command at its top, and
release 1.1 is declared with that one item open.

Release 1.0 stays buildable
---------------------------

The run rebuilt release 1.0 and its ECO from the same sources as at its
release, and their four GDS files have the MD5 sums that a clean checkout
of ``e3a3117`` gave:

================= ================================== ==================================
layout            release 1.0, checkout of e3a3117   this run
================= ================================== ==================================
slice             ba709ddecf3e6407d19a09edc6e4ea99   ba709ddecf3e6407d19a09edc6e4ea99
top               fde2eb35c937fd6b1b48cc438f26bdd8   fde2eb35c937fd6b1b48cc438f26bdd8
slice ECO         b51fb6bca9ceb1ab0ad17cba684c1b37   b51fb6bca9ceb1ab0ad17cba684c1b37
top ECO           1d2ef0a44b8e0a45deb61685de0ecc16   1d2ef0a44b8e0a45deb61685de0ecc16
================= ================================== ==================================

The grade's changes to shared files, the scan swap and the top's scan
stitch, act only where the kit bars a scan twin or a grade sets
``CHN_LOCKUP_ROOT_CLOCK``, so release 1.0's commands and layouts are
unchanged (``make -n signoff`` gives the same commands as at ``e3a3117``).

The grade
---------

The grade's two layouts were the same in the release run as in the working
build on which its last sign-off runs were recorded:

================= ==================================
layout            GDS MD5
================= ==================================
grade slice       fcb3062ff61634ce16c7be8b8f43cd31
grade top         90ac261dc5f68066f0081d05129891d1
================= ==================================

=================================== ================== ==================
figure                              slice              top
=================================== ================== ==================
setup, func, slow corner            +0.583 ns          +0.450 ns
hold, func, fast corner             +0.059 ns          +0.046 ns
setup, shift, slow corner           +9.07 ns           +8.41 ns
clock spread of the level's own     137 ps             220 ps
registers (skew script)
power at the workload               24.90 mW           116.50 mW with the
                                                       slices
static drop, worst rail             0.66 mV            3.71 mV
hand-off timing, func, against      not handed off     setup +0.014 ns,
sign-off                                               hold +0.010 ns
=================================== ================== ==================

The grade's hand-off LEF of the top has release 1.0's size, 3,102.72 x
3,281.04 um, and the same 267 pins with the same directions, layers and
shapes as release 1.0's hand-off LEF of this run; only the pins' antenna
figures differ, since they follow the routing behind each pin.

Flat timing gave setup +0.457 ns and hold +0.043 ns, with the core reset's
release at least +1.201 ns into a slice from its reset register. The own
checks, the ban check and the gate-level ``test_mode`` run on both netlists
passed.

Worst paths
-----------

The worst paths of both grade levels, functional setup at the slow corner,
hold at the fast corner and shift, are in the run record "Worst paths of
the grade", written by ``runs/path_excerpts.py`` from this run's sign-off
folders. At the slice the setup limit is a MAC lane's accumulate, 33 cells
from ``sum_i[0]`` to ``sum_i[29]``, and hold an FFT read address into its
SRAM. At the top the setup limit is the scan hop from slice 2 to slice 3,
which has half a cycle and 2.76 ns inside slice 2's view, and hold an AXI
register into a coefficient SRAM's address, as in release 1.0.

Not run
-------

The kit's extra DRC rules are left out at every level, as in release 1.0.
