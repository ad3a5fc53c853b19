Release 1.0
===========

Release 1.0 is the frozen design and its kit-update ECO, built and signed
off at the release bars by one ``make signoff`` on a clean clone of commit
``1f23bc7``. This record gives that run, the faults it closes from the
read of the previous hand-off, and the studies that the target runs after
sign-off.

What changed since the previous sign-off
----------------------------------------

* The locked limits with the outline goals stand in ``signoff/``; the rows
  that compared the locked cell ceilings with the specification's estimates
  left ``signoff/pending``, which is empty. The specification gives each
  unit's size at both levels and plans the top at 9,200 cells (record
  ``2026-12-25-unit-sizes``).
* ``make signoff`` runs the sign-off command with ``--release -j 8`` and
  counts a run only when its last line is ``SIGNOFF PASS``.
* The slice's timing views come from an extraction of each corner with that
  corner's rules and the kit's via resistances, one corner a session, from
  an SDC without driving cells. The views had come from the flow's single
  extraction, with a tenth of the kit's via resistance, for every corner;
  on the previous build they read hold into the slice's inputs about 30 ps
  better at the fast corner, and its clock-to-output 54 to 100 ps early at
  the slow corner. The top was built again on the new views.
* The hand-off SDCs stand alone, and ``make handoff-timing`` times the top
  from the hand-off files alone. The hand-off netlist holds the antenna
  diodes.
* The ECO script can resize listed clock-tree cells of the top; no list is
  used (Clock skew, below).
* The integration notes give the chip's feed points as a requirement, the
  drop with a quarter of them, and the absence of decap cells.
* ``make signoff`` also runs the hand-off timing, the drop with a quarter of
  the feed points (``make ir-sparse``) and the clock-skew study (``make
  eco-skew``).

The release run
---------------

``make signoff`` ran on a fresh clone of ``1f23bc7`` beside the working
checkout, so that the lock check ran, with an empty HOME and an empty
``build`` folder. It took 56 minutes 7 seconds and exited with 0. Its
verdicts::

    SIGNOFF PASS chn_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS chn_top: 31 passed; not applicable: frozen, rebuilt, faults
    own checks passed
    SIGNOFF PASS chn_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS chn_top_eco: 32 passed; not applicable: rebuilt, faults
    own checks passed
    hand-off timing passed

Nothing was open: ``--release`` admits no pending row, and
``signoff/pending`` is empty. ``lock`` passed in all four runs, and so did
``record``: every main figure lay within the command's tolerance of
``runs/signoff.csv`` (2% of the figure, and 2% of the period for a slack),
although the top's figures there came from the build before the release.
A release run may not record its figures, so ``runs/signoff.csv`` was
brought up to date afterwards by a run of each configuration with
``--record`` on the first release build, whose figures are the same.

Two earlier release runs, on commits ``19d4791`` and ``5e617f9``, gave the
same verdicts and the same sign-off figures. The commits between change the
ECO script only by an option that the ECO leaves unset, and the hand-off
netlist, which sign-off does not read; the GDS hashes of all four layouts,
and the DEF hashes of both ECO levels, were equal in all three builds. The
pictures of the routed top, frozen and ECO (``img/chn_top_route.png`` and
``img/chn_top_eco_route.png``), come from the build of ``5e617f9`` (``make
top-route-image eco-top-route-image``).

=================================== ============ ============ ============ ============
figure                              slice frozen slice ECO    top frozen   top ECO
=================================== ============ ============ ============ ============
setup, func, slow                   +1.120 ns    +0.839 ns    +1.120 ns    +1.166 ns
hold, fast                          +0.061 ns    +0.060 ns    +0.051 ns    +0.036 ns
setup, shift, slow                  +9.194 ns    +9.208 ns    +8.338 ns    +8.246 ns
synthesized cells                   17,166       17,166       9,151        9,151
placed cells                        20,605       20,678       12,103       12,177
cell area                           311,117 um2  322,374 um2  201,964 um2  211,127 um2
power, workload                     21.48 mW     22.07 mW     100.25 mW    103.20 mW
static drop, worst rail             0.64 mV      0.68 mV      3.55 mV      3.77 mV
clock skew                          76 ps        147 ps       331 ps       383 ps
port skew                           43 ps        86 ps        248 ps       196 ps
=================================== ============ ============ ============ ============

