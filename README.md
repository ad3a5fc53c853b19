# Ophelia-CHN

Ophelia-CHN is the four-beam channelizer of a mobile-satellite payload ASIC
on IHP SG13G2. Four identical slices (`chn_slice`, one per beam) each turn
12-bit complex samples, one every six cycles, into 64 channels per 384-cycle
frame with a polyphase filter (8 taps per branch, two MAC lanes) and a
memory-based 64-point FFT. Every multiply-add carries a mod-3 residue shadow,
and a slice recomputes a frame from its retained samples when a residue
disagrees. The top level (`chn_top`) broadcasts the filter coefficients,
merges the four beams into one tagged 32-bit stream with a per-channel gain,
and holds the AXI4-Lite registers. The slice is hardened once and placed four
times in an L-shaped outline around the chip's channel switch.

Release 1.0 runs at 115 MHz and was updated by ECO for the kit update.
Release 1.1 is a grade of 130 MHz on the updated kit with the same die, L
outline, pins and SRAMs, and release 1.2 is that grade with clock gates for
less power. Release 1.3 is release 1.2 with spare cells designed into both
levels, and its first metal-only change made on them: register IRQ_MASK at
0x024. Release 1.3.1, which the chip takes, is release 1.3 with IRQ_MASK in
the RTL and the handover between the clock domains mended, so that a reset
of one domain reaches the other only through a synchroniser: the same slice
and a new top run. Each release's detail, with its closed and open lists,
and the faults of the releases before 1.3.1 are in
[doc/releases.rst](doc/releases.rst).

Release 1.4, in progress, is a half-rate derivative for a derivative chip:
the block's one-lane configuration (12 cycles a sample, 768-cycle frames) at
115 MHz on the updated kit, with each slice's branch state in one 1024x32
SRAM (15 SRAMs in the block), IRQ_MASK and the mended handover in the RTL
and smaller outlines (`chn_slice_half`, `chn_top_half`, `make GRADE=half`).
Its first full pass of both levels is done, and its top has been built and
signed off again with the mend; the release run follows in a later job.

![Routed top level of release 1.3.1, run 2026-12-27-reset-crossings](runs/img/chn_top_130rs_route.png)

## Releases

Release 1.0's figures come from commit `1f23bc7` (run `2026-12-25-release`),
release 1.1's from commit `e10cacc` (run `2026-12-25-release-1.1`, which also
rebuilt release 1.0 with the same GDS MD5 sums), and release 1.2's from
commit `d0bbd76` (run `2026-12-26-release-1.2`, which also rebuilt releases
1.0 and 1.1 with their GDS MD5 sums and verdicts), and release 1.3's from
commit `dda2357` (run `2026-12-26-release-1.3`, which also rebuilt releases
1.0 to 1.2 with their GDS MD5 sums and verdicts), and release 1.3.1's and
the derivative's new top from the build of commit `f3ce4f8` (run
`2026-12-27-reset-crossings`, which also rebuilt every earlier release with
its GDS MD5 sum). Every verdict is with `--release`.

