Ophelia-CHN integration notes
=============================

``chn_top`` is a hard block with an L-shaped outline that wraps the chip's
channel switch. The switch takes the northeast quarter of the block's
bounding box, and nothing of ours is drawn there. Four ``chn_slice``
instances, the hub (AXI registers, coefficient store and merger) and three
SRAMs fill the L. The exact outline follows from the slice's abstract and is
given in the design specification (Top floorplan) and, once built, in the
block's LEF.

::

    +--------------+--------------+
    | slice 0      |              |
    +--------------+    notch     |
    | slice 1      |  (channel    |
    |              |   switch)    |
    |              +----out_*-----+
    |              | hub, SRAMs   |
    +--------------+--------------+
    | slice 2      | slice 3      |
    |              |              |
    +--------------+--------------+
      smp* on the west edge; AXI, clocks, resets and scan on the
      south edge under strip E', east of slice 3

Pins
----

==================================== ==================================================
interface                            place
==================================== ==================================================
``smp0_*``, ``smp1_*``, ``smp2_*``   west edge, each beside the slice it feeds, Metal3
``smp3_*``                           west edge, at the mouth of channel B, Metal3
``out_*``                            south edge of the notch, next to its inner corner,
                                     facing the channel switch, Metal2
``s_axi_*``, ``irq``                 south edge under strip E', Metal2 and Metal4
``clk``, ``axi_clk``, ``rst_n``,     south edge under strip E', beside AXI, Metal2
``axi_rst_n``                        and Metal4
``scan_*``, ``test_mode``            south edge under strip E', Metal2 and Metal4
supplies (VDD, VSS)                  TopMetal1 stripes over the whole L
==================================== ==================================================

The boundary budgets are the specification's and stand in the hand-off SDC:
the sample inputs arrive from across the die, and the merged output and
``out_ready`` are timed for the abutting switch.

Clocks and resets
-----------------

* ``clk`` is the 115 MHz core clock. ``axi_clk`` must be made by the chip as
  a divide-by-two of ``clk``, with its rising edges aligned to those of
  ``clk`` at the block's pins. The block times the two together with no
  exception. The hand-off Liberty holds no path between them inside the
  block, so chip-level timing cannot see a skew between them: the chip must
  hold ``axi_clk`` within the lead and lag below of ``clk`` at the pins.
* In shift mode the chip bypasses the divider, and ``axi_clk`` follows
  ``clk`` edge for edge at 25 MHz.
* ``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
  synchronised inside the block on its own clock, and each may be asserted
  alone. In release 1.3.1 and the derivative each reaches the other domain
  through a second synchroniser on ``clk``. Their minimum lengths and their effects are given in the interface
  specification. Both clocks must run while a reset is asserted.
* ``test_mode`` bypasses the reset synchronisers, so the reset ports act
  directly in test.

The skew that each delivered top tolerates comes from its signed-off slack
on the paths between the clocks in both directions, beyond the constraints'
uncertainty (0.26 ns setup, 0.05 ns hold), with ``make clock-lead-lag`` on
the sign-off runs of run 2026-12-27-reset-crossings. A late ``axi_clk`` is
limited by the hold slack from ``clk`` into ``axi_clk`` registers, and an
early one by the hold slack from ``axi_clk`` into ``clk`` registers.

================ =============== ============================ =============================
top              corner          ``axi_clk`` later than        ``axi_clk`` earlier than
                                 ``clk`` by at most            ``clk`` by at most
================ =============== ============================ =============================
release 1.3.1    slow 1.08 V     0.765 ns                     0.476 ns
(130 MHz)        typical 1.20 V  0.441 ns                     0.303 ns
                 fast 1.32 V     0.227 ns                     0.230 ns
derivative       slow 1.08 V     0.618 ns                     0.550 ns
(115 MHz)        typical 1.20 V  0.392 ns                     0.276 ns
                 fast 1.32 V     0.259 ns                     0.145 ns
