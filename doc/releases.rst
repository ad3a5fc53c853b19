Releases
========

Every release of ``chn_top`` keeps release 1.0's die, L outline, pins and 19
SRAMs, so that a later release takes an earlier one's place in the chip.
Release 1.0 is the 115 MHz design, frozen at sign-off and then updated by an
ECO for the kit update. Release 1.1 is a speed grade of 130 MHz on the
updated kit, built from a patched copy of the RTL. Release 1.2 is that grade
with clock gates for less power. The release table and the targets table of
all three stand in the README. This note keeps each release's own detail.

Release 1.0, frozen and kit-update ECO
--------------------------------------

Release 1.0 was built and signed off at the release bars by one ``make
signoff`` on a clean checkout of commit ``1f23bc7`` (56 minutes, run
2026-12-25-release). All four sign-off runs gave SIGNOFF PASS with
``--release``, and every own check passed. The release run of release 1.1,
on a clean checkout of ``e10cacc``, rebuilt all four layouts with the same
GDS MD5 sums (run 2026-12-25-release-1.1):

================== ==================================
layout             GDS MD5
================== ==================================
slice, frozen      ``ba709ddecf3e6407d19a09edc6e4ea99``
top, frozen        ``fde2eb35c937fd6b1b48cc438f26bdd8``
slice, ECO         ``b51fb6bca9ceb1ab0ad17cba684c1b37``
top, ECO           ``1d2ef0a44b8e0a45deb61685de0ecc16``
================== ==================================

``make signoff`` rebuilds both levels to GDS, runs the kit-update ECO on
copies of their databases, runs the sign-off command with ``--release`` and
the own checks on the frozen design and on the ECO, times the hand-off views
(``make handoff-timing``), and runs the drop with a quarter of the feed
points (``make ir-sparse``) and the clock-skew study (``make eco-skew``). It
fails unless every sign-off run ends in SIGNOFF PASS and every check passes,
which was shown once on an OPEN verdict (run 2026-12-25-release, A verdict
of OPEN fails the target). ``make handoff`` writes the views that chip
integration takes (GDS, LEF, Liberty and SPEF per corner, netlist, and SDC
per mode and corner) from the top after the kit update into
``build/handoff``. A release run may not record its figures, so
``runs/signoff.csv`` is written by separate runs of ``signoff run
signoff/NAME.toml --record``.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from the release run on the build of commit ``1f23bc7`` (run
2026-12-25-release), for the frozen design and its ECO under the kit update.
Coverage and mutants come from the same run. ``runs/signoff.csv`` holds the
figures as recorded by runs of their own on the first release build, of
commit ``19d4791``, whose layouts have the same hashes.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - target
     - specification
     - frozen design
     - after the kit update
   * - core clock, slow corner 1.08 V 125 C
     - 8.695 ns
     - setup slack: slice +1.120 ns, top +1.120 ns (func); slice +9.19 ns,
       top +8.34 ns (shift)
     - slice +0.839 ns, top +1.166 ns (func); slice +9.21 ns, top +8.25 ns
       (shift)
   * - hold, fast corner
     - 0 ns with 50 ps uncertainty
     - slice +0.061 ns, top +0.051 ns
     - slice +0.060 ns, top +0.036 ns
   * - flat timing across the hierarchy
     - no negative slack
     - setup +0.899 ns, hold +0.051 ns
     - setup +0.838 ns, hold +0.036 ns
   * - hand-off views time as sign-off does
     - within 2% of the period (0.174 ns)
     - not handed off
     - func setup -0.015 ns, hold +0.007 ns from sign-off's
   * - throughput
     - 384 cycles per 256 output words
     - 384 (bench ``workload``)
     - 384
   * - lost samples, one recompute in eight frames
     - 0
     - 0 (bench ``workload``)
     - 0
   * - slice size
     - 17,000 instances
     - 17,166 synthesized cells, 20,605 placed
     - 20,678 placed
   * - top size of its own
     - 13,000 instances estimated, 9,200 planned after synthesis
     - 9,151 synthesized cells, 12,103 placed
     - 12,177 placed
   * - starting utilization of the slice
     - 52%
     - 51.9% at the floorplan, 62.3% routed (cells and SRAMs over the core)
     - 63.2% routed, outline kept
   * - channels between slices
     - at most 40 um, at most 60% of tracks
     - A and B 39.9 um; track use A 20%, B 40%, C 50%, E 52%, E' 52% at
       global route
     - outline kept
   * - static IR drop per rail, both levels together
     - 36 mV (3%)
     - VDD 4.11 mV, VSS 1.69 mV
     - VDD 4.45 mV, VSS 1.62 mV
   * - DC current density
     - the kit's limits
     - worst 10.3% (slice), 21.7% (top)
     - worst 11.3% (slice), 23.1% (top)
   * - power at the workload
     - none set
     - slice 21.48 mW, top with its slices 100.25 mW
     - slice 22.07 mW, top with its slices 103.20 mW
   * - clock spread among a level's own registers
     - within the port limits
     - slice 76 ps, top 331 ps
     - slice 147 ps, top 383 ps
   * - butterfly read to write-back
     - at most 7 cycles
     - 7
     - RTL unchanged
   * - coefficient address to slice register
     - at most 5 cycles, equal in all four
     - 5 in all four
     - RTL unchanged
   * - TopMetal2
     - the chip's
     - no shape in either GDS
     - no shape
   * - banned cells
     - none after the update
     - n/a
     - none at either level
   * - RTL coverage
     - 90% lines and branches
     - 100% lines, 100% branches
     - same bench
   * - mutants
     - 85% of 30, 70% of 20 in control
     - slice draw 90% and 90%, top draw 93% and 75%
     - same
   * - DRC and LVS
     - clean, no waiver
     - clean at both levels on the kit's main deck; the extra rules clean on
       the frozen slice (run 2026-12-26-extra-drc-130), not run on the top
     - clean, same decks; extra rules clean on the ECO slice and on the ECO
       top with the slices as black boxes (run 2026-12-26-extra-drc-1.2)

