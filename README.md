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

![Routed top level](runs/img/chn_top_route.png)

**Status: release 1.0, signed off at the release bars, frozen design and
kit-update ECO.** One `make signoff` on a clean checkout of commit
`1f23bc7` rebuilt both levels and the ECO, ran the sign-off command with
`--release` and gave SIGNOFF PASS at every level (slice, top, slice ECO,
top ECO) with nothing open; every own check and the hand-off timing passed
(run `2026-12-25-release`). The kit's extra DRC rules are left out, as
below.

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
| DRC and LVS | clean, no waiver | clean at both levels on the kit's main deck; its extra rules not run | clean, same decks |

The size estimates of the specification are 17,000 instances for the slice
and 13,000 for the top. The slice synthesizes to 17,166 cells. The top
synthesizes to 9,151 with its whole function, and the specification plans
it at 9,200 with the reason (its flops take 2 to 4 cells each, against the
slice's 7.7) and the size of each unit at both levels (run
`2026-12-25-unit-sizes`). The locked `cells` limits are the ceilings to
which synthesis settings may move the counts, not planned sizes.

## RTL freeze

The RTL is frozen at commit `fded288`, the last change under `rtl/`; a later
RTL change needs a reason from a report, a review or a failing test. The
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
  (run `2026-12-25-release`, Worst paths).
- The build redoes a stage only when the content of its sources changes,
  and a rebuild of unchanged sources gives the same DEF and GDS hashes.

Open:

- Nothing in `signoff/pending`, which is empty.
- The kit's extra DRC rules are not run at either level
  (`decks.extra_rules = false`, as a release of over 10,000 cells does);
  one of their decks had not ended after 90 minutes on the slice.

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

Notes:

- `LANES` is 2: the slice synthesizes to 17,166 cells against the estimate
  of 17,000; one lane gives 14,581 (run `2026-12-25-first-synthesis`).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the bench checks of both levels, the model tests, the slice flow
through global placement with its floorplan check, equivalence of the placed
slice against the RTL, and the early sign-off of both levels (the top's
synthesis reads the routed slice's timing view, so the slice is built to its
views first). `make signoff` rebuilds both levels to GDS, runs the kit-update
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
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, test plan, integration notes |
| `runs/` | run table and run records |