================ =============== ============================ =============================

The limiting paths are the request data into the core's copy of it (early
``axi_clk``) and the acknowledge's read data or the core reset's
synchroniser into the AXI registers (late ``axi_clk``).

Power
-----

The block's supply pins are its TopMetal1 stripes, 3.0 um wide, which run
north to south over the whole L at the slices' pitch of 75.6 um: VDD at
x = 10.44 + 75.6 k um and VSS at x = 48.24 + 75.6 k um from the die's west
edge. Three VSS stripes lie off that pitch, in the west margin, channel C
and strip E (x = 3.92, 1,511.00 and 1,515.56 um). Nothing of the block is drawn
on TopMetal2, which belongs to the chip.

The chip must feed the block from TopMetal2 straps laid out as below. The
block's static IR analysis takes these crossings, and only these, as ideal
supplies on the block's stripes.

================= ==============================================================
item              requirement
================= ==============================================================
layer             TopMetal2, straps running east to west over the whole L
pitch             one VDD and one VSS strap in every 151.2 um, VDD centred at
                  y = 37.8 + 151.2 k um and VSS at y = 113.4 + 151.2 k um from
                  the die's south edge
width             at least 10 um
via array         1 x 5 TopVia2 cuts wherever a strap crosses one of the block's stripes
                  of its own net, 682 crossings for VDD and 689 for VSS
================= ==============================================================

The block's 3.0 um stripe holds a single column of TopVia2 cuts (0.9 um square,
1.06 um apart, enclosed by 0.5 um of both metals), so the strap's width sets
the number of cuts, and 10 um holds five. Five cuts of 2.2 ohm in parallel
are 0.44 ohm. The busiest crossing in the sign-off after the kit update
carries 0.85 mA (run 2026-12-25-release, read by ``runs/feed_currents.py``),
so the array adds at most 0.4 mV, which the analysis leaves out. Straps of 10 um leave 65.6 um between
the VDD and VSS straps, well clear of the kit's rule TM2.bR, and stay under
the 30 um at which TopMetal2 needs slits.

The static drop limit of 3% (36 mV of 1.2 V) per rail is split between the
block's levels, 2.0% for the slice and 1.0% (12 mV) for the top, measured
from these crossings. The chip's own drop down to the crossings is outside
this budget.

The top's share leaves room for a sparser chip grid. The top after the kit
update was analysed once more with every other strap of each net, and with
a via array only on every other stripe of its net along each strap, which
leaves 181 VDD and 190 VSS crossings, about a quarter
(``make ir-sparse``, run 2026-12-25-release):

====== ======================= ======================= ==========
rail   all crossings           a quarter of them       top share
====== ======================= ======================= ==========
VDD    3.77 mV                 3.94 mV                 12 mV
VSS    1.06 mV                 2.29 mV                 12 mV
====== ======================= ======================= ==========

So a chip grid with half the straps of each net and half the via arrays
along each still leaves the top 8 mV of its 12 mV share. In both analyses
the worst VDD drop lies in the channel between the two coefficient SRAMs,
which the grid reaches only through Metal1 rails, and the worst VSS drop
lies by the junction of channels B and C. Each of the remaining crossings
carries up to 1.86 mA, which the 1 x 5 array passes with 0.8 mV.

No decap cells are placed in the block, at either level, because the kit's
decap cells break its Metal1 spacing rule M1.b. The rows are filled with
plain fill cells. The chip's dynamic drop analysis must therefore count on
no decoupling capacitance inside the block.

Scan
----

The block has five chains, from ``scan_in[k]`` to ``scan_out[k]``, with
``scan_en`` and ``test_mode`` high in shift mode (25 MHz).

* Chains 0 to 3 run on ``clk`` through slices 0 to 3 in turn and then
  through top registers. Each slice's part ends in a lockup latch.
