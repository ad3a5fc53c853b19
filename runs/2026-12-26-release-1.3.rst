Release 1.3
===========

Release 1.3 is release 1.2 with spare cells in both levels
(``chn_slice_130sp``, ``chn_top_130sp``) and the first metal-only change on
them, IRQ_MASK (``chn_top_130sp_meco``), which the chip takes. The build and
its faults are in run 2026-12-26-release-1.3-base.

All four releases were rebuilt and signed off by one make on a clean clone
of commit ``dda2357``, beside the working checkout so that the lock check
ran, with an empty HOME and an empty ``build`` folder::

    make -k signoff signoff-130 signoff-130lp signoff-130sp

The targets ran one after another in that make. The flow ran on 6 threads
and each sign-off run on 8, pinned, beside CI on another clone and three
deck runs of the kit's extra rules (run 2026-12-26-extra-drc-1.3). The run
took 138 minutes 31 seconds and exited with 2.

Releases 1.0 to 1.2 gave their verdicts and GDS MD5 sums again. Release
1.3's base gave its verdicts and the MD5 sums of the build record. The ECO's
sign-off run failed its bench: the clean build had no patched copy of the
testbench, since ``meco-signoff`` listed only the patched RTL among its
prerequisites. Commit ``39a7f54`` adds the bench copy. It changes no rule
that builds a layout, so the same clone was fast-forwarded to it and the
ECO's sign-off ran again in the same build folder::

    make -k GRADE=130sp meco-signoff

which made the bench copy and nothing else, and ran the ECO's sign-off run,
its own checks and its hand-off timing (16 minutes 31 seconds).

Verdicts
--------

::

    SIGNOFF PASS chn_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS chn_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS chn_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS chn_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS chn_slice_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL chn_top_130 (not signed off): 30 passed; failed: gatesim; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS chn_slice_130lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL chn_top_130lp (not signed off): 30 passed; failed: gatesim; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS chn_slice_130sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL chn_top_130sp (not signed off): 30 passed; failed: gatesim; not applicable: frozen, rebuilt, faults

    first run of the ECO, on dda2357:
    SIGNOFF FAIL chn_top_130sp_meco (not signed off): 23 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: rebuilt, faults
            error bench: the design's bench: there is no file build/130sp_meco/tb/chn_top_tb.sv

    second run of the ECO, on 39a7f54:
    SIGNOFF FAIL chn_top_130sp_meco (not signed off): 31 passed; failed: gatesim; not applicable: rebuilt, faults
    PASS  frozen       5 of 5 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28
    slice GDS of the base, which the ECO keeps: 0d3d2d5b4e7ba714c0d6d2f89358a419

Every 130 MHz top fails only the command's gate-level ``test_mode`` runs,
the fault of its ``tool:`` rows, and the own gate-level run passes in its
place on both netlists of each. Every own check, the ban check, the spare
inventory of both levels and the hand-off timing passed for each release.

GDS MD5 sums
------------

======================== ==================================== ====================================
layout                   slice                                top
======================== ==================================== ====================================
1.0 frozen               ``ba709ddecf3e6407d19a09edc6e4ea99`` ``fde2eb35c937fd6b1b48cc438f26bdd8``
1.0 after the kit update ``b51fb6bca9ceb1ab0ad17cba684c1b37`` ``1d2ef0a44b8e0a45deb61685de0ecc16``
1.1                      ``fcb3062ff61634ce16c7be8b8f43cd31`` ``90ac261dc5f68066f0081d05129891d1``
1.2                      ``57d011dbb3b8ece56bef1f27e07106c8`` ``50cd5d517a3e562e6982de971bfdc321``
1.3 base                 ``0d3d2d5b4e7ba714c0d6d2f89358a419`` ``39f9584c854a79b7ba56f15f8824efcc``
1.3 IRQ_MASK ECO         the base's                           ``cd7fca286bbcdb781132594bdcb7a087``
======================== ==================================== ====================================

Release 1.3's figures
---------------------

================================== ===================== =====================
figure                             base                  ECO
================================== ===================== =====================
slice setup, hold                  +0.622 ns, +0.069 ns  (the base's)
top setup, hold                    +0.731 ns, +0.070 ns  +0.731 ns, +0.068 ns
flat timing, func setup and hold   +0.620 ns, +0.070 ns  +0.620 ns, +0.068 ns
hand-off views against sign-off,   -0.001 ns             -0.029 ns
func setup
slice power, frames 12 to 28       34.301 mW (35.0)      (the base's)
top with its slices, frames 12     157.514 mW (161.0)    157.514 mW (161.0)
to 28
static drop, slice and top summed  VDD 3.85 mV, VSS      VDD 3.85 mV, VSS
                                                         2.01 mV
                                   2.01 mV
DC current density, slice and top  10.4%, 24.1%          10.4%, 24.1%
clock spread of own registers,     105.8 ps, 251.7 ps    (the base's), 254.8 ps
slice and top (release 1.2: 114.6
and 128.2 ps)
butterfly loop, coefficient        7, 5                  (the base's)
broadcast
================================== ===================== =====================

The top's worst current density, 24.1% on a Metal1 rail at (2,309,
1,239.84) um, lies in the drop pocket beside coefficient SRAM set 1 that
release 1.2's record describes, whose TopMetal1 stripe has no feed point.
A spare cluster stands just below it (``spare16``, centred at 2,310 by
1,097 um). Whether its cells raised the pocket's current from release 1.2's
15.3% was not studied. The figure is within the kit's limits.