| release | core clock | commit | run | GDS MD5, slice | GDS MD5, top | slice | top |
|---|---|---|---|---|---|---|---|
| 1.0 frozen | 115 MHz | `1f23bc7`, rebuilt at `e10cacc` | `2026-12-25-release`, `2026-12-25-release-1.1` | `ba709ddecf3e6407d19a09edc6e4ea99` | `fde2eb35c937fd6b1b48cc438f26bdd8` | SIGNOFF PASS | SIGNOFF PASS |
| 1.0 kit-update ECO | 115 MHz | as above | as above | `b51fb6bca9ceb1ab0ad17cba684c1b37` | `1d2ef0a44b8e0a45deb61685de0ecc16` | SIGNOFF PASS | SIGNOFF PASS |
| 1.1, grade of 130 MHz | 130 MHz | `e10cacc` | `2026-12-25-release-1.1` | `fcb3062ff61634ce16c7be8b8f43cd31` | `90ac261dc5f68066f0081d05129891d1` | SIGNOFF PASS | 30 checks pass, `gatesim` fails on the `tool:` row |
| 1.2, power revision | 130 MHz | `d0bbd76` | `2026-12-26-release-1.2` | `57d011dbb3b8ece56bef1f27e07106c8` | `50cd5d517a3e562e6982de971bfdc321` | SIGNOFF PASS | 30 checks pass, `gatesim` fails on the `tool:` row |
| 1.3 base, spare cells | 130 MHz | `dda2357` | `2026-12-26-release-1.3` | `0d3d2d5b4e7ba714c0d6d2f89358a419` | `39f9584c854a79b7ba56f15f8824efcc` | SIGNOFF PASS | 30 checks pass, `gatesim` fails on the `tool:` row |
| 1.3 IRQ_MASK metal ECO | 130 MHz | as above, its sign-off again at `39a7f54` | as above | the base's | `cd7fca286bbcdb781132594bdcb7a087` | the base's | 31 checks pass (frozen included), `gatesim` fails on the `tool:` row |
| 1.3.1, reset crossings mended (the chip's) | 130 MHz | `f3ce4f8` | `2026-12-27-reset-crossings` | `0d3d2d5b4e7ba714c0d6d2f89358a419` (1.3's base) | `8a69a2fb045a56021d8ad6cf8672c309` | SIGNOFF PASS | SIGNOFF PASS, `gatesim` included |
| 1.4 half-rate derivative, first pass (not released) | 115 MHz | `9ea5d28` | `2026-12-26-half-first-pass` | `363caae4fdb7e82512349459bf08b2af` | `4c792cbfc055e842ef50a9e977e4d12f` | SIGNOFF PASS | SIGNOFF PASS, `gatesim` included |
| 1.4 with the mend (not released) | 115 MHz | `f3ce4f8` | `2026-12-27-reset-crossings` | the first pass's | `08994f92dcebca4b002df9afefce807d` | SIGNOFF PASS | SIGNOFF PASS, `gatesim` included |

**Status: release 1.0 and its ECO are signed off, and so is release 1.3.1,
which the chip takes, at both levels with `gatesim` included.** Release 1.1
is signed off at the slice, and its top is not signed off by the command.
So is release 1.2, which meets its locked power goals, and so are release
1.3's base and its metal-only ECO, which meet the same goals. Each of those
three 130 MHz tops fails only the command's own gate-level `test_mode` run,
a fault of the command that release 1.3.1's top does not meet. Releases 1.0
to 1.3 have the faults of the handover that release 1.3.1 mends. Release
1.4 is in progress: with the mend both of its levels give SIGNOFF PASS with
`--release`, and its release run has not been made.

## Targets and results

Figures come from the runs of the release table, but release 1.1's window
power (run `2026-12-26-power-window-130`), the extra DRC rules (runs
`2026-12-26-extra-drc-130`, `2026-12-26-extra-drc-1.2`,
`2026-12-26-half-extra-drc` and `2026-12-27-reset-crossings`), and release
1.2's starting utilization, channel and gate-enable figures (run
`2026-12-26-release-1.2-first`, whose GDS MD5 sums equal the release run's),
Release 1.3's figures are in the releases document. Release 1.3.1's column and the derivative's come from run
`2026-12-27-reset-crossings` (build of commit `f3ce4f8`), the derivative's
slice figures, starting utilization and gate enables from run
`2026-12-26-half-first-pass` on the same slice, its power from the window
of frames 12 to 28 at one lane. The period is 8.695 ns for release 1.0
and the derivative, and 7.692 ns for releases 1.1 to 1.3.1. Every row of each release is in
[doc/releases.rst](doc/releases.rst).