* Chain 4 holds the ``axi_clk`` registers.

In the signed-off layout each slice has four chains of 558 or 559 flops, so
chains 0 to 3 of the top hold 2,631, 2,635, 2,635 and 2,636 flops and chain
4 holds 101 (run 2026-12-25-levels-signoff). The kit-update ECO keeps them.

Hand-off views
--------------

``make handoff`` writes the views of the top after the kit update into
``build/handoff``, from the ECO's routed database. Liberty and SPEF are
written one corner a session, and the Liberty from the functional SDC without
its driving cells. Each mode's SDC is written at each corner in a session of
its own.

======================= ================================================= ==========================
view                    contents                                          file
======================= ================================================= ==========================
GDS                     the top with its slices and SRAMs merged          ``chn_top.gds``
LEF                     bounding box 3,102.72 x 3,281.04 um, the L on     ``chn_top.lef``
                        the overlap layer, blockages cut to the L on
                        Metal1 to TopMetal1, TopMetal2 free, TopMetal1
                        supply pins
Liberty                 slow, typical and fast corners                    ``chn_top_CORNER.lib``
netlist                 routed Verilog netlist with SRAM and slice        ``chn_top.v``
                        instances and antenna diodes, without fill
SPEF                    extracted parasitics of the top, per corner,      ``chn_top_CORNER.spef``
                        with the updated kit's rules
SDC                     functional and shift modes, per corner, plain     ``chn_top_MODE_CORNER.sdc``
                        SDC with driving cells and loads
======================= ================================================= ==========================

The LEF can only give the L by the overlap layer and by its blockages, so a
floorplanner that reads the size alone must be told that the northeast
quarter, from (1,551.36, 1,640.52) um, is free for the channel switch. The
SPEF covers the top's own nets; each slice's parasitics stay inside its
Liberty view, and its routed netlist and SPEF are in ``build/chn_slice_eco``.

The timer writes the SDCs back from the routed top after reading the mode's
constraints as sign-off reads them, on the corner's SPEF with the clock tree
built and clocks propagated. The block's constraints count the port budgets from the
mean clock arrival at the registers, which the sign-off command's helper
finds. In the written file each port delay names instead, by
``-reference_pin``, the register clock pin nearest that mean at the corner, so
the file needs no helper and differs from corner to corner. It holds the
clocks with their uncertainty and propagation, the mode's case analysis, the
5% early and late derates, the driving cell ``sg13g2_buf_4`` on every input,
20 fF on every output and the reset exceptions, in ns and pF. The analysis
type is not part of an SDC, so the top must be timed with on-chip variation,
clock reconvergence pessimism removed, and with recovery and removal checks,
as sign-off times it.

``make handoff-timing`` times the top in a fresh session for each mode at the
slow and fast corners from these files alone: ``chn_top.v``, the corner's
SPEF and SDC, the slice's Liberty view of the corner, and the kit's and SRAMs'
Liberty. It fails when the functional setup slack at the slow corner or the
hold slack at the fast corner lies more than 2% of the clk period (0.174 ns)
from sign-off's, when a derate or a propagated clock is missing, or when a
figure cannot be read. The release run (run 2026-12-25-release) measured
these figures on the ECO top, against the ECO's sign-off report of the same
build:

============== ====== ============ ============ =============
mode, corner   check  hand-off ns  sign-off ns  difference ns
============== ====== ============ ============ =============
func, slow     setup  1.151        1.166        -0.015
func, fast     hold   0.043        0.036        +0.007
shift, slow    setup  8.228        8.246        -0.018
shift, fast    hold   0.043        0.036        +0.007
============== ====== ============ ============ =============

The hand-off netlist holds the routed top's 521 antenna diodes
(``sg13g2_antennanp``), which the flow's own netlist leaves out with the
other physical-only cells, so that it matches the GDS device for device and
names every net of the SPEF. Fill cells, which hold no device, are left
out.

