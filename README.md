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

**Status: not signed off.** The slice has a SIGNOFF PASS from its whole run
(recorded in `runs/signoff.csv`); the top has none yet, so the design is not
signed off. What is open is listed below and in `signoff/pending`.

## Targets and results

Slice figures come from its whole run on the build of commit `2788f57`, top
figures from its last whole run on the build of `d674021`; the runs are named in the
last column (reports under `build/signoff/`; run records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 8.695 ns | setup slack: slice +1.120 ns, top +1.059 ns (func); slice +9.19 ns, top +8.70 ns (shift) | slice whole run, top `2026-12-25-top-signoff` |
| hold, fast corner | 0 ns with 50 ps uncertainty | slice +0.061 ns, top +0.086 ns | slice whole run, top `2026-12-25-top-signoff` |
| throughput | 384 cycles per 256 output words | 384 | bench `workload` |
| lost samples, one recompute in eight frames | 0 | 0 | bench `workload` |
| slice size | 17,000 instances | 17,166 synthesized cells, 20,605 placed | slice whole run |
| top size of its own | 13,000 instances | 9,148 synthesized cells, 12,285 placed | `2026-12-25-top-signoff` |
| starting utilization of the slice | 52% | 51.9% at the floorplan, 62.3% routed (cells and SRAMs over the core) | `2026-12-25-slice-place`, slice sign-off |
| channels between slices | at most 40 um, at most 60% of tracks | A and B 39.9 um; track use A 20%, B 40%, C 52%, E 52%, E' 47% | `2026-12-25-top-route`, `make top-channels` |
| static IR drop, slice share | 2.0% | 0.054% (0.64 mV, fed at its TopMetal1 pins) | slice whole run |
| static IR drop, top share | 1.0% | 0.28% (3.37 mV, each slice counted at 80 mW, an estimate) | top whole run, `2026-12-25-top-signoff` |
| butterfly read to write-back | at most 7 cycles | 7 | `make butterfly-loop` |
| coefficient address to slice register | at most 5 cycles, equal in all four | 5 in all four | `make coef-broadcast` |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.2% branches | slice sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90%, 85% | slice sign-off |
| DRC and LVS | clean, no waiver | clean at both levels on the kit's main deck; its extra rules not run | slice whole run, top `2026-12-25-top-signoff` |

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
  (12 runs, 24 s); the bench, coverage and mutant checks pass.
- The slice is routed to GDS and its whole sign-off run gives SIGNOFF PASS
  (28 checks passed, 5 not applicable), recorded with `--record`.
- The top is floorplanned as an L with a polygon die, scanned into five
  chains, clock-tree built to the slices' insertion delay and routed to a
  merged GDS. Its last whole sign-off run passes every check but `levels`
  and `record`.
- Own checks: scan shift of the slice, the four-state simulation after reset,
  the butterfly loop and the coefficient broadcast depth pass.

Open (each row of `signoff/pending` gives the figure and cause):

- Top: its last whole run passes every check but `levels` and `record`; it
  read slice views from before the slice's final rebuild and must be rerun on
  the current views, which should also clear `levels`.
- Own checks that wait for the top's sign-off files: top scan shift, IR
  split, current density, TopMetal2 of the merged GDS, flat timing.
- Flat timing across the hierarchy has not been run.
- The kit update ECO has not started.

Notes:

- `LANES` is 2: the slice synthesizes to 17,166 cells against the estimate
  of 17,000; one lane gives 14,581 (run `2026-12-25-first-synthesis`).
- The locked limits plan 34,000 cells for the slice and 26,000 for the top,
  twice the specification's estimates; `signoff/pending` records this.
- The kit's extra DRC rules are left out at both levels (`decks.extra_rules`),
  as a release of over 10,000 cells does; one of their decks had not ended
  after 90 minutes on the slice.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the bench checks of both levels, the model tests, the slice flow
through global placement with its floorplan check, equivalence of the placed
slice against the RTL, and the early sign-off of both levels. `make signoff`
rebuilds both levels to GDS and runs the sign-off command and the own checks.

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
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, test plan, integration notes |
| `runs/` | run table and run records |