The top's figures differ from the previous sign-off (setup +1.183 and
+1.111 ns, hold +0.061 and +0.084 ns, skew 274 and 418 ps, frozen and ECO;
record ``2026-12-25-kit-update-eco``) because the top was placed, its tree
built and its paths repaired again on the slice's new views. The worst
hold margin at the top fell by 10 ps frozen and 48 ps after the ECO. Its
worst path runs from an AXI register into a coefficient SRAM and crosses no
slice pin, so the fall comes with the rebuilt tree and repairs rather than
from the views' own figures; the margin stays positive with the 50 ps
uncertainty counted.

A verdict of OPEN fails the target
----------------------------------

To show that ``make signoff`` fails on an OPEN verdict, a second clone, of
commit ``19d4791`` (the commit of the first release run), ran it with two
local changes that were not committed: a goal ``power_mw`` of at most
1.0 mW in ``signoff/chn_top_eco.toml``, and a row
``chn_top_eco:goals:power_mw`` in ``signoff/pending``, which makes the miss
open rather than failed. It ran without ``--release``
(``SIGNOFF_FLAGS='-j 6'``), since a release run admits no open row. The
three other runs passed as above, and the end was::

    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 103.2 (at most 1) [open: demonstration of an OPEN verdict; not part of the project]
    SIGNOFF OPEN chn_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults
    ...
    sign-off missed: chn_top_eco
    make: *** [Makefile:291: signoff] Error 1

The sign-off command itself ends with exit code 0 on an OPEN verdict; the
target read the last line, listed the run as missed and stopped with the
error above.

Hand-off timing
---------------

``make handoff-timing`` timed the ECO top in a fresh session of the timer for
each mode and corner, from the hand-off netlist, SPEF and SDC, the slice's
Liberty view and the kit's and SRAMs' Liberty, against the ECO's sign-off
report. The limit is 2% of the clk period, 0.174 ns::

    handoff func  slow setup   1.1510 ns  sign-off   1.1658 ns  difference -0.0148 ns  limit 0.1739 ns  pass
    handoff func  slow hold    0.3493 ns  sign-off   0.3356 ns  difference +0.0136 ns  limit 0.1739 ns  info
    handoff func  fast setup   1.6603 ns  sign-off   1.6655 ns  difference -0.0052 ns  limit 0.1739 ns  info
    handoff func  fast hold    0.0430 ns  sign-off   0.0365 ns  difference +0.0066 ns  limit 0.1739 ns  pass
    handoff shift slow setup   8.2280 ns  sign-off   8.2464 ns  difference -0.0184 ns  limit 0.1739 ns  info
    handoff shift slow hold    0.3493 ns  sign-off   0.3356 ns  difference +0.0136 ns  limit 0.1739 ns  info
    handoff shift fast setup   9.1709 ns  sign-off   9.1770 ns  difference -0.0061 ns  limit 0.1739 ns  info
    handoff shift fast hold    0.0430 ns  sign-off   0.0365 ns  difference +0.0066 ns  limit 0.1739 ns  info
    hand-off timing passed

The hand-off netlist holds the 521 antenna diodes of the routed top; the
flow's own netlist leaves them out with the other physical-only cells, and
the hand-off of the earlier release runs, which copied it, drew 2,581
warnings at the fast corner for diodes and nets that the SPEF names. With
the diodes in, the timer warns of none, and the figures are unchanged to
0.1 ps but for hold at the slow corner (0.3450 to 0.3493 ns, for
information). The hand-off reads hold 6.6 ps better than sign-off at the
fast corner and setup 15 ps worse at the slow one; on the previous build
such differences came from the extraction alone (integration notes,
Hand-off views), which was not measured again here.

