Register load duty and clock gate openings
==========================================

Release 1.2 gates the clocks of the register groups that load rarely, and no
gate goes in without its group's measured duty. This note gives the load duty of each register group of release 1.1 over the
steady-state frames of the workload, and the openings of each clock gate of
release 1.2's synthesized slice against those duties.

How the duty is measured
------------------------

The locked testbench runs its ``workload`` test on release 1.1's RTL at
7.692 ns and prints the steady state of frames 12 to 28, from cycle 12384 to
cycle 18528. Cycle n begins at the rising edge at (n - 0.5) x 7.692 ns, so the
window runs from 95253.882 ns to 142513.530 ns and holds 6,144 rising edges
of ``clk``. This is the window that the power runs of both releases use.

A second and third run of the same test write two dumps over that window:
the flip-flops of ``u_slice0``, and the top's own flip-flops. Each dump comes
from a probe module that ``power/load_duty.py probe`` writes from the grade's
synthesized netlist, which keeps every register under its RTL name. The
probe is bound into the testbench, so the testbench itself is unchanged. It
starts the dump at the falling edge before the window and stops it at the
falling edge after it, and both runs must print the same steady state as the
first run.

``power/load_duty.py measure`` then reads each dump, the clock, the window
and the register groups, and gives every group:

* its flip-flops, which must equal the group's count of registers;
* its load duty, the fraction of rising edges in the window after which at
  least one of its flip-flops holds a new value;
* the mean fraction of its bits that change per edge.

The changes of an edge are those between it and the next rising edge. A
register that is enabled and reloads the same value is not seen, so the load
duty is a lower bound of the enable duty. The AXI registers and part of the
handshake group run on ``axi_clk`` and are counted per ``clk`` edge, so they
can reach at most 0.5. The scan lockup latches are added by the layout and are
absent from the RTL (four in the slice, five at the top).

The script stops with a message and a non-zero exit when a group matches no
flip-flop, a flip-flop falls in two groups or in none, a pattern's count
differs from the dump, the window does not lie inside the dump, the clock is
missing or never toggles, or the edges in the window differ from its cycles.

Load duty over the window
-------------------------

=========  =================================  ==========  =====  =========  =====================
level      register group                     flip-flops  loads  load duty  bits changed per edge
=========  =================================  ==========  =====  =========  =====================
chn_slice  FFT load queue                            328   1152      0.188                 0.0105
chn_slice  FFT unload slots                          128    512      0.083                 0.0206
chn_slice  FFT bank word registers                    64   3968      0.646                 0.3180
chn_slice  FFT butterfly steps                        17   4574      0.744                 0.1324
chn_slice  FFT control                                86   5694      0.927                 0.1260
chn_slice  butterfly datapath                        446   4699      0.765                 0.2941
chn_slice  MAC lanes                                 530   4626      0.753                 0.3598
chn_slice  filter sums and results                   153   3462      0.563                 0.0792
chn_slice  filter coefficient word                    37   6144      1.000                 0.4799
chn_slice  filter pipes and control                   70   6144      1.000                 0.1855
chn_slice  input stage pin registers                  26   6144      1.000                 0.4748
chn_slice  input stage position and slots             27   1037      0.169                 0.0125
chn_slice  input stage sample state                   46   6144      1.000                 0.3143
chn_slice  checker and recompute sequencer           150    160      0.026                 0.0005
chn_slice  slice output                               86   1301      0.212                 0.0426
chn_slice  branch-state capture registers             56   4608      0.750                 0.3702
chn_slice  other                                       1      0      0.000                 0.0000
chn_top    merger frame buffer                       320   4096      0.667                 0.0368
chn_top    merger pipeline                           635   5139      0.836                 0.3404
chn_top    merger control                             23   6066      0.987                 0.1844
chn_top    coefficient store                         263   6144      1.000                 0.4059
chn_top    core registers                            352     24      0.004                 0.0000
chn_top    AXI registers                              98     26      0.004                 0.0002
chn_top    reset synchronisers and handshake          11     12      0.002                 0.0002
=========  =================================  ==========  =====  =========  =====================

``power/duties_130.tsv`` holds the same figures with the load counts, as
generated by ``make duty-130``.

* The window holds the three recomputes of the workload, which replay a
  frame each, so the MAC lanes (0.753) and the butterfly datapath (0.765) load
  more often than in a frame without one. Over single frames of the window
  the MAC lane gate opens on 206, 309 or 384 edges.
* A group with a valid marker or a counter that changes on every edge reads
  1.000 even where most of its bits load rarely. This holds for the filter's
  pipes and control, the input stage's sample state and the coefficient
  store. Such groups are split where a gate serves part of them (the
  filter's sums and results, the FFT's butterfly steps, the input stage's
  position and slot bits).
* The slice output loads on 0.212 of the edges, but its pin registers are
  enabled whenever ``chan_valid`` is low or ``chan_ready`` is high
  (``pins_free``), which includes every idle edge. In release 1.2 their gate
  opens on 137 of 384 edges in the first frame of the window, and on up to
  384 in the frames around a recompute.

