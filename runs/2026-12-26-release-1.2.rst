Release 1.2
===========

Release 1.2 is the 130 MHz grade with clock gates, judged on power over the
workload's frames 12 to 28 (95,253.882 to 142,513.530 ns). Its goals are
locked: ``power_mw`` at most 35.0 mW for ``chn_slice_130lp`` and at most
161.0 mW for ``chn_top_130lp`` with its four slices.

All three releases were rebuilt and signed off by one make on a clean clone
of commit ``d0bbd76``, beside the working checkout so that the lock check
ran, with an empty HOME and an empty ``build`` folder::

    make -k signoff signoff-130 signoff-130lp

The three targets ran one after another in that make, since the grades share
the content stamps and the updated kit's folder, which two jobs of a
parallel make would write at once. The flow ran on 6 threads and each
sign-off run on 8, pinned, and four deck runs of the kit's extra rules used
the remaining cores beside it (run 2026-12-26-extra-drc-1.2). The run took
119 minutes 10 seconds and exited with 2, because the top of each 130 MHz
release fails the command's ``test_mode`` fault.

Verdicts
--------

::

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
    hand-off timing passed
    sign-off missed: chn_top_130
    SIGNOFF PASS chn_slice_130lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL chn_top_130lp (not signed off): 30 passed; failed: gatesim; not applicable: frozen, rebuilt, faults
    own checks passed
    hand-off timing passed
    sign-off missed: chn_top_130lp

Releases 1.0 and 1.1 give their released verdicts. Release 1.2's slice is
signed off with ``--release``. Its top passes 30 checks and fails
``gatesim`` alone, on the gate-level ``test_mode`` runs of both netlists::

    FAIL  gatesim      22 of 24 items passed, 268 s
            fail synth/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 307688000: watchdog: test test_mode still running after 40001 cycles
            fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ...

This is the command's fault that release 1.1's top meets: its simulator keeps
the term ``rst_n & test_mode`` at its start value, so both netlists stay in
reset for the whole run while the RTL passes it. It was seen again in this
run, so its ``tool:`` row in ``signoff/pending`` stays. A release run admits
no open item, so the row counts as a failure here. The own check
``gatesim-test-mode`` runs the same bench run on both netlists in the
project's simulator and passes::

    PASS test_mode on the synth netlist
    PASS test_mode on the final netlist

Both levels meet the locked goals (``goals`` items)::

    chn_slice_130lp power_mw 34.017 (at most 35)
    chn_top_130lp   power_mw 156.27 (at most 161)
    chn_top_130lp   bench_frame_cycles 384 (at most 384), bench_lost_samples 0 (at most 0)

GDS
---

Every layout has the MD5 sum of its release, and release 1.2's equal those of
its first build (run 2026-12-26-release-1.2-first). The hand-off GDS of
release 1.2's top is the final GDS.

========================== ==================================== ====================================
layout                     slice                                top
========================== ==================================== ====================================
1.0 frozen                 ``ba709ddecf3e6407d19a09edc6e4ea99`` ``fde2eb35c937fd6b1b48cc438f26bdd8``
1.0 kit-update ECO         ``b51fb6bca9ceb1ab0ad17cba684c1b37`` ``1d2ef0a44b8e0a45deb61685de0ecc16``
1.1                        ``fcb3062ff61634ce16c7be8b8f43cd31`` ``90ac261dc5f68066f0081d05129891d1``
1.2                        ``57d011dbb3b8ece56bef1f27e07106c8`` ``50cd5d517a3e562e6982de971bfdc321``
========================== ==================================== ====================================

Own checks of release 1.2
-------------------------

``make signoff-130lp`` runs the own checks after both sign-off runs and fails
on any failure. All passed on release 1.2's files:

* scan shift through every chain, 2,251 of 2,251 scan flip-flops in the
  slice and 10,706 of 10,706 at the top, none wrong or unknown;
* the four-state run after reset (``XCHECK edges 10280 unknown 0``);
* the butterfly loop (7 edges, limit 7) and the coefficient broadcast (5
  edges in every slice, limit 5);
* the IR split (VDD 0.71 + 2.56 = 3.27 mV, VSS 0.52 + 1.01 = 1.53 mV,
  against 36 mV) and current density (worst 11.8% in the slice, 15.3% at the
  top);
* no shape on TopMetal2, no banned cell (19,121 and 10,994 instances);
* flat timing across the hierarchy::

      mode   corner              setup     hold  setup TNS   hold TNS  no RC
      func   slow_1p08V_125C     0.590    0.228      0.000      0.000      0
      func   fast_1p32V_m40C     1.384    0.032      0.000      0.000      0

* the gate openings, 124 gates within their limits, none blind
  (``lp-gate-openings``);
* ``gatesim-test-mode`` as above;
* the skew script, spread among own registers 114.6 ps in the slice and
  128.2 ps at the top, no resize.