The size estimates of the specification are 17,000 instances for the slice
and 13,000 for the top. The slice synthesizes to 17,166 cells. The top
synthesizes to 9,151 with its whole function, and the specification plans
it at 9,200 with the reason (its flops take 2 to 4 cells each, against the
slice's 7.7) and the size of each unit at both levels (run
2026-12-25-unit-sizes). The locked ``cells`` limits are the ceilings to
which synthesis settings may move the counts, not planned sizes.

``LANES`` is 2. The slice synthesizes to 17,166 cells against the estimate
of 17,000, and one lane gives 14,581 (run 2026-12-25-first-synthesis).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``fded288``, the last change under ``rtl/``. A
later RTL change needs a reason from a report, a review or a failing test.
The 130 MHz grade and its power revision leave ``rtl/`` as it is and change
their copy by patches. The outlines that the 52% starting utilization of the
slice gives:

================== ====================================== ==========
outline            width x height                         area
================== ====================================== ==========
slice die          1,480.8 x 1,047.06 um                  1.551 mm2
top bounding box   3,102.72 x 3,281.04 um                 10.180 mm2
top L (die)        the bounding box less its northeast    7.635 mm2
                   quarter, from (1,551.36, 1,640.52)
================== ====================================== ==========

Closed
~~~~~~

* RTL of both levels, the reference model and the self-checking testbench
  (12 runs). The bench, coverage and mutant checks pass. Survivors of the
  mutant draws are caught by a new check or listed in the test plan with
  the reason no port shows them.
* Both levels routed to GDS, the slice's GDS merged into the top's, and the
  kit-update ECO on copies of their databases. All four sign-off runs give
  SIGNOFF PASS with ``--release`` from one ``make signoff`` on a clean
  checkout (56 minutes).
* Own checks on both builds' files: scan shift through every chain of both
  levels, the four-state run after reset, butterfly loop, coefficient
  broadcast, IR split, current density, TopMetal2, flat timing and, after
  the ECO, the ban check. The clock-path slew check is not applicable,
  since no SDC sets such a limit.
* Hand-off views of the top after the ECO (``make handoff``): GDS, LEF,
  Liberty and SPEF per corner, netlist, and an SDC per mode and corner that
  stands alone. Timed from those files alone, the top gives sign-off's
  figures within 0.019 ns (``make handoff-timing``).
* Integration notes: the chip's feed points as a requirement, the drop with
  a quarter of them (VDD 3.94 mV, VSS 2.29 mV against the top's 12 mV
  share), and no decap inside the block.
* Worst paths of each level, frozen and ECO, in the run record "Worst paths
  of the release", with what limits each in the release record (run
  2026-12-25-release, Worst paths).
* The build redoes a stage only when the content of its sources changes,
  and a rebuild of unchanged sources gives the same DEF and GDS hashes.

Known weaknesses
~~~~~~~~~~~~~~~~

* The ECO keeps the clock trees as built, so the swaps raised the skew
  (slice 76 to 147 ps, top 331 to 383 ps). Sizing the swapped cells'
  siblings widens it further. A resize list that restored the top's skew
  cost 0.13 ns of setup and is not used (run 2026-12-25-release, Clock
  skew). The skew is within the port limits and counted in every margin.
* Fast-corner hold is +0.036 ns at the top after the ECO and +0.060 ns in
  the slice, with the 50 ps uncertainty already counted. The top's worst
  path runs from ``axi_clk`` into a coefficient SRAM's data input.
* Timed from the hand-off files, the top reads fast-corner hold 7 ps better
  and slow-corner setup 15 ps worse than sign-off, from the differences
  between the two extractions.
* The ECO's slow and fast corners extract with the kit's rules spread by
  1.12 and 0.88, the spread that sign-off applied to the frozen design, and
  raised by 10% on Metal1 to Metal5, not with rules from the kit's release.
* The chip's dynamic drop analysis cannot count on decap inside the block,
  because the kit's decap cells break its rule M1.b, so none are placed.

Release 1.1, grade of 130 MHz
-----------------------------