| target | specification | 1.0 after the ECO | 1.1 | 1.2 | 1.3.1, the chip's | 1.4 derivative with the mend |
|---|---|---|---|---|---|---|
| setup, func, slow corner 1.08 V 125 C | no negative slack | slice +0.839 ns, top +1.166 ns | +0.583 ns, +0.450 ns | +0.589 ns, +0.772 ns | +0.622 ns, +0.720 ns | +0.468 ns, +1.338 ns |
| hold, fast corner | 0 ns with 50 ps uncertainty | +0.060 ns, +0.036 ns | +0.059 ns, +0.046 ns | +0.032 ns, +0.073 ns | +0.069 ns, +0.072 ns | +0.073 ns, +0.083 ns |
| flat timing, setup and hold | no negative slack | +0.838 ns, +0.036 ns | +0.457 ns, +0.043 ns | +0.590 ns, +0.032 ns | +0.620 ns, +0.063 ns | +0.467 ns, +0.073 ns |
| hand-off views against sign-off, func setup | within 2% of the period | -0.015 ns | +0.014 ns | +0.032 ns | +0.042 ns | -0.004 ns |
| throughput, lost samples with one recompute in eight frames | 384 cycles per 256 words, 0 | 384, 0 | 384, 0 | 384, 0 | 384, 0 | 768 cycles a frame at one lane, 0 |
| power over frames 12 to 28 | 1.2: slice at most 35.0 mW, top with its slices at most 161.0 mW | not measured | 38.291 mW, 174.844 mW | 34.017 mW, 156.272 mW | 34.294 mW, 157.84 mW | 16.234 mW, 78.37 mW (no goal) |
| power over the whole workload | reported | 22.07 mW, 103.20 mW | 24.904 mW, 116.497 mW | 20.383 mW, 97.34 mW | not measured | not measured |
| synthesized cells, slice and top | 17,000 and 13,000 estimated | 17,166, 9,151 | 17,388, 9,240 | 15,944, 8,399 | 15,944, 8,239 | 13,073, 8,283 (14,600 and 9,200 estimated) |
| starting utilization of the slice | 52% | 51.9% (frozen) | 52.41% (open) | 51.7% | 51.7%, 52.05% with spares | 51.8%, 52.14% with spares |
| channels between slices | at most 40 um, 60% of tracks | 39.9 um, C 50% (frozen) | C 58% | C 49.2% | C 49.2% | A, B 39.9 um, C 31.2 um; C 59.2% |
| static IR drop, both levels | 36 mV (3%) per rail | VDD 4.45 mV, VSS 1.62 mV | VDD 4.37 mV, VSS 1.79 mV | VDD 3.27 mV, VSS 1.53 mV (window power) | VDD 4.23 mV, VSS 1.61 mV (window power) | VDD 1.30 mV, VSS 1.39 mV (window power) |
| DC current density, slice and top | the kit's limits | 11.3%, 23.1% | 13.6%, 32.7% | 11.8%, 15.3% | 10.4%, 21.7% | 14.2%, 11.1% |
| clock spread among own registers | within the port limits | 147 ps, 383 ps | 137 ps, 220 ps | 115 ps, 128 ps | 106 ps, 240 ps | 111 ps, 174 ps |
| clock gate enables | 1.2: at least 5% of the period | n/a | n/a | +2.443 ns, +2.427 ns | not measured again (release 1.2's slice) | slice +3.169 ns routed (flow) |
| butterfly read to write-back | at most 7 cycles | 7 | 7 | 7 | 7 | 7 |
| coefficient address to slice register | at most 5 cycles, equal in all four | 5 | 5 | 5 | 5 | 5 |
| TopMetal2 shapes, banned cells | none | none | none | none | none | none |
| DRC and LVS | clean, no waiver | main deck clean, extra rules clean on the ECO slice and black-box ECO top | main deck clean, extra rules clean on slice and black-box top | main deck clean, extra rules clean on slice and black-box top, main rules clean on the merged top; extra rules on the merged top not run to their end | main deck and LVS clean at both levels; extra rules clean on the slice (1.3's base) and on the top with black-box slices (76 min); merged top not tried | main deck and LVS clean at both levels; extra rules clean on the slice; extra rules clean on the mended top with black-box slices (67 min); merged top not tried |

## What is closed and open

Closed:

- RTL, reference model and self-checking testbench, with the bench, coverage
  and mutant checks passing.
- Release 1.0 and its kit-update ECO, signed off at all four levels from one
  `make signoff` on a clean checkout, with the own checks, the ban check and
  the hand-off views timed within 0.019 ns of sign-off.
- Release 1.1, signed off at the slice, with the own checks, the ban check
  and hand-off timing within 0.014 ns.
- Release 1.2, signed off at the slice, with the own checks, the ban check,
  the gate openings, hand-off timing within 0.032 ns and the locked power
  goals met (34.017 against 35.0 mW, 156.27 against 161.0 mW). Every gate of
  the slice held open is caught (run `2026-12-26-release-1.2-first`).
- Release 1.3's base, signed off at the slice, with spare clusters in both
  levels (23 in the slice, 22 at the top, none banned, every register within
  150 um but those in the strips), the spare inventory, scan shift through
  every chain with the spares in, the own checks, the ban check and the
  locked power goals met (34.301 and 157.514 mW).
- Release 1.3's metal-only ECO (IRQ_MASK on 11 spare gates, a spare clock
  gate and a spare flip-flop): only the 28 changed nets routed, every other
  net and cell as in the base, clock arrivals within 1.6 ps at the fast
  corner, the frozen check and its zero goals passing, the ECO's bench
  passing and failing on copies with a part of the change cut, the own
  checks, and hand-off timing within 0.029 ns.
- Release 1.4's first full pass (runs `2026-12-26-half-bench` and
  `2026-12-26-half-first-pass`): the derivative's RTL patches and bench copy,
  all twelve runs passing at one lane with 768-cycle frames and no lost
  sample, the one-SRAM store's unit bench with its two bad copies, coverage
  and mutants; both levels to GDS with spare clusters whose clock gates hang
  on the tree's leaves; SIGNOFF PASS with `--release` at both levels,
  `gatesim` included, after the run table's rows were written by
  `--record`; the own checks, the ban check, the spare inventory and
  hand-off timing within 0.040 ns; the RTL freeze with each level's die area
  in the specification. One `make signoff-half` on a clean clone rebuilt and
  signed off both levels with the same GDS MD5 sums in 26 minutes, and every
  released layout was rebuilt with its release MD5 sum (run
  `2026-12-26-released-rebuild`).