Clock gate openings
-------------------

Release 1.2's slice is synthesized (``make GRADE=130lp synth-slice``) with
124 clock gates: the RTL's own three (butterfly datapath and the two MAC
lanes) and 121 inferred ones. The workload runs on the top's RTL with that
netlist in place of all four slices, cell models from the typical Liberty and
the gate model of ``checks/clock_gate.v``. A counter bound into every gate
cell counts the rising edges that the gate passes in the first frame of the
window, cycles 12384 to 12768, and the gate-level run must print the same
steady state as the RTL. Each gate takes the register group of the
flip-flops on its gated clock net. It fails when it opens on more edges than
the group's load duty on release 1.2's RTL plus 0.2, times 384.

The allowance of 0.2 per edge covers the enable that reloads an unchanged
value, which the load duty cannot see (the slice output gate opens on 137
edges against 81 at its duty). It must stay below 0.235, because above that
a held butterfly gate would pass. A gate whose limit reaches every edge of
the frame cannot be caught held open, and the test lists it as blind.

===============================  =====  ==========  ==========  ============  =====  =====  ======
register group                   gates  flip-flops    openings  duty x frame   duty  limit  result
===============================  =====  ==========  ==========  ============  =====  =====  ======
butterfly datapath                   1         446         316           294  0.765    370  pass
MAC lanes                            2         530         206           289  0.753    366  pass
slice output                        10          79   11 to 137            81  0.212    158  pass
FFT unload slots                    16         128    28 to 29            32  0.083    109  pass
FFT load queue                      48         328      6 to 7            72  0.188    149  pass
FFT butterfly steps                  3          17  225 to 226           286  0.745    363  pass
filter sums and results             20         153     1 to 50           216  0.564    293  pass
checker and recompute sequencer     15         114           3            10  0.026     87  pass
filter coefficient word              5          36         207           289  0.753    366  pass
input stage position and slots       4          27     3 to 64            65  0.169    142  pass
===============================  =====  ==========  ==========  ============  =====  =====  ======

No gate opens beyond its limit. ``make lp-gate-openings`` writes the openings
of every gate to ``build/130lp/gates/openings.tsv``.

Gate held open
--------------

``make lp-gate-openings-bad`` ties the ``GATE`` pin of the first MAC lane's
gate to 1 in a copy of the netlist. The testbench still passes, and the count
fails on that gate alone::

    FAIL: u_filter.g_mac[0].u_lane.u_clock_gate.u_cell (MAC lanes) opened 384 of 384 edges, more than 0.953 x 384

On the first synthesis of release 1.2, without the RTL patch, every one of
its 100 gates was also held open once, one run per gate:

* 80 of the inferred gates make the testbench fail, because synthesis took
  out the hold multiplexer of their registers and they now load on every
  edge;
* the RTL's three gates leave the testbench passing, and the count fails each
  of them;
* 17 inferred gates of the filter's sums and results (``load_word``,
  ``total_*`` and ``result_*``) leave the testbench passing. They then shared
  a group with the filter's per-edge valid markers, whose duty of 1.000 made
  their limit 384, so the count could not see them either.

The groups were split for that reason: the filter's sums and results (153
flip-flops, duty 0.564, limit 293) and the FFT's butterfly steps (17, duty
0.745, limit 363). Three of the 17 gates (``clockgate$_76``, ``$_81`` and
``$_92``) were held open again with the split groups, and each fails the
count; the other 14 were not run held open a second time.

With the RTL patch, the filter's coefficient word loads only while the lanes
take it. Release 1.1 loads it on every edge, so against release 1.1's duty
its five gates had a limit of every edge and were blind. The test now takes
the duties of release 1.2's own RTL (``make duty-130lp``,
``power/duties_130lp.tsv``), where the word's duty is 0.753 and its limit
366 edges; the other groups read the same on both.

Every gate of release 1.2's slice was then held open in turn (``make
lp-gate-openings-all``): 82 make the testbench fail and 42 fail the count,
and none is missed. ``make lp-gate-openings-all-bad`` shows that run failing
on a gate that it cannot catch.

Targets
-------

=========================== ===================================================== ======
target                      what it does                                          time
=========================== ===================================================== ======
``duty-130``                three workload runs, both dumps, the duty table       5 s
``duty-130-bad``            four bad inputs, each must stop with its own message   2 s
``lp-gate-openings``        synthesis when stale, one gate-level workload run     9 s
``lp-gate-openings-bad``    the same on a copy with one gate held open            10 s
=========================== ===================================================== ======

The runs take two simulation threads and two build threads. ``duty-130``
reads the grade's synthesized netlists and does not rebuild them. The bad
inputs of ``duty-130-bad`` are a group that matches no flip-flop, a
flip-flop in two groups, a window that ends past the dump and a clock that
never toggles. For the last one the script was given ``sts_saturate``::

    load_duty: build/130lp/duty/slice.vcd: the clock chn_top_tb.dut.u_slice0.sts_saturate never toggles in the dump

Not covered: the top's twelve clock gates, the other three slices, and frames
other than the first of the window.