Clock-path slew is not applicable, since no SDC sets a clock-path transition.

The hand-off views of the top (``make handoff-130lp``: GDS, LEF, Liberty and
SPEF per corner, netlist, SDC per mode and corner) time as sign-off does
(``make handoff-timing``), within 2% of the period (0.154 ns)::

    handoff func  slow setup   0.8037 ns  sign-off   0.7718 ns  difference +0.0319 ns  limit 0.1538 ns  pass
    handoff func  fast hold    0.0757 ns  sign-off   0.0730 ns  difference +0.0027 ns  limit 0.1538 ns  pass

Worst paths
-----------

The excerpts are in "Worst paths of release 1.2" (generated from this run).

================= ========= ================================================ =====================================
path              slack     from, to                                         what limits it
================= ========= ================================================ =====================================
slice setup,      +0.589 ns branch SRAM bank 0 read (``A_DOUT[8]``) to its   the SRAM's clock-to-output, 6.93 ns
slow                        capture register ``captured[8]``                 of the 7.69 ns period, in one step
slice hold, fast  +0.032 ns input write data to branch SRAM bank 1           the SRAM's hold time, 0.342 ns,
                            ``B_DIN[10]``, two inverters                     against a data path of 0.293 ns
top setup, slow   +0.772 ns slice 2 ``scan_out[2]`` to slice 3               the slice's scan-out arc, 2.53 ns,
                            ``scan_in[2]``, launched on the falling edge     and the hop between the slices
                                                                             through one ``buf_16``, in half a
                                                                             period
top hold, fast    +0.073 ns AXI write data ``req_wdata[16]`` to coefficient  the SRAM's hold time, 0.302 ns, met
                            SRAM set 1 ``A_DIN[16]``                         with one hold buffer
================= ========= ================================================ =====================================

The slice's fast hold is thinner than release 1.1's (+0.059 ns), on an
SRAM data pin that the flow's hold repair leaves with two inverters.

Power
-----

Release 1.2's figures over the window come from this run's sign-off folders,
its whole-run figures from the studies ``chn_*_130lp_whole`` on this run's
build (``make power-130lp``), which now rest on release 1.1's limits so that
they do not take the locked window. The top's whole-run study counts its
slices at zero, so its total is its own cells plus four slice studies.
Release 1.1's window figures come from run 2026-12-26-power-window-130, its
whole-run figures from run 2026-12-25-release-1.1. Figures are in mW.

=================================== ============ ============ ============ ============
figure                              1.1 window   1.2 window   1.1 whole    1.2 whole
=================================== ============ ============ ============ ============
slice                               38.291       34.017       24.904       20.383
  registers                         14.662       11.443       11.613        8.107
  clock network                      4.776        3.880        4.208        3.289
  SRAMs                             12.623       12.625        5.136        5.137
  combinational and leakage          6.230        6.068        3.947        3.850
top with its four slices            174.844      156.272      116.497       97.34
  top's own cells and SRAMs         21.681       20.204       16.882       15.807
  top's registers                    9.880        9.386        7.587        7.300
  top's clock network                3.953        3.434        3.485        3.105
  top's SRAMs                        4.241        4.238        3.071        3.069
  top's combinational and leakage    3.607        3.147        2.739        2.333
=================================== ============ ============ ============ ============

Over the window the slice draws 11.2% less and the top with its slices 10.6%
less. The registers and the leaf clock behind the gates make the saving,
and the SRAMs, which no gate reaches, are unchanged.

Before and after
----------------

=================================== ================== ==================
figure                              release 1.1        release 1.2
=================================== ================== ==================
slice setup, func slow              +0.583 ns          +0.589 ns
slice hold, fast                    +0.059 ns          +0.032 ns
top setup, func slow                +0.450 ns          +0.772 ns
top hold, fast                      +0.046 ns          +0.073 ns
flat setup / hold                   +0.457 / +0.043 ns +0.590 / +0.032 ns
hand-off func slow setup against    +0.014 ns          +0.032 ns
sign-off
spread among own registers          137 / 220 ps       115 / 128 ps
(slice / top)
clock gates, slice / top            3 / 2              124 / 12
synthesized cells, slice / top      17,388 / 9,240     15,944 / 8,399
static drop VDD, both levels        4.37 mV (whole     3.27 mV (window)
                                    run)
worst VDD drop at the top           3.71 mV            2.56 mV
current density, worst              13.6% / 32.7%      11.8% / 15.3%
(slice / top)
=================================== ================== ==================

Drop and current density at the top
-----------------------------------