- Release 1.3.1 and the derivative's mend (run `2026-12-27-reset-crossings`):
  the reset-crossing patch on both RTLs, the own reset-crossing check with
  no fault on them and 88 and 86 faults on releases 1.3 and 1.0, the
  reset-phase cases in the `resets` run (88 cases, 18 of which fail on the
  RTL without the mend), the IRQ_MASK race made steady, the spare clusters
  mended for registers without reset; release 1.3.1's slice rebuilt as
  release 1.3's base slice and its new top, and the derivative's new top,
  each with SIGNOFF PASS with `--release` at both levels, `gatesim`
  included, after their run table rows were written by `--record`; the own
  checks, the ban check, the spare inventory, the gate-level `test_mode`
  check and hand-off timing within 0.042 ns; the skew of `axi_clk` against
  `clk` that each top tolerates, in the integration notes. One
  `make signoff-130rs` and one `make signoff-half` on clean clones of
  `3d30393` rebuilt the four GDS with the same MD5 sums and passed every
  run and check, in 22 and 21 minutes. Every earlier released layout was
  rebuilt with its release MD5 sum on the final scripts.

Open:

- Release 1.4: the release run and its declaration (a later job), and the
  merged top's extra rules, not tried: they need a session or a host of
  their own, and this session went to the mend. The slice is clean under
  the extra rules (run `2026-12-26-half-extra-drc`), and the mended top with
  black-box slices is clean too (67 min, run `2026-12-27-reset-crossings`). Channel C of the mended top reads
  59.2% of its tracks at global route, against the limit of 60%. With spares the derivative top's clock latency is 0.59 ns higher
  than without them, although the spare gates stay off the tree while it is
  built; builds at three placement densities put the spares' own share at
  0.15 to 0.2 ns and the rest down to the tree builder's variance (first
  pass). At one lane the locked
  bench's recompute run no longer resets a slice during a recompute slot,
  since its fixed delays were written for 384-cycle frames.