On the build before the release (the ECO top of run
2026-12-25-kit-update-eco), the SPEF was first extracted with the
database's via resistances, which the flow's wire estimates set to a tenth
of the kit's. The worst slacks agreed even so, but sign-off's worst hold
path at the fast corner, into the data input of a coefficient SRAM, had
0.173 ns of slack against sign-off's 0.084 ns. Each extraction now sets the
cut layers to the resistances of the kit's technology LEF first, as
sign-off does, and that path then had 0.091 ns. What difference remained
came from the extraction: the hand-off SPEF held 2.3% more capacitance than
sign-off's at both corners, and with sign-off's SPEF in its place the
hand-off netlist and SDCs gave sign-off's figures to 0.1 ps.

Speed grade of 130 MHz
----------------------

Release 1.1 adds a grade of the block at a core clock of 130 MHz (7.692 ns,
``axi_clk`` 15.384 ns), built on the updated kit. Its hand-off views come
from ``make handoff-130`` into ``build/130/handoff``, with the same files as
above. The outline, the L, the pins and their positions, the supply stripes
and the chip's feed points are release 1.0's, so the grade takes release
1.0's place in the chip with no other change there, and the boundary budgets
at the pins are the same in nanoseconds.

* The chip must run ``clk`` at up to 130 MHz and ``axi_clk`` as its
  divide-by-two, as above.
* After a core reset each slice leaves reset one ``clk`` edge after the
  top's core logic, which the interface specification states. Nothing at
  the pins other than the first sample strobe that a beam can count moves.
* The grade draws 116.50 mW at the workload, against 103.20 mW for release
  1.0 after the kit update, and its top drops 3.71 mV on VDD at the assumed
  feed points, within its 12 mV share (run 2026-12-25-release-1.1).

Timed from the grade's hand-off files alone, the top gives the grade's
sign-off figures within 0.014 ns (run 2026-12-25-release-1.1):

============== ====== ============ ============ =============
mode, corner   check  hand-off ns  sign-off ns  difference ns
============== ====== ============ ============ =============
func, slow     setup  0.464        0.450        +0.014
func, fast     hold   0.055        0.046        +0.010
shift, slow    setup  8.404        8.409        -0.005
shift, fast    hold   0.055        0.046        +0.010
============== ====== ============ ============ =============

Power revision of the 130 MHz grade
-----------------------------------

Release 1.2 is the 130 MHz grade with clock gates, built by ``make
GRADE=130lp`` and handed off by ``make handoff-130lp`` into
``build/130lp/handoff``, with the same files as above. The design
specification (Power revision of the 130 MHz grade) keeps the grade's
function cycle for cycle at the ports, its period, uncertainty and port
budgets, the slice die, the L outline, every pin and all 19 SRAMs, so
nothing changes for the chip at the pins. The clocks, resets and feed points
of the grade apply as they stand. No gate sits in front of a slice's ``clk``
pin or an SRAM's clock pin, and no gate is on ``axi_clk``.
The hand-off LEF of release 1.2's top has release 1.1's size, 3,102.72 x
3,281.04 um, and the same 267 pins with the same layers and shapes. Only the
pins' antenna areas differ, since the wiring behind them changed (run
2026-12-26-release-1.2).

Power is now judged over the workload's steady-state frames 12 to 28
(95,253.882 to 142,513.530 ns), where the block streams at the full sample
rate. The whole workload carries full-rate samples for only about 64% of its
time, so the chip's power budget for streaming should take the window's
figure. Release 1.1's window figures come from run
2026-12-26-power-window-130 and its whole-run figures from run
2026-12-25-release-1.1. Release 1.2's come from the release run
2026-12-26-release-1.2 and its whole-run studies.

==================================== ============ ================== ============
figure                               release 1.1  release 1.2        release 1.2
                                                                     goal
