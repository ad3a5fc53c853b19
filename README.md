# Ophelia-CHN

Ophelia-CHN is the four-beam channelizer of a mobile-satellite payload ASIC,
on IHP SG13G2 at 115 MHz. Four identical slices (`chn_slice`, one per beam)
each turn 12-bit complex samples, one every six cycles, into 64 channels per
384-cycle frame with a polyphase filter (8 taps per branch, two MAC lanes)
and a memory-based 64-point FFT. Every multiply-add carries a mod-3 residue
shadow, and a slice recomputes a frame from its retained samples when a
residue disagrees. The top level (`chn_top`) broadcasts the filter
coefficients, merges the four beams into one tagged 32-bit stream with a
per-channel gain, and holds the AXI4-Lite registers. The slice is hardened
once and placed four times in an L-shaped outline around the chip's channel
switch.

A speed grade of the same block at 130 MHz (release 1.1) is built from a
patched copy of the RTL on the updated kit, with the same die, L outline,
pins and SRAMs, so that it takes release 1.0's place in the chip. Release
1.2 is that grade with clock gates for less power (`make GRADE=130lp`); its
first build is signed off below, and its closure and release follow.

![Routed top level](runs/img/chn_top_route.png)

**Status: release 1.0 signed off at the release bars; release 1.1 (the
130 MHz grade) signed off at its slice, and at its top in every check but
one, which the sign-off command's own simulator gets wrong.** One `make
signoff` and one `make signoff-130` on a clean checkout of commit
`e10cacc`, with an empty HOME and an empty build folder, gave SIGNOFF PASS
with `--release` at five levels (release 1.0's slice, top, slice ECO and
top ECO, and the grade's slice). The grade's top passed 30 checks and
failed `gatesim` alone: the command's gate-level simulation of the
testbench's `test_mode` test on the grade's netlists, which stands in
`signoff/pending` as a fault of the command (`tool:`), and which the own
check `gatesim-test-mode` runs in its place and passes (run
`2026-12-25-release-1.1`). Every own check and both hand-off timings
passed. Release 1.0's four layouts have the same GDS MD5 sums as at its
release. The kit's extra DRC rules, latch-up included, ran clean on the
grade's slice and on its top with the slices as black boxes, in study runs of
their own (run `2026-12-26-extra-drc-130`), so release 1.1's layouts and sums
stand.

**Release 1.2, first build (commit `fe38a92`, run
`2026-12-26-release-1.2-first`):** the slice gives SIGNOFF PASS and draws
34.017 mW over the workload's steady-state window (release 1.1: 38.291 mW);
the top gives SIGNOFF OPEN (30 passed; open: `gatesim`, the same fault of
the command, now listed for release 1.2 too) and draws 156.272 mW with its
slices (174.844 mW). Not yet released: GDS MD5 slice
`57d011dbb3b8ece56bef1f27e07106c8`, top `50cd5d517a3e562e6982de971bfdc321`.

| release | core clock | commit | run | GDS MD5 |
|---|---|---|---|---|
| 1.0 frozen | 115 MHz | `1f23bc7`, rebuilt at `e10cacc` | `2026-12-25-release`, `2026-12-25-release-1.1` | slice `ba709ddecf3e6407d19a09edc6e4ea99`, top `fde2eb35c937fd6b1b48cc438f26bdd8` |
| 1.0 kit-update ECO | 115 MHz | as above | as above | slice `b51fb6bca9ceb1ab0ad17cba684c1b37`, top `1d2ef0a44b8e0a45deb61685de0ecc16` |
| 1.1, grade of 130 MHz | 130 MHz | `e10cacc` | `2026-12-25-release-1.1` | slice `fcb3062ff61634ce16c7be8b8f43cd31`, top `90ac261dc5f68066f0081d05129891d1` |

## Targets and results

Figures come from the release run on the build of commit `1f23bc7` (run
`2026-12-25-release`), frozen design and its ECO under the kit update;
coverage and mutants come from the same run. `runs/signoff.csv` holds the
figures as recorded by runs of their own on the first release build, of
commit `19d4791`, whose layouts have the same hashes. Reports are under
`build/signoff/`, run records in `runs/`.

| target | specification | frozen design | after the kit update |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 8.695 ns | setup slack: slice +1.120 ns, top +1.120 ns (func); slice +9.19 ns, top +8.34 ns (shift) | slice +0.839 ns, top +1.166 ns (func); slice +9.21 ns, top +8.25 ns (shift) |
| hold, fast corner | 0 ns with 50 ps uncertainty | slice +0.061 ns, top +0.051 ns | slice +0.060 ns, top +0.036 ns |
| flat timing across the hierarchy | no negative slack | setup +0.899 ns, hold +0.051 ns | setup +0.838 ns, hold +0.036 ns |
| hand-off views time as sign-off does | within 2% of the period (0.174 ns) | not handed off | func setup -0.015 ns, hold +0.007 ns from sign-off's |
| throughput | 384 cycles per 256 output words | 384 (bench `workload`) | 384 |
| lost samples, one recompute in eight frames | 0 | 0 (bench `workload`) | 0 |
| slice size | 17,000 instances | 17,166 synthesized cells, 20,605 placed | 20,678 placed |
| top size of its own | 13,000 instances estimated; 9,200 planned after synthesis | 9,151 synthesized cells, 12,103 placed | 12,177 placed |
| starting utilization of the slice | 52% | 51.9% at the floorplan, 62.3% routed (cells and SRAMs over the core) | 63.2% routed, outline kept |
| channels between slices | at most 40 um, at most 60% of tracks | A and B 39.9 um; track use A 20%, B 40%, C 50%, E 52%, E' 52% at global route | outline kept |
| static IR drop per rail, both levels together | 36 mV (3%) | VDD 4.11 mV, VSS 1.69 mV | VDD 4.45 mV, VSS 1.62 mV |
| DC current density | the kit's limits | worst 10.3% (slice), 21.7% (top) | worst 11.3% (slice), 23.1% (top) |
| butterfly read to write-back | at most 7 cycles | 7 | RTL unchanged |
| coefficient address to slice register | at most 5 cycles, equal in all four | 5 in all four | RTL unchanged |
| TopMetal2 | the chip's | no shape in either GDS | no shape |
| banned cells | none after the update | n/a | none at either level |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches | same bench |
| mutants | 85% of 30, 70% of 20 in control | slice draw 90% and 90%, top draw 93% and 75% | same |
| DRC and LVS | clean, no waiver | clean at both levels on the kit's main deck; the extra rules clean on the frozen slice (run `2026-12-26-extra-drc-130`), not run on the top | clean, same decks; extra rules not run |

The size estimates of the specification are 17,000 instances for the slice
and 13,000 for the top. The slice synthesizes to 17,166 cells. The top
synthesizes to 9,151 with its whole function, and the specification plans
it at 9,200 with the reason (its flops take 2 to 4 cells each, against the
slice's 7.7) and the size of each unit at both levels (run
`2026-12-25-unit-sizes`). The locked `cells` limits are the ceilings to
which synthesis settings may move the counts, not planned sizes.

## Targets and results of the 130 MHz grade

Figures come from the grade's sign-off runs and own checks on the build of
commit `e10cacc`, which the release run rebuilt from a clean checkout with
the same layouts (runs `2026-12-25-grade-130-signoff` and
`2026-12-25-release-1.1`).

| target | specification | grade |
|---|---|---|
| core clock, slow corner 1.08 V 125 C | 7.692 ns | setup slack: slice +0.583 ns, top +0.450 ns (func); slice +9.07 ns, top +8.41 ns (shift) |
| hold, fast corner | 0 ns with 50 ps uncertainty | slice +0.059 ns, top +0.046 ns |
| flat timing across the hierarchy | no negative slack | setup +0.457 ns, hold +0.043 ns; core reset's release at least +1.201 ns into a slice from its reset register (release 1.0: +0.899 ns at 8.695 ns) |
| hand-off views time as sign-off does | within 2% of the period (0.154 ns) | func setup +0.014 ns, hold +0.010 ns from sign-off's |
| throughput | 384 cycles per 256 output words | 384 (bench `workload` at 7.692 ns) |
| lost samples, one recompute in eight frames | 0 | 0 |
| slice and top size | as release 1.0 | slice 17,388 synthesized cells, 20,420 placed; top 9,240 and 12,011 |
| starting utilization of the slice | 52% | 52.41% on the kept die (open, see below); 63.2% routed |
| outline and pins | release 1.0's | slice die 1,480.8 x 1,047.06 um; the top's hand-off LEF has release 1.0's size and its 267 pins with the same shapes |
| channels between slices | at most 40 um, at most 60% of tracks | A 20%, B 46%, C 58%, E 57%, E' 47% at global route |
| static IR drop per rail, both levels together | 36 mV (3%) | VDD 4.37 mV, VSS 1.79 mV |
| DC current density | the kit's limits | worst 13.6% (slice), 32.7% (top) |
| power at the workload | none set | slice 24.90 mW, top with its slices 116.50 mW |
| clock spread among a level's own registers | within the port limits | slice 137 ps, top 220 ps (release 1.0: 331 ps frozen, 383 ps after the ECO) |
| butterfly read to write-back | at most 7 cycles | 7 |
| coefficient address to slice register | at most 5 cycles, equal in all four | 5 in all four |
| TopMetal2 | the chip's | no shape in either GDS |
| banned cells | none | none at either level |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches |
| mutants | 85% of 30, 70% of 20 in control | slice draw 90% and 90%, top draw 93% and 75% |
| DRC and LVS | clean, no waiver | clean at both levels on the kit's main deck; the extra rules clean on the slice (48 minutes, latch-up 46) and on the top with the slices as black boxes (78 minutes, latch-up 74), run `2026-12-26-extra-drc-130`; the merged top not run (about 4.5 hours) |

The grade changes two units by patches in `grades/130` (the butterfly's
residue compare moves into loop stage 6, from the adder's own output bits,
and each slice takes its reset from a register beside it, one core cycle
after the top's logic), and adds three steps to the top's flow. The
specification gives the grade in its section "Speed grade of 130 MHz", the
design review its findings G1 to G6, and the interface specification the
one cycle by which the slices' reset is released later.

## Targets and results of release 1.2, first build

Figures come from the first build and sign-off of both levels of release 1.2
from commit `fe38a92` (run `2026-12-26-release-1.2-first`), and release
1.1's window figures from run `2026-12-26-power-window-130`. Power is taken
over the workload's frames 12 to 28, from 95,253.882 to 142,513.530 ns.

| target | specification | release 1.1 | release 1.2 |
|---|---|---|---|
| power over the window | goals to be set from these figures | slice 38.291 mW, top with slices 174.844 mW | slice 34.017 mW, top with slices 156.272 mW |
| power over the whole workload | reported | slice 24.904 mW, top 116.497 mW | slice 20.383 mW, top 97.34 mW (sum of the studies) |
| core clock, slow corner | 7.692 ns | setup +0.583 ns slice, +0.450 ns top | +0.589 ns slice, +0.772 ns top |
| hold, fast corner | 0 ns with 50 ps uncertainty | +0.059 ns slice, +0.046 ns top | +0.032 ns slice, +0.073 ns top |
| flat timing | no negative slack | +0.457 / +0.043 ns | +0.590 / +0.032 ns; reset release into a slice +1.935 ns |
| clock gate enables | at least 5% of the period | n/a | worst +2.443 ns in the slice, +2.427 ns at the top |
| spread among a level's own registers | near release 1.1's | 137 ps slice, 220 ps top | 115 ps slice, 128 ps top |
| clock gates | from the RTL's enables, scan_en as test enable | 3 slice, 2 top | 124 slice (121 inferred), 12 top |
| starting utilization of the slice | 52% | 52.41% (open) | 51.7% |
| channel C at global route | at most 60% | 57.7% | 49.2% |
| static drop VDD, both levels | 36 mV | 4.37 mV | 3.27 mV (at the window's power) |
| hand-off timing | within 2% of the period | +0.014 ns | +0.032 ns |
| own checks, ban check | pass | pass | pass |
| sign-off | SIGNOFF PASS | slice PASS, top open on the tool row | slice PASS, top open on the tool row |
| extra DRC rules | clean | slice and black-box top clean | slice clean; top not run |

The proposed goals over the window are 35.0 mW for the slice and 161.0 mW for
the top with its slices, with their margins in the run record. The gating
plan is in the specification's section "Power revision of the 130 MHz
grade", and the register enables of release 1.2 in `doc/lp_enables.rst`.

## RTL freeze

The RTL is frozen at commit `fded288`, the last change under `rtl/`; a later
RTL change needs a reason from a report, a review or a failing test. The
130 MHz grade leaves `rtl/` as it is and changes its copy by patches. The
outlines that the 52% starting utilization of the slice gives:

| outline | width x height | area |
|---|---|---|
| slice die | 1,480.8 x 1,047.06 um | 1.551 mm2 |
| top bounding box | 3,102.72 x 3,281.04 um | 10.180 mm2 |
| top L (die) | the bounding box less its northeast quarter, from (1,551.36, 1,640.52) | 7.635 mm2 |

## What is closed and open

Closed:

- RTL of both levels, the reference model and the self-checking testbench
  (12 runs); the bench, coverage and mutant checks pass. Survivors of the
  mutant draws are caught by a new check or listed in `doc/testplan.rst`
  with the reason no port shows them.
- Both levels routed to GDS, the slice's GDS merged into the top's, and the
  kit-update ECO on copies of their databases; all four sign-off runs give
  SIGNOFF PASS with `--release` from one `make signoff` on a clean checkout
  (56 minutes), and `make signoff` fails unless every run ends in SIGNOFF
  PASS (shown once on an OPEN verdict in the release record).
- Own checks on both builds' files: scan shift through every chain of both
  levels, the four-state run after reset, butterfly loop, coefficient
  broadcast, IR split, current density, TopMetal2, flat timing and, after
  the ECO, the ban check; the clock-path slew check is not applicable (no
  SDC sets such a limit).
- Hand-off views of the top after the ECO (`make handoff`): GDS, LEF,
  Liberty and SPEF per corner, netlist, and an SDC per mode and corner that
  stands alone. Timed from those files alone, the top gives sign-off's
  figures within 0.019 ns (`make handoff-timing`).
- Integration notes (`doc/integration.rst`): the chip's feed points as a
  requirement, the drop with a quarter of them (VDD 3.94 mV, VSS 2.29 mV
  against the top's 12 mV share), and no decap inside the block.
- Worst paths of each level, frozen and ECO, in the run records ("Worst
  paths of the release"), with what limits each in the release record
  (run `2026-12-25-release`, Worst paths); those of the grade's two levels
  in "Worst paths of the grade" (run `2026-12-25-release-1.1`). The routed
  grade top is `runs/img/chn_top_130_route.png`.
- The build redoes a stage only when the content of its sources changes,
  and a rebuild of unchanged sources gives the same DEF and GDS hashes.

- The 130 MHz grade (release 1.1): both levels built on the updated kit
  from synthesis on and signed off with `--release` (`make signoff-130`),
  the own checks and the ban check on its files, its hand-off views (`make
  handoff-130`, into `build/130/handoff`) timed within 0.014 ns of
  sign-off, and each level's clock spread from the project's skew script.
  The design review's serious findings of the grade have their test and
  run: G1 the unit residue test of the butterfly and the MAC lane (`make
  grade-residue-test`, in CI, seen to fail on a residue formed from the
  operands), G2 the flat timing with the reset's recovery paths listed (run
  `2026-12-25-grade-130-signoff`). The grade's butterfly is proved equal to
  release 1.0's on every output but `mismatch`, register by register (`make
  grade-unit-equivalence`, in CI).
- CI runs the grade's lock, design, bench, coverage and mutant checks, its
  residue test and unit equivalence, its slice flow through placement with
  the floorplan check and equivalence, and its early sign-off at both
  levels, and for release 1.2 its bench, slice flow through placement with
  the floorplan check and equivalence, the port-level proofs of its patched
  modules, the duty measurement and the gate-opening test, each with its
  bad-input run (27 steps).
- Release 1.1's power over the steady-state window, split by class, unit and
  register group (`make power-window-130`), and each group's load duty
  (`make duty-130`).
- The kit's extra DRC rules on release 1.1's slice and on its top with the
  slices as black boxes, clean (`make decks-130`, run
  `2026-12-26-extra-drc-130`).
- Release 1.2's first build: both levels routed to GDS and signed off, the
  own checks, ban check, hand-off timing and skew script on its files
  (run `2026-12-26-release-1.2-first`).

Open:

- Two rows in `signoff/pending`, one fault of the sign-off command
  (`tool:`), seen on release 1.1's and on release 1.2's tops and tried again
  on release 1.1's with the current command: its gate-level simulation of the testbench's `test_mode` test
  keeps the term `rst_n & test_mode` of the grade's top netlists at its
  start value, so the netlists stay in reset for the whole run while the
  RTL passes. The term is shared by the test-mode bypasses of the core
  synchroniser and of the grade's slice reset registers, which the design
  needs so that no scan cell drives a slice's reset (review row R1). The
  own check `make GRADE=130 gatesim-test-mode` runs the same test on both
  netlists in the project's simulator in its place, and passes (run
  `2026-12-25-grade-130-signoff`).
- The kit's extra DRC rules ran clean in study runs on release 1.1's slice
  and on its top with the slices as black boxes, and on release 1.0's frozen
  slice and release 1.2's slice (run `2026-12-26-extra-drc-130`). They were
  not run on the merged top of any release (about 4.5 hours for its latch-up
  deck, which a session cannot hold beside the other work), on release 1.0's
  top and ECO layouts, nor on release 1.2's top. The release configurations
  leave them out, as a release of over 10,000 cells does.
- Release 1.2 is not released: its goals are proposed, not locked, and
  `make signoff-130lp` with `--release` has not been run.
- Release 1.1's starting utilization is 52.41% on the kept die (51.7% in
  release 1.2), over the
  specification's 52%, from the updated kit's drive-2 cells in place of the
  banned drive-1 ones. The floorplan check accepts 51% to 53%, so it passes
  there; the figure stays listed here and in the specification.

Known weaknesses:

- The ECO keeps the clock trees as built, so the swaps raised the skew
  (slice 76 to 147 ps, top 331 to 383 ps). Sizing the swapped cells'
  siblings widens it further; a resize list that restored the top's skew
  cost 0.13 ns of setup and is not used (release record, Clock skew). The
  skew is within the port limits and counted in every margin.
- Fast-corner hold is +0.036 ns at the top after the ECO and +0.060 ns in
  the slice, with the 50 ps uncertainty already counted; the top's worst
  path runs from `axi_clk` into a coefficient SRAM's data input.
- Timed from the hand-off files, the top reads fast-corner hold 7 ps
  better and slow-corner setup 15 ps worse than sign-off, from the
  differences between the two extractions.
- The ECO's slow and fast corners extract with the kit's rules spread by
  1.12 and 0.88, the spread that sign-off applied to the frozen design, and
  raised by 10% on Metal1 to Metal5, not with rules from the kit's release.
- The chip's dynamic drop analysis cannot count on decap inside the block:
  the kit's decap cells break its rule M1.b, so none are placed.
- Grade: channel C carries 58% of its tracks, near the 60% limit, and
  that only because a global-route adjustment on its Metal4 sends through
  nets round it; without it a build read 60.8%. The removal check of `axi_rst_n` in shift mode passes by
  0.579 ns through two delay gates in front of the AXI synchroniser, whose
  clock ends about 0.45 ns after the core clock's mean.
- Grade: the top's spread among its own registers is 220 ps (2.9% of the
  period), and its fast-corner hold +0.046 ns, into a coefficient SRAM's
  address from an AXI register, as in release 1.0. A tighter bound on the tree builder reached 125 ps but delayed
  the top's registers by 2.2 ns and cost 0.48 ns of setup, so it is not
  used.
- Grade: the locked testbench injects a butterfly error only into a
  transform's first butterfly, so a mismatch at the last write-back is
  covered by reasoning and the unit test, not by a testbench run. The
  grade's `chn_fft` and `chn_top` cannot be proved equal to release 1.0's
  register by register (the compare moved a cycle, and the slices leave
  reset a cycle later); the testbench and each level's sign-off
  equivalence to its patched RTL cover them.

- Release 1.2: the FFT bank word registers, the coefficient store and the
  AXI registers stay ungated (no port proof ended, outputs every cycle, and
  no gate inferred at the top); the slice's fast hold is
  +0.032 ns; the top's worst drop and current density fell while its
  power rose (its average drop rose with the power), which is traced only in
  part.

Notes:

- The grade's residue compare takes 16 more flip-flops per slice, not the
  8 of the plan's first count, because stage 5 registers only bits 31:14 of
  each sum and the residue of bits 13:0 is registered beside them.

- `LANES` is 2: the slice synthesizes to 17,166 cells against the estimate
  of 17,000; one lane gives 14,581 (run `2026-12-25-first-synthesis`).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the bench checks of both levels, the model tests, the slice flow
through global placement with its floorplan check, equivalence of the placed
slice against the RTL, and the early sign-off of both levels (the top's
synthesis reads the routed slice's timing view, so the slice is built to its
views first), and then the same for the 130 MHz grade with its residue test
and unit equivalence. `make signoff` rebuilds both levels to GDS, runs the kit-update
ECO on copies of their databases, runs the sign-off command with
`--release` and the own checks on the frozen design and on the ECO, times
the hand-off views (`make handoff-timing`), and runs the drop with a
quarter of the feed points (`make ir-sparse`) and the clock-skew study
(`make eco-skew`). It fails unless every sign-off run ends in SIGNOFF PASS
and every check passes. `make handoff` writes the views that chip
integration takes (GDS, LEF, Liberty and SPEF per corner, netlist and SDC
per mode and corner) from the top after the kit update, into
`build/handoff`. `runs/signoff.csv` is written by separate runs of
`signoff run signoff/NAME.toml --record`, since a release run may not
record.

`make GRADE=130 TARGET` runs any target of the flow for the 130 MHz grade,
with everything under `build/130`: a copy of `rtl/` patched by
`grades/130/*.patch`, the updated kit, `constraints/*_130_*.sdc`,
`flow/grade_130.mk` and the levels' `grade_130.mk`, and the configurations
`signoff/chn_slice_130.toml` and `signoff/chn_top_130.toml`. `make
signoff-130` rebuilds the grade to GDS, signs both levels off with
`--release`, runs the own checks and the ban check on them, times the
hand-off views and measures each level's clock spread; `make handoff-130`
writes the grade's hand-off views into `build/130/handoff`. Release 1.1 is
`make signoff` and `make signoff-130` on one clean checkout.

`make GRADE=130lp TARGET` does the same for release 1.2 in `build/130lp`,
with the grade's constraints and top hooks, `grades/130lp` (the grade's two
patches and the register enables), clock gating in synthesis and
`signoff/chn_*_130lp.toml`, whose power window is the workload's frames 12
to 28; `make signoff-130lp` and `make handoff-130lp` are its sign-off and
hand-off. `make power-window-130` and `make duty-130` measure release 1.1's
power and register duties over that window, `make lp-port-proofs` proves
each module that release 1.2's enables change against release 1.1's at its
ports, and `make lp-gate-openings` counts each gate's openings. `make
decks-130` and `make decks-130-merged` run the kit's extra DRC rules on
release 1.1's layouts (hours each, after `make signoff-130`).

Required tools: the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation
and equivalence tools listed in `tools/README.rst`, OpenROAD-flow-scripts,
OpenROAD, KLayout, Verilator, Yosys and the IHP SG13G2 PDK. Everything that
names the four project tools is in `tools/`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench of `chn_top` |
| `model/`, `tests/` | bit-exact reference model, golden cases and model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock tree and routing scripts of both levels |
| `checks/` | the project's own checks (`doc/checks.rst`) |
| `eco/` | kit update and the ECO on the frozen databases |
| `grades/` | RTL patches of the speed grade and of its power revision |
| `power/` | register groups, power split and load duty scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, test plan, integration notes |
| `runs/` | run table and run records |