- The `tool:` rows in `signoff/pending`. The command's gate-level simulator
  keeps the term `rst_n & test_mode` of the 130 MHz tops of releases 1.1 to
  1.3 at its start value, so their netlists stay in reset in the `test_mode`
  run. The own check `gatesim-test-mode` runs that test in its place and
  passes. All four rows were tried again with signoff 1.6d and fail the same
  way (run `2026-12-26-tool-rows-retry`). Release 1.3.1's top passes the
  command's run.
- Releases 1.0 to 1.3 keep the faults of the handover that release 1.3.1
  mends (doc/releases.rst). In release 1.3.1 and the derivative a READY
  that has risen before `rst_n` falls cannot be withdrawn within the port
  budget, so such an access is still transferred, up to two `axi_clk`
  cycles after the fall, and then held and answered normally. An access
  whose response rises by the second rising edge of `clk` after `rst_n`
  falls may be answered normally with the state from before the reset, and
  a core-domain write whose READY has risen before `axi_rst_n` falls may
  take effect without a transfer (interface specification, sections Resets
  and Requests that meet). At an AXI
  reset's assertion, `axi_clk` registers that the AXI reset leaves can load
  for one edge from a state passing through ACCEPT (design review, R6).
- The kit's extra DRC rules on the merged top. On release 1.2's merged top
  the main rules ended clean, and the extra rules, which the command runs
  there as one flat deck of 26 GB, had not ended after 5 h 26 min when the
  run was stopped (run `2026-12-26-extra-drc-1.2`). Every slice and
  black-box top that the chip takes is clean under the extra rules.
- Release 1.1's starting utilization, 52.41% against the specification's 52%.
- Release 1.3's extra DRC rules on the black-box tops: the latch-up deck
  and the deck of the other extra rules had not ended, and the metal deck
  gave one M5.d marker inside slice 2's black box, which the cut makes from
  a via at the end of a 247 um slice path (run `2026-12-26-extra-drc-1.3`).
- Release 1.3: the spread among the top's own registers is twice release
  1.2's (255 against 128 ps), since the spare clock gates on the root clock
  net lengthen the tree; the spare share is 1.64% and 2.40%, above the
  planned 1.5%; 32 registers of the top stand in strips E and E', beyond any
  cluster's reach, where the plan expected only the slices' reset
  registers. The ECO's sign-off ran a second time after a make fault (run
  `2026-12-26-release-1.3`).
- In release 1.2 three register groups stay ungated:
  - FFT bank word registers, since their enable would sit on the butterfly's
    operand path, whose port proof did not end in 30 minutes. Estimated
    saving 0.28 mW a slice, 1.1 mW for four.
  - Coefficient store, since its outputs are the slices' coefficients every
    cycle, so its duty is 1.000. Estimated saving 0.00 mW.
  - AXI registers, since the top's synthesis gated none of them and the
    module has no `scan_en` for a written gate. Estimated saving 0.36 mW.
  - With the smaller groups listed in the specification, section "Power
    revision of the 130 MHz grade", the ungated groups are estimated at
    about 2.3 mW for the top with its slices, over frames 12 to 28.

Known weaknesses are listed in [doc/releases.rst](doc/releases.rst), and
what chip integration must know in [doc/integration.rst](doc/integration.rst).

## Using the repository

The test command, which CI runs, is:

    make ci

Its 42 steps are the lock, design, bench, coverage and mutant checks, the
model tests, the slice flow through global placement with its floorplan
check, equivalence of the placed slice against the RTL, and the early
sign-off of both levels (the top's synthesis reads the routed slice's timing
view, so the slice is built to its views first). The 130 MHz grade repeats
them with its residue test and unit equivalence, and release 1.2 adds its
bench, slice flow, early top, port proofs, duties and gate openings, each
with its bad-input run, and the port proof that finds the surviving mutant
of its register enables. Release 1.3 adds the spare inventory's bad inputs.
The half-rate derivative adds its bench before layout and the same bench
without the watchdog scale, which must fail, the one-SRAM store's unit
bench with its bad copies, and its slice through placement with the
floorplan check and equivalence. Release 1.3.1 adds its bench and the same
bench on its RTL without the mend, which must fail, the reset-crossing
check on both mended RTLs and on releases 1.3 and 1.0, which must fail, and
the lead and lag summary's bad inputs. Release 1.3's metal-only ECO, which
the chip no longer takes, left CI with this change: its bench targets
(`make meco-bench`, `make meco-bench-bad`) last ran in CI at commit
`75f14c8`, and its flow runs from `make signoff-130sp`. The early sign-off of release 1.3's base
slice is left out of CI, whose run already takes over 20 minutes; the
release run covers it.

