Release 1.2: first build and sign-off of both levels
====================================================

Release 1.2 is the 130 MHz grade with clock gates. Both levels were built
once from the committed files (``make GRADE=130lp slice-gds slice-views
top-final``) and each was signed off with ``--record`` (``signoff run
signoff/chn_slice_130lp.toml -j 6 --record``, then the top with ``-j 8``).
The power studies over the whole workload, the own checks, the ban check,
the hand-off views and timing and the skew script followed, all from the
sources of commit ``fe38a92``, whose build the later commits do not change. Power is
judged over the window of frames 12 to 28 (95,253.882 to 142,513.530 ns).

Verdicts
--------

::

    SIGNOFF PASS chn_slice_130lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL chn_top_130lp (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, faults, record

    FAIL  gatesim      22 of 24 items passed, 185 s
            fail synth/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 307688000: watchdog: test test_mode still running after 40001 cycles
            fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ...

The top fails only the command's gate-level ``test_mode`` runs, the fault of
the command that release 1.1's top meets: its simulator keeps the term
``rst_n & test_mode`` at its start value, and release 1.2's top RTL keeps the
grade's test-mode bypass of the slice reset registers. The check ran again
on release 1.1's top with the current command (``--only gatesim``), and it
fails there as before. The fault is seen on release 1.2's netlists, so it
has its own row in ``signoff/pending``. A second run of the top, with the
row in place and the recorded figures, gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN chn_top_130lp (not signed off): 30 passed; open: gatesim; not applicable: frozen, rebuilt, faults

The own check ``make GRADE=130lp gatesim-test-mode`` runs the same test
on both netlists of the top in the project's simulator and passes::

    PASS test_mode on the synth netlist
    PASS test_mode on the final netlist

Every other own check passed on release 1.2's files: scan shift through every
chain of both gated netlists, the four-state run after reset, the butterfly
loop (7), the coefficient broadcast (5 edges in every slice), the IR split,
current density, TopMetal2, flat timing and the ban check. The hand-off
views time within 0.032 ns of sign-off (func slow setup +0.8037 against
+0.7718 ns).

Before and after
----------------

Release 1.1's window figures come from run 2026-12-26-power-window-130, its
whole-run figures and timing from the release run 2026-12-25-release-1.1.

=================================== ================== ==================
figure                              release 1.1        release 1.2
=================================== ================== ==================
slice power, window                 38.291 mW          34.017 mW (-11.2%)
  registers                         14.662             11.443
  clock network                     4.776              3.880
  SRAMs                             12.623             12.625
  combinational and leakage         6.230              6.068
slice power, whole run              24.904 mW          20.383 mW (-18.2%)
  registers                         11.613             8.107
  clock network                     4.208              3.289
  SRAMs                             5.136              5.137
  combinational and leakage         3.947              3.850
top with slices, window             174.844 mW         156.272 mW (-10.6%)
  top's own cells and SRAMs         21.681             20.204
  top's registers                   9.880              9.386
  top's clock network               3.953              3.434
  top's SRAMs                       4.241              4.238
  top's combinational and leakage   3.607              3.147
top with slices, whole run          116.497 mW         97.34 mW, as 15.807
                                                       + 4 x 20.383 (-16.4%)
  top's own cells and SRAMs         16.882             15.807
  top's registers                   7.587              7.300
  top's clock network               3.485              3.105
  top's SRAMs                       3.071              3.069
  top's combinational and leakage   2.739              2.333
slice setup, func slow              +0.583 ns          +0.589 ns
slice hold, fast                    +0.059 ns          +0.032 ns
top setup, func slow                +0.450 ns          +0.772 ns
top hold, fast                      +0.046 ns          +0.073 ns
flat setup / hold                   +0.457 / +0.043    +0.590 / +0.032
reset release into a slice          +1.201 ns          +1.935 ns (slice 1)
worst gate enable, slice routed     none inferred      +2.443 ns (31.8%)
worst gate enable, top at global    not listed         +2.427 ns (31.6%)
route
gate enables under 5% of period     none               none
spread among own registers, slice   137 ps             115 ps
spread among own registers, top     220 ps             128 ps
slice cells, synthesized / placed   17,388 / 19,715    15,944 / 18,316
top cells, synthesized / at global  9,240 / 12,005     8,399 / 10,976
route
clock gates, slice / top            3 / 2              124 / 12
starting utilization on the kept    52.41% (open)      51.7%
die
channel C at global route           57.7%              49.2%
static drop VDD, both levels        4.37 mV (whole     3.27 mV (window
                                    run)               power)
current density, worst              13.6% slice,       11.8% slice,
                                    32.7% top          15.3% top
=================================== ================== ==================

The top's whole-run study counted its slices at zero, since the slice's
whole-run study ran the power check alone and the command takes a block's
power only from a passing run, so the whole-run total of the top is the sum
of the two studies. The top's worst drop fell while its power rose, because the worst
point is local. The drop analysis of VDD reads, for release 1.1 and 1.2::

    Total power      : 1.16e-01 W          Total power      : 1.56e-01 W
    Average IR drop  : 1.30e-04 V          Average IR drop  : 1.45e-04 V
    Worstcase IR drop: 3.71e-03 V          Worstcase IR drop: 2.56e-03 V

The average drop rises with the power, and the worst point, among the top's
own cells, falls with their current. The two worst points and the top's
current density, which fell from 32.7% to 15.3% of the kit's limit, are
located in the release record 2026-12-26-release-1.2.

Where the power went
--------------------

In the slice the register groups behind the new gates lost 5.13 mW of
register and leaf-clock power over the window, and the groups behind the RTL's
own gates are unchanged. The largest savings are the FFT load queue
(1.98 to 0.21 mW), the checker and recompute sequencer (1.02 to 0.24), the
filter's sums and results (1.08 to 0.39), the FFT unload slots (0.80 to 0.27)
and the slice output (0.57 to 0.21). Synthesis removed the hold multiplexers
that the gates replace, so the slice has 1,448 fewer synthesized cells and its
starting utilization falls from 52.41% to 51.7%, which closes release 1.1's
open item for release 1.2. At the top the eight gates of the merger's frame
buffer bring its 320 flip-flops from 1.32 mW to 0.94 mW, and the top's own
cells fall by 1.48 mW.

Faults met on the way
---------------------

The first build, on the RTL without the enable patch, met two faults:

* The scan swap destroyed the tie cells of the gates' test enables while it
  walked the instances, and the floorplan stopped with ``dbInst_getMaster:
  the object was destroyed``. The tie cells are now removed after the walk.
* On the first top, global placement left the port buffers of slice 3's
  samples at the north mouth of channel C (``input433`` at 1,504.8,
  1,081.1 um, against 849.1, 22.7 um in release 1.1), so the sample nets
  came down the channel beside the hub's traffic and the channel read
  ``C vertical Metal2+Metal4 31.20 130 95 73.1% at 813.6 um`` and failed.
  A hook after global placement puts the 25 buffers under slice 2 beside
  the south mouth: 64 nets, 49.2%.

Gates held open
---------------

The gate-opening test first took its duties from release 1.1's RTL, in
which the filter's coefficient word loads on every edge, so the five gates of
that word had a limit of every edge and could not be caught held open. It now
takes the duties of release 1.2's own RTL (``make duty-130lp``), where the
word loads on 0.753 of the edges. Every gate was then held open in turn
(``make lp-gate-openings-all``, 6 minutes 39 seconds)::

         42 count
         82 testbench

The 82 inferred gates whose registers lost a hold multiplexer make the
testbench fail; the other 42, the RTL's own three among them, fail the count.
``make lp-gate-openings-all-bad`` shows the run failing on a gate that it
cannot catch (the coefficient word's with a tolerance of 0.9).

Proposed power goals
--------------------

========= ============== ============ ==============================================
level     window figure  goal         margin and reason
========= ============== ============ ==============================================
chn_slice 34.017 mW      35.0 mW      0.98 mW (2.9%): a rebuild of the unpatched
                                      RTL read 35.02 mW, and closure adds hold
                                      buffers and resizing
chn_top   156.272 mW     161.0 mW     4.73 mW (3.0%): four slices at their goal
                                      (140.0 mW) and the top's own 20.2 mW with
                                      0.8 mW for its own closure
========= ============== ============ ==============================================

These are set from this run's figures. The FFT bank word registers, the
coefficient store and the AXI registers are still ungated and are the next
places where power can be taken, so a closure that gates them can set lower
goals before they join the lock.

Not done
--------

* The kit's extra DRC rules were not run on release 1.2's layouts.
* The FFT bank word registers stay ungated, since their port proof did not
  end in 30 minutes.
* ``make signoff-130lp`` with ``--release`` was not run; the two runs above
  are without it.