Release 1.1 adds a speed grade of the block at 130 MHz, built from a patched
copy of the RTL on the updated kit, with the same die, L outline, pins and
SRAMs, so that it takes release 1.0's place in the chip. One ``make
signoff`` and one ``make signoff-130`` on a clean checkout of commit
``e10cacc``, with an empty HOME and an empty build folder, gave SIGNOFF PASS
with ``--release`` at five levels: release 1.0's slice, top, slice ECO and
top ECO, and the grade's slice (run 2026-12-25-release-1.1). The grade's top
passed 30 checks and failed ``gatesim`` alone. That is the command's
gate-level simulation of the testbench's ``test_mode`` test on the grade's
netlists, which stands in ``signoff/pending`` as a fault of the command
(``tool:``). The own check ``gatesim-test-mode`` runs the same test in its
place and passes. Every own check and both hand-off timings passed. The
grade's GDS MD5 sums are slice ``fcb3062ff61634ce16c7be8b8f43cd31`` and top
``90ac261dc5f68066f0081d05129891d1``. The kit's extra DRC rules, latch-up
included, later ran clean on the grade's slice and on its top with the
slices as black boxes (run 2026-12-26-extra-drc-130), so release 1.1's
layouts and sums stand.

``make GRADE=130 TARGET`` runs any target of the flow for the grade, with
everything under ``build/130``: a copy of ``rtl/`` patched by
``grades/130/*.patch``, the updated kit, ``constraints/*_130_*.sdc``,
``flow/grade_130.mk`` and the levels' ``grade_130.mk``, and the
configurations ``signoff/chn_slice_130.toml`` and
``signoff/chn_top_130.toml``. ``make signoff-130`` rebuilds the grade to GDS,
signs both levels off with ``--release``, runs the own checks and the ban
check on them, times the hand-off views and measures each level's clock
spread. ``make handoff-130`` writes the grade's hand-off views into
``build/130/handoff``. Release 1.1 is ``make signoff`` and ``make
signoff-130`` on one clean checkout.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from the grade's sign-off runs and own checks on the build of
commit ``e10cacc``, which the release run rebuilt from a clean checkout with
the same layouts (runs 2026-12-25-grade-130-signoff and
2026-12-25-release-1.1).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - target
     - specification
     - grade
   * - core clock, slow corner 1.08 V 125 C
     - 7.692 ns
     - setup slack: slice +0.583 ns, top +0.450 ns (func); slice +9.07 ns,
       top +8.41 ns (shift)
   * - hold, fast corner
     - 0 ns with 50 ps uncertainty
     - slice +0.059 ns, top +0.046 ns
   * - flat timing across the hierarchy
     - no negative slack
     - setup +0.457 ns, hold +0.043 ns; core reset's release at least
       +1.201 ns into a slice from its reset register (release 1.0: +0.899 ns
       at 8.695 ns)
   * - hand-off views time as sign-off does
     - within 2% of the period (0.154 ns)
     - func setup +0.014 ns, hold +0.010 ns from sign-off's
   * - throughput
     - 384 cycles per 256 output words
     - 384 (bench ``workload`` at 7.692 ns)
   * - lost samples, one recompute in eight frames
     - 0
     - 0
   * - slice and top size
     - as release 1.0
     - slice 17,388 synthesized cells, 20,420 placed; top 9,240 and 12,011
   * - starting utilization of the slice
     - 52%
     - 52.41% on the kept die (open, see below); 63.2% routed
   * - outline and pins
     - release 1.0's
     - slice die 1,480.8 x 1,047.06 um; the top's hand-off LEF has release
       1.0's size and its 267 pins with the same shapes
   * - channels between slices
     - at most 40 um, at most 60% of tracks
     - A 20%, B 46%, C 58%, E 57%, E' 47% at global route
   * - static IR drop per rail, both levels together
     - 36 mV (3%)
     - VDD 4.37 mV, VSS 1.79 mV
   * - DC current density
     - the kit's limits
     - worst 13.6% (slice), 32.7% (top)
   * - power at the workload
     - none set
     - slice 24.90 mW, top with its slices 116.50 mW
   * - power over frames 12 to 28
     - none set
     - slice 38.291 mW, top with its slices 174.844 mW (run
       2026-12-26-power-window-130)
   * - clock spread among a level's own registers
     - within the port limits
     - slice 137 ps, top 220 ps (release 1.0: 331 ps frozen, 383 ps after
       the ECO)
   * - butterfly read to write-back
     - at most 7 cycles
     - 7
   * - coefficient address to slice register
     - at most 5 cycles, equal in all four
     - 5 in all four
   * - TopMetal2
     - the chip's
     - no shape in either GDS
   * - banned cells
     - none
     - none at either level
   * - RTL coverage
     - 90% lines and branches
     - 100% lines, 100% branches
   * - mutants
     - 85% of 30, 70% of 20 in control
     - slice draw 90% and 90%, top draw 93% and 75%
   * - DRC and LVS
     - clean, no waiver
     - clean at both levels on the kit's main deck; the extra rules clean on
       the slice (48 minutes, latch-up 46) and on the top with the slices as
       black boxes (78 minutes, latch-up 74), run 2026-12-26-extra-drc-130;
       the merged top not run (about 4.5 hours)

The grade changes two units by patches in ``grades/130``. The butterfly's
residue compare moves into loop stage 6, from the adder's own output bits,
and each slice takes its reset from a register beside it, one core cycle
after the top's logic. The grade also adds three steps to the top's flow.
The specification gives the grade in its section "Speed grade of 130 MHz",
the design review its findings G1 to G6, and the interface specification
the one cycle by which the slices' reset is released later.

The grade's residue compare takes 16 more flip-flops per slice, not the 8 of
the plan's first count, because stage 5 registers only bits 31:14 of each
sum and the residue of bits 13:0 is registered beside them.

Closed
~~~~~~

* Both levels built on the updated kit from synthesis on and signed off with
  ``--release`` (``make signoff-130``), the own checks and the ban check on
  its files, its hand-off views (``make handoff-130``, into
  ``build/130/handoff``) timed within 0.014 ns of sign-off, and each level's
  clock spread from the project's skew script.
* The design review's serious findings of the grade have their test and run.
  G1 is the unit residue test of the butterfly and the MAC lane (``make
  grade-residue-test``, in CI, seen to fail on a residue formed from the
  operands), and G2 the flat timing with the reset's recovery paths listed
  (run 2026-12-25-grade-130-signoff). The grade's butterfly is proved equal
  to release 1.0's on every output but ``mismatch``, register by register
  (``make grade-unit-equivalence``, in CI).
* Worst paths of the grade's two levels in the run record "Worst paths of
  the grade" (run 2026-12-25-release-1.1). The routed grade top is
  ``runs/img/chn_top_130_route.png``.
* Release 1.1's power over the steady-state window, split by class, unit
  and register group (``make power-window-130``), and each group's load
  duty (``make duty-130``), in run 2026-12-26-power-window-130.
* The kit's extra DRC rules on the slice and on the top with the slices as
  black boxes, clean (``make decks-130``, run 2026-12-26-extra-drc-130).

Open
~~~~

* One fault of the sign-off command (``tool:`` row in ``signoff/pending``).
  Its gate-level simulation of the testbench's ``test_mode`` test keeps the
  term ``rst_n & test_mode`` of the grade's top netlists at its start value,
  so the netlists stay in reset for the whole run while the RTL passes. The
  term is shared by the test-mode bypasses of the core synchroniser and of
  the grade's slice reset registers, which the design needs so that no scan
  cell drives a slice's reset (review row R1). The own check ``make GRADE=130
  gatesim-test-mode`` runs the same test on both netlists in the project's
  simulator in its place, and passes (run 2026-12-25-grade-130-signoff). The
  check was tried again on release 1.1's top with the current command, and
  fails as before (run 2026-12-26-release-1.2-first).
* The starting utilization is 52.41% on the kept die, over the
  specification's 52%, from the updated kit's drive-2 cells in place of the
  banned drive-1 ones. The floorplan check accepts 51% to 53%, so it passes
  there. The figure stays listed here and in the specification. Release 1.2
  gives 51.7%.
* The merged top of release 1.1 has not been run with the extra DRC rules.
  Release 1.2's merged top, run once as the plan sets, is listed under
  release 1.2.

Known weaknesses
~~~~~~~~~~~~~~~~

* Channel C carries 58% of its tracks, near the 60% limit, and only because
  a global-route adjustment on its Metal4 sends through nets round it.
  Without it a build read 60.8%.
* The removal check of ``axi_rst_n`` in shift mode passes by 0.579 ns
  through two delay gates in front of the AXI synchroniser, whose clock ends
  about 0.45 ns after the core clock's mean.
* The top's spread among its own registers is 220 ps (2.9% of the period),
  and its fast-corner hold +0.046 ns, into a coefficient SRAM's address from
  an AXI register, as in release 1.0. A tighter bound on the tree builder
  reached 125 ps but delayed the top's registers by 2.2 ns and cost 0.48 ns
  of setup, so it is not used.
* The locked testbench injects a butterfly error only into a transform's
  first butterfly, so a mismatch at the last write-back is covered by
  reasoning and the unit test, not by a testbench run.
* The grade's ``chn_fft`` and ``chn_top`` cannot be proved equal to release
  1.0's register by register, because the compare moved a cycle and the
  slices leave reset a cycle later. The testbench and each level's sign-off
  equivalence to its patched RTL cover them.

Release 1.2, power revision
---------------------------

Release 1.2 is the 130 MHz grade with clock gates for less power. It keeps
the grade's function at the ports, its period and port budgets, the die, the
L outline, the pins and the SRAMs. The gating plan is in the specification's
section "Power revision of the 130 MHz grade", the register enables in the
notes "Register enables of release 1.2", and the duties and gate openings in
the notes "Register load duty and clock gate openings".

``make GRADE=130lp TARGET`` runs any target of the flow in ``build/130lp``,
with the grade's constraints and top hooks, ``grades/130lp`` (the grade's two
patches and the register enables), clock gating in synthesis and
``signoff/chn_*_130lp.toml``, whose power window is the workload's frames 12
to 28. ``make signoff-130lp`` and ``make handoff-130lp`` are its sign-off and
hand-off, and the sign-off target also runs the gate-opening test with its
own checks. ``make power-window-130`` and ``make duty-130`` measure release
1.1's power and register duties over that window, ``make lp-port-proofs``
proves each module that release 1.2's enables change against release 1.1's
at its ports, and ``make lp-gate-openings`` counts each gate's openings.

Release 1.2 is released by run 2026-12-26-release-1.2, one make of
``signoff``, ``signoff-130`` and ``signoff-130lp`` on a clean clone of commit
``d0bbd76``. The slice gave SIGNOFF PASS with ``--release``, and the top
passed 30 checks and failed ``gatesim`` alone, on its ``tool:`` row, which
the run saw again. Both levels meet the locked goals (34.017 mW against
35.0, 156.27 mW against 161.0), every own check passed, and the hand-off
views time within 0.032 ns of sign-off. The GDS MD5 sums equal the first
build's below, and releases 1.0 and 1.1 gave their released sums and
verdicts in the same run. The release record also locates the top's worst
drop and current density, which lie in one pocket of the grid beside
coefficient SRAM set 1.

First build
~~~~~~~~~~~

Figures come from the first build and sign-off of both levels of release 1.2
from commit ``fe38a92`` (run 2026-12-26-release-1.2-first), and release 1.1's
window figures from run 2026-12-26-power-window-130. Power is taken over the
workload's frames 12 to 28, from 95,253.882 to 142,513.530 ns. The slice
gave SIGNOFF PASS. The top gave SIGNOFF OPEN (30 passed, open ``gatesim``,
the same fault of the command, with a row of its own for release 1.2). Both
runs were without ``--release``. The GDS MD5 sums are slice
``57d011dbb3b8ece56bef1f27e07106c8`` and top
``50cd5d517a3e562e6982de971bfdc321``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 27 28

   * - target
     - specification
     - release 1.1
     - release 1.2, first build
   * - power over the window
     - set from these figures: at most 35.0 mW for the slice, 161.0 mW for
       the top with its slices
     - slice 38.291 mW, top with slices 174.844 mW
     - slice 34.017 mW, top with slices 156.272 mW
   * - power over the whole workload
     - reported
     - slice 24.904 mW, top 116.497 mW
     - slice 20.383 mW, top 97.34 mW (sum of the studies)
   * - core clock, slow corner
     - 7.692 ns
     - setup +0.583 ns slice, +0.450 ns top
     - +0.589 ns slice, +0.772 ns top
   * - hold, fast corner
     - 0 ns with 50 ps uncertainty
     - +0.059 ns slice, +0.046 ns top
     - +0.032 ns slice, +0.073 ns top
   * - flat timing
     - no negative slack
     - +0.457 / +0.043 ns
     - +0.590 / +0.032 ns; reset release into a slice +1.935 ns
   * - clock gate enables
     - at least 5% of the period
     - n/a
     - worst +2.443 ns in the slice, +2.427 ns at the top
   * - spread among a level's own registers
     - near release 1.1's
     - 137 ps slice, 220 ps top
     - 115 ps slice, 128 ps top
   * - clock gates
     - from the RTL's enables, ``scan_en`` as test enable
     - 3 slice, 2 top
     - 124 slice (121 inferred), 12 top
   * - synthesized cells
     - as release 1.0
     - slice 17,388, top 9,240
     - slice 15,944, top 8,399
   * - starting utilization of the slice
     - 52%
     - 52.41% (open)
     - 51.7%
   * - channel C at global route
     - at most 60%
     - 57.7%
     - 49.2%
   * - static drop VDD, both levels
     - 36 mV
     - 4.37 mV
     - 3.27 mV (at the window's power)
   * - DC current density
     - the kit's limits
     - 13.6% slice, 32.7% top
     - 11.8% slice, 15.3% top
   * - hand-off timing
     - within 2% of the period
     - +0.014 ns
     - +0.032 ns
   * - own checks, ban check
     - pass
     - pass
     - pass
   * - sign-off
     - SIGNOFF PASS
     - slice PASS, top open on the tool row
     - slice PASS, top open on the tool row
   * - extra DRC rules
     - clean
     - slice and black-box top clean
     - slice clean (run 2026-12-26-extra-drc-130); top with black-box slices
       clean, merged top not ended (run 2026-12-26-extra-drc-1.2)

The power goals were proposed from this run's window figures with their
margins in its record (Proposed power goals), and are now locked as the
specification's: ``power_mw`` at most 35.0 mW for the slice and at most
161.0 mW for the top with its four slices, over the window above. The
top's whole-run study counted its slices at zero, so the top's whole-run
figure is the sum of the two studies (15.807 + 4 x 20.383 mW).

Closed
~~~~~~

* Both levels routed to GDS and signed off, with the own checks, the ban
  check, the hand-off timing and the skew script on its files (run
  2026-12-26-release-1.2-first).
* Every gate of the slice held open in turn is caught, 82 by the testbench
  and 42 by the count (``make lp-gate-openings-all``).
* Release 1.1's open starting utilization is closed for release 1.2 at
  51.7%, since synthesis removed the hold multiplexers that the gates
  replace.
* The kit's extra DRC rules on the slice, clean (``make decks-130lp``, run
  2026-12-26-extra-drc-130), and on the top with the slices as black boxes,
  clean (``make decks-130lp-top``, run 2026-12-26-extra-drc-1.2).

Open
~~~~

* The fault of the sign-off command in ``gatesim``, as in release 1.1, with
  its own ``tool:`` row for release 1.2's top. The own check ``make
  GRADE=130lp gatesim-test-mode`` passes on both netlists of the top.
* The extra DRC rules on the merged top. Its main rules ended clean, and its
  extra rules had not ended after 5 h 26 min (run 2026-12-26-extra-drc-1.2).
  The top with the slices as black boxes is clean under the extra rules.
* Three register groups stay ungated:

  - the FFT bank word registers (64 flip-flops a slice), which would need an
    enable on the butterfly's operand path, whose port proof did not end in
    30 minutes;
  - the coefficient store (263 flip-flops), whose outputs are the slices'
    coefficients every cycle;
  - the AXI registers (98 flip-flops), whose enables stay multiplexers,
    since the top's synthesis gated none of them and the module has no
    ``scan_en`` for a written gate.

Known weaknesses
~~~~~~~~~~~~~~~~

* The slice's fast-corner hold is +0.032 ns.
* The top's worst drop and current density lie in one pocket of the grid,
  beside the west edge of coefficient SRAM set 1, whose TopMetal1 stripe has
  no feed point and reaches the grid only through two Metal1 rails. The grid
  and the feed points are those of release 1.1, and the spot follows the
  current of the few cells placed there, so a later placement can raise the
  drop by a few mV, still well within its share (run 2026-12-26-release-1.2,
  section "Drop and current density at the top").
* The mutant draws leave one survivor in the register enables, which the
  sequencer's port proof finds (``make lp-port-proofs-survivor``) and no run
  of the locked testbench kills.

Release 1.3, spare cells and the IRQ_MASK ECO
---------------------------------------------

Release 1.3 is release 1.2 with spare clusters designed into both levels
(``chn_slice_130sp``, ``chn_top_130sp``, ``make GRADE=130sp``), and its
first metal-only change: IRQ_MASK at 0x024, made on the base top's spares
(``chn_top_130sp_meco``). The chip took the ECO's top with the base slices
until release 1.3.1 replaced it.
The levels include release 1.2's locked limits, power window and goals
included. The build and its faults are in run 2026-12-26-release-1.3-base.
One make on a clean clone of commit ``dda2357`` rebuilt releases 1.0 to 1.3
(run 2026-12-26-release-1.3), with the GDS MD5 sums of the earlier releases
and these:

================== ==================================== ====================================
layout             slice                                top
================== ==================================== ====================================
1.3 base           ``0d3d2d5b4e7ba714c0d6d2f89358a419`` ``39f9584c854a79b7ba56f15f8824efcc``
1.3 IRQ_MASK ECO   the base's                           ``cd7fca286bbcdb781132594bdcb7a087``
================== ==================================== ====================================

The base slice gives SIGNOFF PASS with ``--release``. The base top and the
ECO top pass every check but the command's gate-level ``test_mode`` runs
(31 checks at the ECO, the frozen check included). The ECO's sign-off ran a
second time, on commit ``39a7f54``, in the same build, after the first one
found no patched copy of the testbench, a missing prerequisite of its make
target.

================================== ===================== =====================
figure                             base                  ECO
================================== ===================== =====================
slice setup, hold                  +0.622 ns, +0.069 ns  (the base's)
top setup, hold                    +0.731 ns, +0.070 ns  +0.731 ns, +0.068 ns
slice power, frames 12 to 28       34.301 mW (35.0)      (the base's)
top with its slices, frames 12     157.514 mW (161.0)    157.514 mW
to 28
starting utilization of the slice  51.7%, with spares    (the base's)
                                   52.05%
synthesized cells, slice and top   15,944 and 8,285,     8,346 (files.synth)
                                   without spares
spares, slice and top              23 and 22 clusters,   11 gates, a clock
                                   1.64% and 2.40%       gate and a flip-flop
                                                         of 3 clusters used
farthest register from a cluster   139.7 um, 133.1 um    (the base's)
channel C                          50.0%                 (the base's)
top clock spread, own registers    0.253 ns (1.2: 0.128) 0.255 ns
ECO: cells added, removed, moved,  n/a                   0, 0, 0, 0, 28
resized, nets rerouted
ECO: largest clock arrival change  n/a                   5.6 ps slow, 1.6 ps
                                                         fast
================================== ===================== =====================

Closed:

* The spare clusters: content from release 1.2's cells with none banned,
  placement by query after detailed placement, ties, the spare flip-flops'
  own gates on ``test_mode`` and ``scan_en``, their reset and their place in
  the chains, and the spare inventory of our own, seen to fail on a banned
  spare and on a cluster in channel A.
* IRQ_MASK in RTL and bench patches on copies, the bench's new checks in its
  existing runs, the bench failing on copies with the read-back term or the
  mask gate cut, and the ECO's layout proved equal to the new synthesis and
  to the new RTL.
* The metal-only ECO: a readable mapping, only the changed nets routed with
  every other net held and spliced back, clock arrivals compared at every
  sink, no antenna error, no cell added, moved, resized or removed, the
  frozen check passing, and the ECO's hand-off views timed within 0.03 ns.

Open:

* The command's gate-level ``test_mode`` run on both tops, the ``tool:``
  rows of releases 1.1 and 1.2 seen again; the own gate-level run stands in.
* The spread among the top's own registers is twice release 1.2's (0.253
  against 0.128 ns), from a clock tree of ``clk`` with 0.83 ns more
  latency. About 0.5 ns of it comes from the spare clock gates on the root
  clock net, which the tree builder reaches and balances, and the rest from
  the slice's own clock latency, which its spare gates raised. It passes the
  command's limits. Hanging the spare gates on leaves of the finished tree
  is the mend, not made in this release.
* The spare share is 1.64% in the slice and 2.40% at the top, above the
  planned 1.5%, since the reach of 150 um adds clusters.
* 32 registers of the top stand in strips E and E', beyond any cluster's
  reach, 29 more than the plan's stated exception.
* The kit's extra DRC rules on both tops with black-box slices: the
  latch-up deck and the deck of the other extra rules had not ended, and
  the metal deck gave one M5.d marker inside slice 2's black box, a via pad
  that the black-box cut separates from its 247 um path (run
  2026-12-26-extra-drc-1.3). The merged top was not run.

Release 1.3.1, reset crossings mended
-------------------------------------

Release 1.3.1 is release 1.3 with the handover between the clock domains
mended (``chn_slice_130rs``, ``chn_top_130rs``, ``make GRADE=130rs``), and
the chip takes it in place of release 1.3's ECO top. Its RTL is release
1.2's with the IRQ_MASK change and ``eco/0003-reset-crossings.patch``. The
patch changes only the top's own modules, so the slice is release 1.3's
base slice, rebuilt with the same GDS MD5 sum, and the top is a new run
with release 1.3's settings, spares, constraints, die and scripts. The
design is in the specification, section "AXI registers and handover", and
the behaviour at the ports in the interface specification, section "Resets".
The build, its runs and its faults are in run 2026-12-27-reset-crossings.

================== ==================================== ====================================
layout             slice                                top
================== ==================================== ====================================
1.3.1              ``0d3d2d5b4e7ba714c0d6d2f89358a419`` ``8a69a2fb045a56021d8ad6cf8672c309``
                   (release 1.3's base slice)
================== ==================================== ====================================

Both levels give SIGNOFF PASS with ``--release`` (30 and 31 checks,
``gatesim`` included), on the build of commit ``f3ce4f8``, after runs with
``--record`` wrote their rows of the run table. The top does not meet the
command's gate-level ``test_mode`` fault of release 1.3's tops.

=================================== ======================= =====================
figure                              release 1.3.1           release 1.3, ECO top
=================================== ======================= =====================
slice setup, hold                   +0.622 ns, +0.069 ns    the same slice
top setup, hold                     +0.720 ns, +0.072 ns    +0.731 ns, +0.068 ns
flat timing, func setup and hold    +0.620 ns, +0.063 ns    +0.620 ns, +0.068 ns
slice power, frames 12 to 28        34.294 mW (35.0)        34.301 mW
top with its slices                 157.84 mW (161.0)       157.514 mW
synthesized cells of the top        8,239                   8,346
spares at the top                   19 clusters, 2.04%      22 clusters, 2.40%
channel C at global route           49.2%                   50.0%
top clock spread, own registers     0.240 ns                0.255 ns
static IR drop, both levels         VDD 4.23 mV, VSS        VDD 3.85 mV, VSS
                                    1.61 mV                 2.01 mV
current density, slice and top      10.4%, 21.7%            10.4%, 24.1%
hand-off views against sign-off     within 0.042 ns         within 0.029 ns
=================================== ======================= =====================

Closed:

* The mend: each reset reaches the other domain only through a two-stage
  synchroniser on ``clk``; the request toggle, its fields, the acknowledge,
  the read data, BEAM_EN and IRQ_STATUS change only at clock edges as the
  other domain reads them; an access transferred after ``rst_n`` fell is
  held until the core has left reset and answered normally.
* The own reset-crossing check: no fault on release 1.3.1's RTL, 88 on
  release 1.3's and 86 on release 1.0's, every known crossing among them.
* The reset-phase cases in the ``resets`` run: 88 cases pass, and 18 fail on
  the RTL without the mend.
* The IRQ_MASK race of the ``events`` run, whose event edge a gap in the
  stalled merger pipeline moved by a cycle, made steady.

Open:

* A READY that has risen before ``rst_n`` falls cannot be withdrawn within
  the port budget, so such an access is still transferred, up to two
  ``axi_clk`` cycles after the fall; it is held and answered normally, as
  the interface specification states.
* At an AXI reset's assertion the slave's state can pass through ACCEPT
  on its way to IDLE, and ``axi_clk`` registers that the AXI reset leaves
  can load from it for one edge (design review, row R6).

Faults of the earlier releases
------------------------------

Releases 1.0 to 1.3 (frozen, ECO, base and IRQ_MASK ECO tops) and the
derivative's first pass have the handover without synchronisers. They keep
their layouts, and have these faults:

* A core-domain access whose READY rose just before ``rst_n`` fell is
  transferred during the core reset and ends with SLVERR (seen in
  simulation).
* A core reset asserted near an ``axi_clk`` edge can leave the slave waiting
  for every later access until an AXI reset, answer one read twice, or
  answer OKAY with read data that the reset is clearing.
* An AXI reset asserted alone during a write of COEF_SHADOW or GAIN can
  write another word of the shadow set or of the gain table, and one
  asserted near an idle edge can make the core execute the last register
  request again.
* BEAM_EN and IRQ_STATUS reach the other domain's registers as their reset
  clears them.

Release 1.3's own bench also keeps the IRQ_MASK race whose event edge a gap
in the stalled merger pipeline can move by a cycle; it passes in the
release's run, and fails at other stall times (run
2026-12-27-reset-crossings).

Extra DRC rules
---------------

Every release runs the kit's main DRC rules only, since a release of over
10,000 cells leaves the extra rules out. The extra rules, latch-up included,
ran in study runs of their own:

========================================== ========================== ===================================
layout                                     make target                result
========================================== ========================== ===================================
release 1.0, frozen slice                  ``decks-115``              clean, 62 min
release 1.0, ECO slice                     ``decks-eco``              clean, 85 min
release 1.0, ECO top, slices black boxes   ``decks-eco``              clean, 116 min
release 1.1, slice                         ``decks-130``              clean, 48 min
release 1.1, top, slices black boxes       ``decks-130``              clean, 78 min
release 1.2, slice                         ``decks-130lp``            clean, 66 min
release 1.2, top, slices black boxes       ``decks-130lp-top``        clean, 132 min
release 1.2, merged top                    ``decks-130lp-merged``     main rules clean, extra rules not
                                                                      ended, stopped at 5 h 26 min
release 1.3, base slice                    ``decks-130sp``            clean, 75 min
release 1.3, base top, slices black boxes  ``decks-130sp-top``        main rules clean; LU.a, LU.d, LU.d1
                                                                      clean; one M5.d marker from the
                                                                      black-box cut; the rest not ended
release 1.3, ECO top, slices black boxes   ``decks-130sp-meco``       the same as the base top
release 1.4 derivative, slice              ``decks-half``             clean, 59 min
release 1.4 derivative, top, black boxes   ``decks-half-top``         clean, 99 min
release 1.4 derivative, merged top         ``decks-half-merged``      not tried
release 1.3.1, top, slices black boxes     ``decks-130rs-top``        clean, 76 min
release 1.4 with the mend, top, black      ``decks-half-top``         clean, 67 min
boxes
========================================== ========================== ===================================

Runs 2026-12-26-extra-drc-130 and 2026-12-26-extra-drc-1.2 hold the
details, the last four rows beside the release run of release 1.2 and so
slower than on an idle machine. Release 1.0's frozen top is superseded by
its ECO and was not run. The merged top's extra rules run as one flat deck
of about 26 GB on two threads, and on four threads as six decks of 8 to
12 GB each, so a merged run needs a host with about 60 GB or a session
given to it alone. ``make decks-130-merged`` runs the merged top of release
1.1.

Release 1.4, half-rate derivative (in progress)
-----------------------------------------------

Release 1.4 is the block's one-lane configuration for a derivative chip,
at 115 MHz on the updated kit, with each slice's branch state in one
1024x32 SRAM and smaller outlines (``chn_slice_half``, ``chn_top_half``).
The design is in the specification, section "Half-rate derivative
(release 1.4)", and its chip-level notes in the integration notes. It is
not released: its first full pass is done (runs 2026-12-26-half-bench and
2026-12-26-half-first-pass), and its release run follows in a later job.
After the RTL freeze the top's RTL took the reset-crossing mend of release
1.3.1, which leaves the slice as it was, and the top was built and signed
off again (run 2026-12-27-reset-crossings).

================== ====================================== ======================
figure             first pass, commit ``9ea5d28``         limit or goal
================== ====================================== ======================
slice GDS MD5      ``363caae4fdb7e82512349459bf08b2af``
top GDS MD5        ``4c792cbfc055e842ef50a9e977e4d12f``
sign-off           SIGNOFF PASS with ``--release`` at
                   both levels (29 and 31 checks)
setup, slow        slice +0.468 ns, top +1.341 ns         no negative slack
hold, fast         slice +0.073 ns, top +0.028 ns         no negative slack
throughput         768 cycles a frame, no lost sample     768, 0
power, frames 12   slice 16.235 mW, top with its slices   reported, no goal
to 28              77.777 mW
slice die          1,480.8 x 937.44 um                    1.388 mm2
top L              3,102.72 x 2,952.18 um box, notch      9.160 mm2 box,
                   1,551.36 x 1,476.30 um                 6.870 mm2 L
spares             slice 23 clusters (1.61%), top 23      reach 150 um
                   (2.12%), clock gates on leaves
extra DRC rules    clean on the slice (59 min) and on     clean before the
                   the top with black-box slices          release
                   (99 min); merged top not tried
================== ====================================== ======================

================== ====================================== ======================
figure             with the mend, commit ``f3ce4f8``      limit or goal
================== ====================================== ======================
slice GDS MD5      the first pass's
top GDS MD5        ``08994f92dcebca4b002df9afefce807d``
sign-off           SIGNOFF PASS with ``--release`` at
                   both levels (29 and 31 checks)
setup, slow        slice +0.468 ns, top +1.338 ns         no negative slack
hold, fast         slice +0.073 ns, top +0.083 ns         no negative slack
power, frames 12   slice 16.234 mW, top with its slices   reported, no goal
to 28              78.37 mW
spares at the top  23 clusters (2.08%), clock gates on    reach 150 um
                   leaves
channel C          59.2% at global route                  60%
extra DRC rules    top with black-box slices:             clean before the
                   clean, 67 min                          release
================== ====================================== ======================