| target | what it does |
|---|---|
| `make signoff` | release 1.0: both levels to GDS, the ECO, sign-off with `--release`, own checks, hand-off timing and studies |
| `make handoff` | release 1.0's hand-off views after the ECO, into `build/handoff` |
| `make signoff-130`, `make handoff-130` | the same for release 1.1, in `build/130` |
| `make signoff-130lp`, `make handoff-130lp` | the same for release 1.2, in `build/130lp` |
| `make signoff-130sp`, `make handoff-130sp` | release 1.3: the base with spares in `build/130sp`, then the metal-only ECO of the top in `build/130sp_meco`, its own checks and hand-off views |
| `make GRADE=130sp spare-inventory-levels`, `make GRADE=130sp spare-images` | release 1.3's spare inventory of both levels, and the pictures of the clusters |
| `make GRADE=130 TARGET`, `make GRADE=130lp TARGET` | any flow target for release 1.1 or 1.2 |
| `make power-window-130`, `make duty-130` | release 1.1's power and register duties over frames 12 to 28 |
| `make power-130lp`, `make drop-spots` | release 1.2's power by class over the window and the whole run, and the top's worst drop spots, after `make signoff-130lp` |
| `make signoff-130rs`, `make handoff-130rs` | release 1.3.1: both levels to GDS in `build/130rs`, sign-off with `--release`, own checks with the spare inventory, hand-off views |
| `make rs-bench`, `make rdc-check`, `make GRADE=130rs clock-lead-lag` | release 1.3.1's bench before layout; the reset-crossing check of both mended RTLs; the skew between the clocks that a signed-off top tolerates |
| `make signoff-half`, `make handoff-half` | the half-rate derivative (release 1.4, in progress): both levels to GDS in `build/half`, sign-off with `--release`, own checks with the spare inventory and feed points, hand-off views |
| `make GRADE=half TARGET`, `make half-bench`, `make half-store-test` | any flow target for the derivative; its bench before layout; the one-SRAM store's unit bench |
| `make GRADE=half half-spare-latency HALF_PLAIN=DIR` | the derivative's clock latency and spread with spares against a build of the same commit with `HALF_SPARES=0` |
| `make decks-eco`, `make decks-130`, `make decks-130lp`, `make decks-130lp-top`, `make decks-130lp-merged`, `make decks-130sp`, `make decks-130sp-top`, `make decks-130sp-meco`, `make decks-130rs-top`, `make decks-half`, `make decks-half-top`, `make decks-half-merged` | the kit's extra DRC rules, hours each, after the release's sign-off target |

Each sign-off target fails unless every run ends in SIGNOFF PASS and every
check passes. Reports are under `build/signoff/`.

Required tools: the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off) and the IHP SG13G2 PDK. Synthesis, the
router, the simulator, the equivalence check and the other tools that the
flow runs are listed with their versions and steps in
[tools/README.rst](tools/README.rst), and everything that names them is in
`tools/`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench of `chn_top` |
| `model/`, `tests/` | bit-exact reference model, golden cases and model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock tree and routing scripts |
| `checks/` | the project's own checks (`doc/checks.rst`) |
| `eco/` | kit update and the ECO on the frozen databases; release 1.3's RTL and bench patches, spare mapping and metal-only ECO flow; the reset-crossing patch and its bench patches |
| `grades/` | RTL patches of the speed grade, of its power revision and of the half-rate derivative, with the derivative's bench patch |
| `power/` | register groups, power split and load duty scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, test plan, integration notes, releases |
| `runs/` | run table and run records |