Worst paths
-----------

The run records' "Worst paths of the release" holds the excerpts,
generated by ``runs/path_excerpts.py`` from the four sign-off folders: for each level,
frozen and ECO, the worst functional setup path at the slow corner, the
worst hold path at the fast corner and the worst path in shift mode. What
limits each:

* Slice setup (+1.120 frozen, +0.839 ECO): the butterfly's residue check,
  from a twiddled-product register to ``u_fft.u_butterfly.mismatch``, 36 to
  42 cells and 6.9 to 7.2 ns of logic. The mod-3 residue of the product is
  formed and compared in one cycle, because the butterfly's read to
  write-back is at its limit of seven cycles. The ECO's drive-2 flops and
  the updated kit's wire capacitance took 0.28 ns from it.
* Slice hold (+0.061, +0.060): the input stage's write data into a branch
  store SRAM's ``B_DIN``. The SRAM asks for 0.35 to 0.36 ns of hold at the
  fast corner, and its clock comes 0.14 to 0.15 ns before the register's,
  since the SRAMs are clocked ahead of the registers for their read paths
  (record ``2026-12-25-slice-sram-clock``); the path has one or two repair
  buffers.
* Slice shift: the smaller margin in shift mode is the same hold path; scan
  adds nothing nearer.
* Top setup (+1.120, +1.166): a scan lockup latch to ``scan_out``. The latch
  opens on the falling edge, half a period before the capture, and the
  output keeps its 2.174 ns budget of the functional constraints.
* Top hold (+0.051, +0.036): the AXI register's write data into a
  coefficient SRAM's ``A_DIN``, from ``axi_clk`` to ``clk``. The SRAM asks
  for 0.28 to 0.35 ns of hold, and ``clk`` reaches the SRAM 11 to 32 ps
  after ``axi_clk`` reaches the register. The ECO's path carries three hold
  cells (0.23 ns).
* Top shift: the same hold path.

Clock skew
----------

``make eco-skew`` reads the arrival at every register of the four sign-off
layouts at the slow corner, and times three ways of resizing the ECO's tree
on its routed database: the swapped cells' siblings to the swapped size,
every cell at the swapped cells' levels, and a greedy search that sizes the
cells above the latest registers up and those above the earliest down. Its
spread is the sign-off command's ``clock_skew``::

    level      case        sinks resized spread ns restored setup ns  hold ns
    chn_slice  frozen       2239       0    0.0758     100%   1.1198   0.2452
    chn_slice  eco          2239       0    0.1473       0%   0.8390   0.2172
    chn_slice  siblings     2239      30    0.1565     -13%   0.8390   0.1927
    chn_slice  same_level   2239     624    0.2050     -81%   0.8419   0.1717
    chn_slice  greedy       2239       3    0.1248      31%   0.8234   0.2197
    chn_top    frozen       1703       0    0.3312     100%   1.1204   0.2748
    chn_top    eco          1703       0    0.3835       0%   1.1658   0.3356
    chn_top    siblings     1703      15    0.4190     -68%   1.0608   0.2743
    chn_top    same_level   1703     382    0.4260     -81%   1.0945   0.2278
    chn_top    greedy       1703       7    0.2790     200%   1.2379   0.3356

Hold is at the slow corner here; the fast corner's is sign-off's. Resizing
the swapped cells' siblings widens the spread at both levels, so the ECO
does not do it. The rise does not come from unequal sizes among siblings.
In the slice the late end moved 44 ps later (``u_sequencer.hold``, on a
branch that had no swap, through the wire capacitance), and the early end
28 ps earlier (``u_filter.total_q[12]``, on a branch with six drive-1 to
drive-2 swaps), so sizing the siblings up speeds branches that were not
late. At the top the late end stayed (the lockup latches, 3.501 and 3.497
ns) and the early end moved 56 ps earlier: the core registers' flags
(``u_core_regs.idle_seen[1]`` and its neighbours, 3.202 to 3.114 ns) sit
behind a chain of seven ``buf_1`` and two ``inv_1`` cells that the tree
builder put in to delay their branch. As drive-2 cells the chain passes the
edge 94 ps sooner, and no sibling of it is late.