==================================== ============ ================== ============
slice, frames 12 to 28               38.291 mW    34.017 mW          35.0 mW
slice, whole workload                24.904 mW    20.383 mW
top with its four slices, frames 12  174.844 mW   156.272 mW         161.0 mW
to 28
top with its four slices, whole      116.497 mW   97.34 mW
workload
==================================== ============ ================== ============

The top's whole-run study counted its slices at zero, so release 1.2's
whole-run figure of the top is the sum of two studies, the top's own cells
(15.807 mW) and four slices at 20.383 mW.

The top's configuration takes the same feed points as before. At release
1.2's window power the top's worst VDD drop is 2.56 mV, against
3.71 mV for release 1.1 at its whole-run power, within the top's 12 mV share
in both. Both levels together drop 3.27 mV on VDD, against 4.37 mV
for release 1.1 at its whole-run power. The top's average drop rose with its
power, from 0.130 mV to 0.145 mV, while its worst point, among the
top's own cells, fell with their current. The worst current density of the
top fell from 32.7% to 15.3% of the kit's limit, and the slice's from 13.6%
to 11.8%. The worst drop and density of both releases lie in one pocket of
the grid, beside the west edge of coefficient SRAM set 1. Its TopMetal1
stripe, at x = 2,309 um from y = 1,111 to 1,240 um, lies between two VDD
straps of the pattern above (y = 1,096.2 and 1,247.4 um), so no crossing
feeds it. The grid and the feed points are the same in both releases, and
the spot follows the current of the few cells placed there (release record
2026-12-26-release-1.2, section "Drop and current density at the top"). An
extra crossing over that stripe would take the pocket off the rails, but
the block does not ask for one, since the drop stays well within its share.
The analysis with a quarter of the feed points was run on release 1.0 after
the kit update only.

Timed from release 1.2's hand-off files alone, the top gives func setup at
the slow corner of +0.804 ns against sign-off's +0.772 ns,
within 0.032 ns (run 2026-12-26-release-1.2).

Spare cells and the metal-only ECO (release 1.3)
------------------------------------------------

Release 1.3 is release 1.2 with spare cells in the layout of both levels,
built by ``make GRADE=130sp``, and a first change of function made on those
spares in metal alone: register IRQ_MASK at 0x024 (interface specification,
section "Interrupt mask"). The chip takes the ECO's top,
``chn_top_130sp_meco``, which ``make handoff-130sp`` hands off into
``build/130sp_meco/handoff`` with the same files as above. Its slices are
the base slices, with the base's GDS. Release 1.2's function, period, port
budgets, die, L outline, pins, 19 SRAMs, clocks, resets and feed points
apply as they stand, and the only change at the ports is the register's
answer at 0x024 (OKAY instead of SLVERR). A driver written for release 1.2
never writes 0x024, so it runs unchanged with MASK_ALL at 0.

