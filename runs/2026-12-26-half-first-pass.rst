Half-rate derivative: first full pass of both levels
====================================================

The derivative (``chn_slice_half``, ``chn_top_half``) was built from the
committed files with ``make GRADE=half top-final`` on eight threads, first
without spares and then, after each fault below was mended, with them. The
build that was signed off is that of commit ``9ea5d28``, which the later
commits do not change. Its slice GDS is ``363caae4fdb7e82512349459bf08b2af``
and its top GDS ``4c792cbfc055e842ef50a9e977e4d12f``. A build of both
levels on a clean clone of commit ``9ff96ba`` with an empty build folder
(``make GRADE=half top-final``) gave the same two MD5 sums. Each level was then judged by the
sign-off command with ``--release`` on eight threads, once more with
``--record`` to write its rows of ``runs/signoff.csv``, and by the own
checks. The whole flow takes under four minutes for both levels, and a
sign-off run 10 minutes (slice) and 17 minutes (top).

Verdicts
--------

::

    SIGNOFF FAIL chn_slice_half (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS chn_slice_half: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record     (--record)
    SIGNOFF FAIL chn_top_half (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS chn_top_half: 30 passed; not applicable: frozen, rebuilt, faults, record     (--record)

With the rows committed, both levels were run again with ``--release`` on the
same build::

    SIGNOFF PASS chn_slice_half: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS chn_top_half: 31 passed; not applicable: frozen, rebuilt, faults

The whole chain then ran once more as one command, ``make signoff-half`` on
a clean clone of commit ``ba997e4`` with an empty build folder: both levels
rebuilt to the same two GDS MD5 sums, both sign-off runs ended in SIGNOFF
PASS with ``--release``, and the own checks, the ban check, the gate-level
``test_mode`` check of the project's simulator, the spare inventory of
both levels, the feed points, the hand-off timing and the clock spread all
passed, in 26 minutes.

The only miss of the first runs was the run table: the command compares a
run with ``--release`` against ``runs/signoff.csv``, which had no row for
the new levels. The runs with ``--record`` wrote them. Every other check
passed on the first run, ``gatesim`` included, with 24 of 24 items at each
level. The derivative's top has no test-mode bypass of the slice reset
registers, so the command's gate-level ``test_mode`` fault of the 130 MHz
tops does not arise.

Figures
-------

=================================== ================= =================
figure                              slice             top
=================================== ================= =================
setup, func, slow corner            +0.468 ns         +1.341 ns
hold, fast corner                   +0.073 ns         +0.028 ns
flat timing, func setup and hold    +0.467, +0.064 ns (both levels, flat)
flat timing, shift setup and hold   +8.529, +0.011 ns (both levels, flat)
hand-off views against sign-off     n/a               within 0.040 ns
clock spread of own registers       0.111 ns          0.192 ns
power, frames 12 to 28              16.235 mW         77.777 mW with its slices
static drop (own checks' split)     VDD 0.69 mV,      VDD 0.60 mV,
                                    VSS 0.55 mV       VSS 0.84 mV
DC current density, worst share     14.2% (Metal1     9.5% (Metal1 pins)
                                    pins)
synthesized cells                   13,073            8,274
standard-cell area after routing    269,027 um2       208,090 um2
die                                 1,480.8 x         3,102.72 x 2,952.18
                                    937.44 um         (L of 6.870 mm2)
cells counted by the command        12,719 of 29,200  within 26,000
=================================== ================= =================

The power window is frames 12 to 28 of the workload (cycles 18,096 to
30,384 at one lane), with no goal. The top's figure counts each slice at the
16.23 mW of its own run.

Timing by stage
---------------

Slack is the flow's own at the slow corner (setup) and the fast corner
(hold). Before the clock tree the clocks are ideal and hold is not repaired.

=========== ================== ================== ==================
stage       slice setup        slice hold         top setup
=========== ================== ================== ==================
placed      -0.091 ns          -0.270 ns          +1.385 ns
clock tree  +0.559 ns          +0.094 ns          +1.175 ns
global      +0.474 ns          +0.097 ns          +1.177 ns
route
routed      +0.480 ns          +0.087 ns          n/a
=========== ================== ================== ==================

The placed slice's worst class is reset recovery at -0.091 ns (1.0% of the
period, ideal clocks), inside the 5% that placement may miss by. After
routing the classes are (``make GRADE=half path-classes LEVEL=chn_slice
STAGE=5_route``)::

    class                           slack ns % of period  endpoint
    butterfly residue check            0.453        5.2%  u_fft.u_butterfly.mismatch$_DFF_PN0_/D
    branch-state SRAM capture          0.563        6.5%  u_store.captured[27]$_DFF_PN0_/D
    butterfly multiply                 0.643        7.4%  u_fft.u_butterfly.product_ii[28]$_DFF_PN0_/D
    MAC lane accumulate                1.036       11.9%  u_filter.g_mac[0].u_lane.sum_q[30]$_DFF_PN0_/D

The 1024x32's read leaves +0.563 ns, against +1.599 ns for the 512x32 pair
of release 1.0's slice in the same report (its rebuild in run
2026-12-26-release-1.3). The difference of 1.04 ns is the macro's 0.85 ns
and a clock advance that the tree gives the one SRAM about 0.12 ns smaller.
The butterfly's residue compare closes at +0.453 ns without the 130 MHz
grade's patch, so the derivative takes neither of that grade's patches.

Channels, outline and spares
----------------------------

Channel track use at global route: A 20.2%, B 46.3%, C 50.0%, E 53.4%,
E' 45.4% (at most 60%). The slice's starting utilization is 51.8%, 52.14%
with spares, and 53.5% placed. The hub above slice 3 is 42.1% full with its
three SRAMs (41.6% without spares).

=============================== ================= =================
spares                          slice             top
=============================== ================= =================
clusters                        23                23, 5 on axi_clk
cells, area                     276, 4,340 um2    276, 4,340 um2
share of standard-cell area     1.61%             2.12%
farthest register               141.4 um          133.8 um
registers excepted              none              21, in strips E and E'
=============================== ================= =================

Clock latency of each level's own registers, late rising arrival at the
slow corner (``make GRADE=half half-spare-latency``), against the same
commit built with ``HALF_SPARES=0`` in another clone:

========= ========= ============== ============== ============== ==============
level     clock     mean, without  mean, with     spread,        spread, with
                                                  without
========= ========= ============== ============== ============== ==============
slice     clk       1.481 ns       1.578 ns       0.087 ns       0.120 ns
top       clk       3.427 ns       4.020 ns       0.238 ns       0.203 ns
top       axi_clk   3.529 ns       4.101 ns       0.105 ns       0.049 ns
========= ========= ============== ============== ============== ==============

The spreads stay within 35 ps of the build without spares, and the top's
is 0.203 ns against release 1.3's 0.255 ns. The top's latency, though,
rises by 0.59 ns, although the spare gates leave the clock nets while the
tree is built. Two more builds without spares bound the cause:

* The same top without spares, on the slice with spares and with seven
  sinks a leaf, gave a tree latency of 1.40 to 2.94 ns in the tree builder's
  own report, against 2.01 to 3.61 ns with spares. The slice's own latency
  (+0.09 ns with spares) is not the cause.
* The build without spares at a placement density of 0.56 in place of 0.55
  gave 1.63 to 3.19 ns, 0.23 ns more than at 0.55.

The tree builder's latency thus moves by a quarter of a nanosecond with the
placement alone. With spares it chose a trunk of smaller inverters from the
port up strip E' to slice 3 (inv_4 and inv_8 against inv_16 without
spares). A trial that kept clusters out of the strip between slice 3 and
the hub's SRAM row, where that trunk runs, took 0.10 ns off and was not
kept. To separate the spares from that variance, the top was built three
more times on the same slice with seven sinks a leaf, at placement
densities of 0.54 and 0.56 (a study of variance, not a setting to adopt).
The tree builder's own report of the ``clk`` tree:

========= =================== ===================
density   with spares         without spares
========= =================== ===================
0.54      1.58 to 3.16 ns     1.43 to 2.98 ns
0.55      2.01 to 3.61 ns     1.40 to 2.94 ns
0.56      1.58 to 3.16 ns     1.63 to 3.19 ns
========= =================== ===================

Taken over the three densities, the spares add about 0.15 to 0.2 ns to the
tree's latest sink, and the signed-off build at 0.55 is the worst of the six
by 0.45 ns. The rise is listed as open; it costs no slack, since the port
budgets count from the mean arrival.

Own checks
----------

``make GRADE=half -k own-checks banned-cells``, ``spare-inventory-levels``,
``half-feeds``, ``handoff-timing`` and ``grade-skew`` all passed. Scan
shift passed through every chain: the slice's four of 488, 487, 492 and 489
flip-flops (23 spares among them), the top's of 2,357, 2,351, 2,372, 2,360
and 107. The four-state run after reset saw no unknown at 1,290 words and
1,158 responses. The butterfly loop is 7 edges and the coefficient
broadcast 5 in every slice. No TopMetal2 shape, no banned cell. The
clock-path slew check is not applicable, since no SDC sets a clock-path
transition.

The command's equivalence check passes at both levels, but not by proof
alone: in the slice 149 of 6,786 compare points (the butterfly's
``mismatch`` and its products) and at the top one of 5,885
(``u_merger.check_mismatch``) rest on 20,000 random cycles. These points
are listed as a weakness.

Faults found and mended
-----------------------

* The first spare clock gates were left with their clock pins open until
  the tree was built. The placed slice then failed equivalence
  (``candidate-undriven-net ... spare02_gate ... open pin CLK``). The gates
  now stay on the root net through placement, leave it just before the tree
  (``flow/scripts/spare_detach.tcl``) and go onto a leaf after it.
* The leaf search followed buffers only and found no leaf, since the tree
  builder makes inverter trees on this kit. It now follows inverters with
  the clock's polarity.
* Every leaf of the first tree drove eight sinks, the kit's fanout limit, so
  six gates found no slot and others hung 270 to 540 um away. The tree is
  now built with seven sinks a leaf (``CTS_SINK_CLUSTER``); the farthest
  gate then sits 218 um from its leaf, and most within 50 um.
* The floorplan check and the unit-size tool named the 512x32 master and
  stopped on the 1024x32. The check now reads the branch-state master from
  the floorplan, and the tool reads a master that only the flat synthesis
  uses from the cell LEF.
* The slice's east pins first ran below the edge's north half (floorplan
  check ``pins_east``). Beside one SRAM they now start level with its
  middle.
* The slice's sign-off configuration kept release 1.0's entry for
  ``test_mode`` as an unread input, which the spare gates now read
  (``structure`` failed on the unmatched entry).
* Built without spares, the top's channel E read 60.1% of its tracks at
  global route. Release 1.3's soft blockage over strip E's first 400 um
  above the hub now applies to the derivative too.

Not run or open
---------------

* The kit's extra DRC rules: run 2026-12-26-half-extra-drc.
* The top's latency rise with spares, above.
* The merged top's extra rules, which are to be tried alone at the start of
  a session.