The greedy search restores the top's spread in the study, with more setup
margin; its first move sizes the buffer after that chain down. Its seven
resizes (``eco/chn_top_tree.resize``) were tried in the
ECO itself (``make eco-top TOP_ECO_RESIZE=eco/chn_top_tree.resize`` and a
whole sign-off run of the ECO top, on the same build):

=============================== ============ ============
figure, top ECO                 without      with the resizes
=============================== ============ ============
clock skew                      383 ps       335 ps
setup, func, slow               +1.166 ns    +1.036 ns
hold, fast                      +0.036 ns    +0.032 ns
setup, shift, slow              +8.246 ns    +8.185 ns
verdict                         PASS         PASS
=============================== ============ ============

The skew came back to within 4 ps of the frozen top's, but the setup slack
fell by 0.130 ns and hold by 5 ps, so the ECO does not take them. The new
worst setup path is the scan hop from ``u_slice2/scan_out[2]`` to
``u_slice3/scan_in[2]``, launched by the slice's lockup latch on the
falling edge, with slice 3's clock 0.180 ns ahead of slice 2's. The study's
+1.238 ns came from the resizes on the routed layout, without the
legalisation, repair and routing that the ECO runs after them; which of
these moved the hop was not isolated. In the slice the greedy search
restores 31% and loses 16 ps of setup, so it is not tried. The skew stays
within the port limit (port skew 86 ps in the slice and 196 ps at the top,
against 0.5 ns with macros) and every margin above counts it.

Static drop with a quarter of the feed points
---------------------------------------------

``make ir-sparse`` ran the top after the ECO with every other strap of each
net and a via array on every other stripe along each strap: 181 VDD and 190
VSS crossings instead of 682 and 689. The slices count with their own runs'
power (22.07 mW each)::

    rail   all crossings   a quarter   top share
    VDD    3.77 mV         3.94 mV     12 mV
    VSS    1.06 mV         2.29 mV     12 mV

Both worst points stay where they were, VDD at ``clkbuf_leaf_51_clk``
(2,326.54, 1,156.19) in the channel between the coefficient SRAMs and VSS
at ``rebuffer1918`` (1,522.26, 1,153.2) by the junction of channels B and C.

Own checks
----------

Both sets of own checks passed. The figures that moved with the new top::

    frozen   rail       slice       top       sum     limit
             VDD      0.56 mV   3.55 mV   4.11 mV  36.00 mV
             VSS      0.64 mV   1.05 mV   1.69 mV  36.00 mV
    ECO      VDD      0.68 mV   3.77 mV   4.45 mV  36.00 mV
             VSS      0.56 mV   1.06 mV   1.62 mV  36.00 mV

    current density, worst share of the kit's limit
             slice frozen 10.3% (Metal1 pin), ECO 11.3% (Metal1 pin)
             top frozen 21.7% (Metal1 rail, VDD at y = 1,111.32 um), ECO 23.1% (same rail)

    flat timing  frozen: setup +0.899 ns, hold +0.051 ns; ECO: setup +0.838 ns, hold +0.036 ns

The top's worst current density lies on the Metal1 rail at y = 1,111.32 um
by the coefficient SRAMs' channel, which record ``2026-12-25-kit-update-eco``
explains. Scan shift passed through every chain (slice 558 or 559 flops a
chain, top 2,631, 2,635, 2,635, 2,636 and 101), as did the four-state run,
the butterfly loop (7 edges), the coefficient broadcast (5 edges in every
slice), TopMetal2 (no shape) and the ban check (none at either level). The
clock-path slew check is not applicable.

Not run
-------

* The kit's extra DRC rules, at either level (``decks.extra_rules =
  false``, as a release of over 10,000 cells does).
* The chip's dynamic drop: no decap cells are placed in the block.