The spare clusters (design specification, section "Spare cells and
metal-only changes (release 1.3)") sit in the standard-cell area of each
level and stay out of channels A, B and C, strips E and E', SRAM halos and
the slice's keep-outs, so nothing that the chip places or routes beside the
block meets them. Figures are from the builds that the runs with
``--record`` judged (run 2026-12-26-release-1.3-base):

============================ ===================== =====================
figure                       slice                 top
============================ ===================== =====================
clusters                     23, all ``clk``       22, 4 of them
                                                   ``axi_clk``
spare cells, area            357, 5,224 um2        338, 4,946 um2
share of standard cells      1.64%                 2.40%
farthest register from a     139.7 um              133.1 um, and 32
cluster                                            registers in strips E
                                                   and E' as the stated
                                                   exception
============================ ===================== =====================

Each spare flip-flop joins its domain's scan chain, so the chains grow by
the spares. The chain lengths of release 1.3, counted by the scan-shift
check through every chain, are:

==================== ========================== ==========================
chain                release 1.2                release 1.3
==================== ========================== ==========================
slice, 0 to 3        562, 563, 563, 563         567, 567, 569, 571
top, 0 to 3 (with    2,648, 2,652, 2,652,       2,676, 2,672, 2,679,
the four slices)     2,653                      2,688
top, 4 (``axi_clk``) 101                        105
==================== ========================== ==========================

The spare gates take ``test_mode`` as their enable and ``scan_en`` as their
test enable, so their flip-flops are not clocked in function and shift and
capture in test. A tester's patterns for release 1.2 do not fit release 1.3,
whose chains are longer. The ECO keeps every chain, since the spare
flip-flop that became MASK_ALL stays in chain 4.

The hand-off LEF of release 1.3's ECO top has release 1.2's size, 3,102.72 x
3,281.04 um, and the same 267 pins with the same layers and shapes. The
antenna figures of 107 pins differ, since the wiring behind them changed
(run 2026-12-26-release-1.3). Timed from the ECO's hand-off files alone, the
top gives func setup at the slow corner of +0.702 ns against sign-off's
+0.731 ns, and hold at the fast corner of +0.071 ns against +0.068 ns (same
run). Power over frames 12 to 28 is 34.301 mW a slice and 157.514 mW for the
top with its slices, against release 1.2's 34.017 and 156.272 mW, and the
summed static drop is 3.85 mV on VDD and 2.01 mV on VSS.

Half-rate derivative (release 1.4)
----------------------------------

Release 1.4 is the block for a derivative chip that carries half-rate
beams: one MAC lane per slice, at most one sample every 12 cycles per beam
and 768-cycle frames, at release 1.0's clocks of 115 MHz and 57.5 MHz (the
interface specification, section Half-rate derivative (release 1.4)). Its
top is ``chn_top_half``, built by ``make GRADE=half``, and ``make
handoff-half`` writes its hand-off views into ``build/half/handoff`` with
the same files as above. It does not take the place of releases 1.0 to 1.3
in their chip. Its slices are shorter, so its L is lower, and the derivative
chip's channel switch takes the northeast quarter of the new bounding box.

Outline and notch
~~~~~~~~~~~~~~~~~

==================== ==================================================== ==========================
item                 release 1.4                                          release 1.0 to 1.3
==================== ==================================================== ==========================
bounding box         3,102.72 x 2,952.18 um, 9.160 mm2                    3,102.72 x 3,281.04 um
notch, the channel   x = 1,551.36 to 3,102.72 um, y = 1,475.88 to         1,551.36 x 1,640.52 um
switch's quarter     2,952.18 um: 1,551.36 x 1,476.30 um, 2.290 mm2       from (1,551.36, 1,640.52)
L (die area)         6.870 mm2                                            7.635 mm2
slices               1,480.8 x 937.44 um, slices 0 and 1 at x = 20.16     1,480.8 x 1,047.06 um
                     um, y = 1,984.5 and 1,007.16 um (MX), slice 2 at
                     (20.16, 29.82) um and slice 3 at (1,532.16,
                     29.82) um (R0)
==================== ==================================================== ==========================

The die is the L with the corners (0, 0), (3,102.72, 0),
(3,102.72, 1,475.88), (1,551.36, 1,475.88), (1,551.36, 2,952.18) and
(0, 2,952.18) um. Nothing of the block is drawn in the notch, and the LEF
gives the L by its overlap layer and blockages as above, so a floorplanner
that reads the size alone must be told that the quarter from
(1,551.36, 1,475.88) um is free for the switch.

The switch abuts the notch's south edge, y = 1,475.88 um, where the merged
output leaves. The 42 ``out_*`` pins lie on Metal2, 0.2 x 1.0 um, 0.96 um
apart, in the order ``out_data[0]`` to ``out_data[31]``, ``out_tag[0]`` to
``out_tag[7]``, ``out_valid``, ``out_ready``, with centres from x = 1,557.12
to 1,596.48 um, so they lie within 46 um of the notch's inner
corner. They stop 0.22 um short of the edge (centres at y = 1,475.16 um),
and the switch's wires must reach them that far inside the outline. The
3.1 ns budgets of ``out_*`` and ``out_ready`` assume that the switch
abuts this edge.