The top's worst VDD drop fell from 3.71 to 2.56 mV, and its worst current
density from 32.7% to 15.3% of the kit's limit, while its power rose from
116.5 mW (release 1.1, whole run) to 156.3 mW (window). ``make drop-spots``
locates both in the sign-off folders and current-density shape lists of the
two runs (release 1.1 from run 2026-12-25-release-1.1, release 1.2 from this
run). The supply wires and vias of the two tops are the same shapes, and
both runs feed VDD and VSS at the same 682 and 689 points, so neither a feed
nor a strap differs between the builds.

From ``make drop-spots``, release 1.1 and then release 1.2::

    the supply wires and vias of both tops are the same shapes
    VDD: worst drop 3.715 mV at FILLER_310_4846, average 0.064 mV over 284969 pins; total 116.497 mW
    box: VDD (2307.50, 1111.32) to (2334.72, 1239.84), 503 cells draw 0.2268 mW (0.1890 mA)
      10 clock buffers draw 0.1005 mW
      12 repair buffers draw 0.0725 mW
    VDD: worst drop 2.563 mV at FILLER_309_4850, average 0.073 mV over 286520 pins; total 156.272 mW
    box: VDD (2307.50, 1111.32) to (2334.72, 1239.84), 574 cells draw 0.1048 mW (0.0873 mA)
      4 clock buffers draw 0.0349 mW
      18 repair buffers draw 0.0590 mW

Every worst spot lies in one pocket of the grid. A TopMetal1 strap at x =
2,307.5 to 2,310.5 um runs from y = 1,110.7 to 1,240.5 um along the west edge
of coefficient SRAM set 1 (``u_coef_store.u_sram_set1``, from x = 2,334.72
um). It has no feed point, and the SRAM's own Metal5 straps begin east of it,
so it reaches the grid only through the full-length Metal1 rails at y =
1,111.32 and 1,239.84 um and their via stacks at x = 2,278.44 and 2,354.04
um. Each row between them is a 25.4 um Metal1 stub fed from its west end
through one via stack on the strap. Everything that the cells of the pocket
draw comes through those two rails.

=============================================== =================== ===================
spot                                            release 1.1         release 1.2
=============================================== =================== ===================
worst VDD drop, Metal1 stub of the pocket       3.715 mV at         2.563 mV at
                                                (2,329.0, 1,179.4)  (2,330.9, 1,171.8)
cells on that stub drawing most                 three clock         three repair
                                                buffers, 23.1,      buffers, 16.1,
                                                13.1 and 7.3 uW     15.3 and 14.9 uW
cells of the whole pocket (x 2,307.5 to         503 cells,          574 cells,
2,334.7, y 1,111.3 to 1,239.8)                  0.227 mW            0.105 mW
Metal1 rail y = 1,239.84, feeder of the pocket  0.102 mA            0.048 mA
Metal1 rail y = 1,111.32, feeder of the pocket  0.111 mA            0.037 mA
worst current density                           32.7%, Metal1 pin   15.3%, Metal1 VSS
                                                of a clock buffer   at (1,559.8,
                                                on rail 1,239.84    1,122.7), beside
                                                (VDD), and 25.1% on the via stack at
                                                rail 1,111.32 at    x = 1,560.24 east
                                                x = 2,348.6 (VDD)   of slice 1
=============================================== =================== ===================

The drop and the density follow what the few cells in the pocket draw. In
release 1.1 the top's clock tree put ten of its buffers there, which drew
100.5 uW of the pocket's 226.8 uW, and twelve repair buffers drew 72.5 uW.
Release 1.2's top has a different tree, with 128 ps of spread against 220,
and its pocket holds four clock buffers (34.9 uW) and eighteen repair
buffers (59.0 uW), so the pocket draws less than half as much though the
top draws more. The drop fell by less than the pocket's current
(31% against 54%), since part of it comes from the grid around the pocket,
which carries the rest of the top's rising current. A VSS rail between slice
1's east edge and the merger's gain SRAM (x = 1,503 to 1,619 um, one via
stack at x = 1,560.24) carries 0.081 mA in release 1.1 and 0.067 mA in
release 1.2, and becomes the worst spot once the pocket's current falls.

Both figures are true for their own layouts, and the chip takes release
1.2's for release 1.2. They depend on placement, not on the grid: a later
build that puts more of the clock tree in the pocket can raise the drop by a
few mV, still well under the 36 mV share. A Metal5 strap or a feed point
over the pocket would remove the spot, and is left to a later layout
change.

Not run and open
----------------

* ``chn_top_130lp`` is not signed off by the command: the ``test_mode``
  fault, on its ``tool:`` row.
* The merged top's extra rules did not end within this session (run
  2026-12-26-extra-drc-1.2).
* The mutant draws leave the survivors of the first build, listed in the
  test plan, section "Mutants that survive", and in "Clock gate enables of
  release 1.2", section "Port proofs".
* The FFT bank word registers, the coefficient store and the AXI registers
  stay ungated, with their estimated savings in the specification, section
  "Power revision of the 130 MHz grade".