Pins
~~~~

The block has release 1.0's 267 pins on the same edges and layers. Only
their places along the edges follow the new slices:

================================== ==================================================
interface                          place
================================== ==================================================
``smp0_*``                         west edge, y = 2,414.2 to 2,474.6 um, Metal3
``smp1_*``                         west edge, y = 1,436.8 to 1,497.3 um, Metal3
``smp2_*``                         west edge, y = 477.1 to 537.6 um, Metal3
``smp3_*``                         west edge in the south margin under slice 2,
                                   y = 2.9 to 23.1 um, Metal3
``out_*``                          south edge of the notch, x = 1,557.12 to
                                   1,596.48 um, Metal2
``clk``, ``axi_clk``, resets,      south edge under strip E', x = 3,023.04 to
``test_mode``, scan, ``irq``,      3,081.60 um, 0.48 um apart, alternately Metal2
``s_axi_*``                        and Metal4
supplies (VDD, VSS)                TopMetal1 stripes over the whole L
================================== ==================================================

Supply stripes and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TopMetal1 stripes are 3.0 um wide and run north to south at the slices'
pitch of 75.6 um, VDD at x = 10.44 + 75.6 k um and VSS at x = 48.24 + 75.6 k
um from the die's west edge, as in release 1.0. Slice 3 stands twenty
pitches (1,512.0 um) east of slice 2, so the top's stripes continue those of
all four slices. The three VSS stripes off the pitch stay at x = 3.92,
1,511.00 and 1,515.56 um, and two short VDD stripes beside the coefficient
SRAMs (x = 1,875.8 and 2,309.0 um) are each crossed by one VDD strap.
Nothing of the block is drawn on TopMetal2.

The chip's TopMetal2 straps are laid out as in Power above, one VDD and one
VSS strap in every 151.2 um, with a 1 x 5 via array wherever a strap crosses
a stripe of its own net. Over the derivative's L these are 622 crossings for VDD
and 625 for VSS (``flow/chn_top/feed_points.py`` on the first final DEF of
the derivative), which the sign-off's drop analysis takes as its supplies.
Over the power window the static drop of slice and top together is 1.30 mV
on VDD and 1.39 mV on VSS, and the worst current density 14.2% of the kit's
limit in the slice and 9.5% at the top (run 2026-12-26-half-first-pass).

SRAMs, clocks and spares
~~~~~~~~~~~~~~~~~~~~~~~~

The block holds 15 SRAMs, against 19 in releases 1.0 to 1.3: in each slice
one 2P 1024x32 for the branch state and two 2P 256x32 for the FFT frames,
and at the top two 1P 256x32 for the coefficients and one 1P 256x16 for the
gains.

``clk`` runs at up to 115 MHz and ``axi_clk`` is its divide-by-two, as in
release 1.0. The slices leave reset with the top's core logic, as in
release 1.0, and IRQ_MASK at 0x024 is part of the RTL, so a driver written
for release 1.0 runs unchanged with MASK_ALL at 0.

Spare clusters stand in both levels, out of the channels, strips, SRAM
halos and the slice's keep-outs: 23 in each slice and 23 at the top, 5 of
them on ``axi_clk`` (run 2026-12-26-half-first-pass). Their flip-flops sit
in the scan chains. The slice's four chains hold 488, 487, 492 and 489
flip-flops, and the top's chains 2,357, 2,351, 2,372, 2,360 and 107 with the
slices in them.

Over frames 12 to 28 of the workload the slice takes 16.235 mW and the top
with its four slices 77.777 mW. The hand-off views (``make handoff-half``)
time the top within 0.040 ns of the sign-off run.
