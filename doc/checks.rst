Own checks
==========

The sign-off command judges timing per level, the electrical limits, the
layout, the power grid and the decks. A few targets of the specification lie
outside what it measures, and these are held by the project's own short scripts in
``checks/``. Each has a make target, and ``make own-checks`` runs the nine below,
reports each result and fails if any of them failed. ``make signoff`` runs
them after the sign-off runs of both levels.

The checks rebuild nothing. They read what synthesis leaves in
``build/chn_slice/synth`` and ``build/chn_top/synth``, and what the sign-off
runs leave in ``build/signoff/chn_slice`` and ``build/signoff/chn_top``
(``layout/final.v``, ``layout/final.def``, ``parasitics/CORNER.spef``,
``ir/NET.current.csv`` and ``report.json``). A check that cannot run fails:
a missing file, report section or figure, a line that cannot be read, a tool
run that does not finish and a result that cannot be decided all end with
``FAIL`` and a non-zero exit. Work files go to ``build/checks``. The tool
commands (cell models, the simulator, the layout tools' shell) come from
``tools/tools.mk``, and timing runs take three threads.

=================== ============================ ============================================ ==========================
target              script                       limit                                        input
=================== ============================ ============================================ ==========================
``scan-shift``      ``scan_shift.py``            every chain shifts out after exactly its     final netlists of both
                                                 length, every scan flip-flop on a chain      levels
``x-after-reset``   ``x_after_reset_tb.sv``      no control output unknown at a clock edge    RTL of ``chn_top``
                                                 once reset has acted
``butterfly-loop``  ``butterfly_loop.py``        7 clock edges, read address to write-back    synthesized slice
``coef-broadcast``  ``coef_broadcast.py``        5 clock edges to each slice's coefficient    synthesized top and slice
                                                 register, equal in all four
``ir-split``        ``ir_split.py``              slice and top drop together at most 36 mV    both sign-off reports
                                                 per rail
``current-density`` ``current_density.py``       the kit's DC current limits                  final DEF and IR currents
                                                                                              of both levels
``topmetal2``       ``topmetal2.py``             no shape on TopMetal2                        GDS of both levels
``clock-slew``      ``clock_slew.py``            the SDC's clock-path slew limit, where one   final netlists and
                                                 is set                                       parasitics of both levels
``flat-timing``     ``flat_timing.py``           no negative setup or hold slack, flat        final netlists and
                                                                                              parasitics of both levels
=================== ============================ ============================================ ==========================

The 7 and 5 edges are the targets of the design specification (sections FFT
and Coefficient store and broadcast), and 36 mV is its static drop limit
(section IR drop budget).

Spare inventory
---------------

``make spare-inventory LEVEL=chn_slice`` (or ``chn_top``) lists the spares of
a level's final DEF by master and role with their area, their share of the
standard-cell area (fill, decap and antenna diodes left out) and the
utilization with and without them. It fails on a banned spare, a spare cell
in a channel, strip, SRAM halo, blockage or pin-edge band, a register more
than 150 um from every cluster centre, a cluster without one tie-low and one
tie-high cell, a spare input that floats or is off its cluster's tie nets, a
spare clock gate whose enable does not come from ``test_mode`` and a share
outside 1.0 to 2.5%. The slices' reset registers in strips E and E' are the
stated exception and are listed apart. ``make spare-inventory-bad`` (in CI)
sees it fail on a banned spare and on a cluster in channel A, on a small
generated level, and pass on the same level without those faults.

The half-rate derivative's clusters are smaller and its clock gates hang on
leaves of the built tree, so its inventory takes three options from the
derivative's settings: the cluster content (two NAND2, one NOR2, two
inverters, a multiplexer, an AND-OR-invert gate and a delay gate besides the
clock gate, the flip-flop and the tie cells), a share range of 0 to 2.5%
because the reach alone sets the count, and ``--gate-clock leaf``. With it,
each spare gate's clock must be a net that one tree buffer or inverter drives,
with at most the kit's 8 loads, traced back through the tree to ``clk`` or
``axi_clk`` with the clock's polarity. ``make spare-inventory-bad`` also runs
the good generated level with this option, whose gates hang on the root
clock, and requires the failure "CLK is on clk, which no tree buffer drives".

Derivative's clock latency with and without spares
---------------------------------------------------

``make GRADE=half half-spare-latency HALF_PLAIN=DIR`` extracts the final
database of each level at the slow corner and reads the late rising clock
arrival at every own register (spare flip-flops, SRAM and slice pins left
out), once for this build and once for the same commit built with
``HALF_SPARES=0`` in another clone, whose ``build/half`` folder DIR names. It
prints the mean, earliest, latest and spread per clock and the change. It is a
study and not a check: it fails only on a missing database or an unparsed
arrival line.

Derivative's feed points
------------------------

``make GRADE=half half-feeds`` fails unless ``signoff/chn_top_half.feeds.toml``
is what ``flow/chn_top/feed_points.py`` writes from the derivative top's final
DEF, so that the drop analysis feeds the layout that is signed off.

Reset crossings
---------------

``make rdc-check`` reads the top's RTL of release 1.3.1 and of the derivative
in Yosys in functional mode (``test_mode`` and ``scan_en`` 0), with the
slices, the SRAM macros and the clock gate cell as black boxes, and
``checks/reset_crossings.py`` classifies every register by its clock and by
the reset that clears it asynchronously (core, AXI, or both together). Every
combinational path from such a register, or from a reset pin, to a register
input, a black-box input or an output of the other domain fails unless the
sink is cleared by the same reset or is the first stage of a
``chn_level_sync`` or ``chn_sample_sync``. A register, clock or reset that
cannot be classified fails the check. ``make rdc-check-bad`` must see it fail
on release 1.3's and release 1.0's RTL, with each known crossing among the
faults (88 and 86). Paths within one domain are counted and not judged.

Clock lead and lag
------------------

``make clock-lead-lag`` reads a top's sign-off layout, parasitics and
Liberty at each corner, times the paths between ``axi_clk`` and ``clk`` in
both directions with the sign-off constraints, and gives the skew of
``axi_clk`` against ``clk`` at the pins that they leave: a late ``axi_clk``
is limited by the setup slack from ``axi_clk`` and the hold slack into it, an
early one by the other two. The integration notes carry the figures.
``make clock-lead-lag-bad`` must see the summary fail on a corner that lacks
a check and on a negative slack.

Scan shift
----------

The chains are first traced in the netlist. From each ``scan_in`` bit the
trace follows buffers, inverters and delay cells to the next scan input
(``SCD``), continues from that flip-flop's output, passes the lockup latch
and ends at a ``scan_out`` bit. At the top it enters each slice at its
``scan_in`` pin and follows the slice's own netlist to its ``scan_out`` pin,
so chains 0 to 3 count the flip-flops of all four slices. A fork, a dead end,
a loop or a chain that ends on another ``scan_out`` bit fails.

The script then writes a testbench, and the simulator runs it in four states
with cell models written from the typical Liberty, the clock gate model in
``checks/clock_gate.v`` (the Liberty-derived models leave that cell out) and
port-only SRAMs, since no SRAM is on a chain. ``scan_en``, ``test_mode`` and
the resets are held high, ``clk`` and ``axi_clk`` run together at 40 ns, and a
pattern of random bits and short runs of equal bits is shifted into every
chain for its length plus 200 cycles. Every flip-flop starts unknown, so the
first known bit at a ``scan_out`` pin shows the chain's length. The check
fails unless that length equals the traced one, every later bit equals the
bit shifted in (inverted where the chain inverts), every scan flip-flop is on
a chain and every flip-flop has a scan input.

Seen to fail:

* a copy of the routed slice netlist with one ``SCD`` tied low: the trace
  stops at the flip-flop before it;
* a copy of the slice netlist with the test enable of the FFT clock gate tied
  low: chains 0 and 1 emerged after 602 and 587 cycles instead of 558 and
  559, with 74 and 82 wrong bits.

Four-state run after reset
--------------------------

``x_after_reset_tb.sv`` runs ``chn_top``'s RTL in the simulator with the
kit's SRAM models, in which the memories power up unknown. Both resets are
low from the start for eight ``clk`` cycles. Software then writes the 256
shadow coefficient words, swaps sets and waits until SWAP_PENDING reads 0,
writes all 256 gains, enables every interrupt and sets BEAM_EN. The gains
must be written before a beam is enabled, because the gain SRAM holds unknown
words until then. All four beams then deliver a sample every six cycles for
ten frames, with ``out_ready`` low in one cycle in sixteen.

From the third ``axi_clk`` edge inside the reset, every rising edge of
``clk`` (and so every edge of ``axi_clk``) checks ``out_valid``, ``irq``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid``. The slices' ``chan_valid`` is internal to the top and shows
through ``out_valid``. The run fails if any check sees an unknown value, or if
no output word was transferred, since such a run would prove little.

Seen to fail:

* a copy of ``chn_merger.sv`` whose reset leaves ``out_valid`` as it is: 11
  unknown checks around the reset;
* a copy of the testbench that skips the gain writes: 2,840 unknown checks
  on ``out_valid`` and no word transferred.

Butterfly loop
--------------

The slice's synthesized netlist is read as a graph of nets, in which logic
costs nothing and a flip-flop, or an SRAM from its address to its read data,
costs one register stage. The read address registers are those that reach
``A_ADDR`` of the two FFT SRAMs through logic alone. From the ``A_DOUT`` pins,
the walk finds the least number of register stages to each ``B_DIN`` pin of
either SRAM. The loop is that number for the slowest pin, plus the edge at
which the SRAM captures the read address and the edge at which it captures
the write. Every write data pin must be reached. The operands' residue bits
feed only the compare, and reach write data only through control, so they
are not held to a path of their own.

Seen to fail: a copy of the netlist with one extra flip-flop in front of a
``B_DIN`` pin gave 8 edges.

Coefficient broadcast
---------------------

The walk of the butterfly loop runs over the top's synthesized netlist from
the outputs of the coefficient address register (``u_coef_store.word``) to the
``coef_`` pins of each slice instance, with the coefficient SRAMs counted as
one stage. The slice's own netlist then gives the first register behind each
``coef_`` pin, which adds one edge. All 37 ``coef_`` pins of a slice must
arrive after the same number of edges, each pin after the same number in all
four slices, and none after more than 5. The address register must also reach
the SRAMs' address through logic alone.

Seen to fail: a copy of the top netlist with slice 2's ``coef_first`` taken
from the launch register, past its flight register, gave 4 edges on that pin
and 5 on the others.

IR split
--------

The slice takes 24 mV of the limit and the top 12 mV (design specification,
section IR drop budget), and their drops add. The script reads the ``ir``
check of both sign-off reports, takes the drop of each rail from its
``drop/NET`` item, and adds the two levels rail by rail. It fails when a
report, its ``ir`` check or a rail's drop is missing, when an item is in
error, when the two levels analyse different rails, and when a sum exceeds
36 mV.

Seen to fail: copies of the reports with the top's VDD drop raised to 31 mV
(37.4 mV in all), with the top's VSS item in error, and with no ``ir`` check.

Current density
---------------

Sign-off writes the current of every grid segment and via of each supply net
to ``ir/NET.current.csv`` and does not judge it. ``grid_shapes.tcl`` reads the
final DEF in the layout tools' shell and lists the stripes, rails, via arrays
with their number of cuts, block pins and the supply pins of macros and
cells. Each segment on one layer is judged at the narrowest metal along it,
measured across its main direction, where the grid's shapes cover it. The
solver also joins nodes inside cell pins, sometimes on a slant, and a segment
that only the cell pins cover is listed apart as ``Metal1 pins`` and judged at
their width. A segment between two layers is matched to the nearest via array
of the cut layer between them, within 3 um, and its current is shared by the
array's cuts.

The limits are the technology LEF's ``DCCURRENTDENSITY AVERAGE``, in mA per um
of width on routing layers and in mA per cut on cut layers, as the design
specification's slice power grid section uses them. The check fails on a
segment or via over its limit, a segment that matches no shape, a supply net
of the DEF without its current file, and a LEF limit given as a table.

Seen to fail, on an IR run of the slice's clock-tree database made for the
purpose with the solver's default power (60 mW):

* the run as it came failed on 57 segments, Metal1 rails next to via stacks
  at up to 1.69 mA/um and cell pins at 2.0 mA/um;
* a copy with every current scaled to 0.4 passed, at 80% of the Metal1 limit;
* that copy with one TopVia1 stack raised to 5 mA failed at 1.67 mA per cut;
* that copy without ``VSS.current.csv`` failed as a missing input.

The same IR run on the routed slice failed on 27 segments, at up to
1.15 mA/um on a Metal1 rail and 1.54 mA/um in cell pins, all in one patch of
the logic band near (870, 280) um. This is worth watching in the sign-off
run: the rails next to the via stacks there carry far more than the 38 uA per
rail of the grid estimate.

TopMetal2
---------

``topmetal2.py`` opens the slice's and the top's GDS with KLayout, takes the
layer number of TopMetal2 from the kit's KLayout layer map (134), and counts
shapes on every datatype of it through the whole hierarchy, SRAMs and cells
included. The top's GDS must be the merged one, so its ``chn_slice`` cell must
hold shapes, or the slices' own TopMetal2 would go unseen.

Seen to fail: a copy of the routed slice GDS with a 60 x 5 um box on 134/0, a
merged test top with TopMetal2 in a cell master (6,076 shapes), and a top whose
``chn_slice`` cell is empty.

Clock-path slew
---------------

The slew on clock paths is measured only where an SDC in ``constraints/`` sets
``set_max_transition -clock_path``. No SDC sets it at present, so
``clock-slew`` prints ``NOT APPLICABLE`` for both levels and passes, without
reading any layout.

Once an SDC sets such a limit, each level is timed in every mode at the slow,
typical and fast corners, from its final netlist and that corner's
parasitics, with the SDC read as sign-off reads it and clocks propagated. The
limits are recorded as the SDC sets them, and the slew is read at every pin of
the clock network: buffers, inverters, clock gates, muxes and the clock pins
of registers and SRAMs. At the top the slices are timed by their Liberty
views. The check fails on a pin over its limit, a limit that binds no pin, or
a run that does not finish.

Seen to fail: a copy of the slice's functional SDC with a limit of 0.15 ns on
``clk``, on the routed slice, had 23 pins over at the slow corner (worst
0.163 ns at a leaf buffer's input). With 0.5 ns it passed.

Flat timing
-----------

Sign-off times the top with the slices as Liberty views, so paths that cross
a slice boundary are seen only through the views. ``flat_timing.py`` runs
``flat_timing.tcl`` in the layout tools' shell, which reads the slice's final
netlist and then the top's, links the top, reads the top's parasitics and the
slice's once for each slice instance (``read_spef -path``), and reads the
top's SDC as sign-off does: from the project root, with the tree built,
clocks propagated, on-chip variation and the recovery, removal and gating
checks on. It runs both modes at the slow and fast corners and fails on a
negative setup or hold slack (recovery and removal included), on a loaded net
that has no parasitics and is not tied to a constant, on fewer than four
slices, and on a run that does not finish. The worst paths of each run are
kept in ``build/checks/flat_timing``, followed by the resets' recovery
endpoints, worst first, and the worst recovery path into each slice through
its ``rst_n``, since the release of the core reset crosses both levels.

Seen to fail: a copy of the slice's parasitics with twenty times the capacitance
gave -67.6 ns of setup slack. The top's clock-tree netlist with estimated
wires, linked with the routed slice, also failed hold at the fast corner
(-0.17 ns, a removal check in the top's AXI reset path before hold repair).

No banned cell
--------------

After the kit update, ``checks/banned_cells.py`` reads the final netlists of
both levels from their ECO sign-off runs and counts the instances of each
cell that the update bans (the list that ``eco/kit_update.py`` writes with
the updated kit). Any instance fails, as do a missing netlist, an empty ban
list and a netlist in which no instance is found.

Seen to fail: the frozen netlists, which hold 1,590 ``sg13g2_buf_1``, 1,939
``sg13g2_inv_1``, 2,125 ``sg13g2_sdfrbpq_1`` and 42 long delay gates in the
slice, and 1,365, 1,332, 1,693 and 25 at the top.

``make eco-checks`` runs every check above on the ECO's sign-off files
(``build/signoff/chn_slice_eco`` and ``build/signoff/chn_top_eco``) and then
this one. The checks that read synthesized netlists or the RTL give the same
result as before, because the ECO changes neither.

Hand-off timing
---------------

Chip integration times the top from the hand-off views alone, so the views
must time it as sign-off does. ``handoff_timing.tcl`` runs in a fresh session
of the timer for each mode at the slow and fast corners (``make
handoff-timing``). It reads the hand-off netlist, the corner's SPEF and the
mode's SDC for that corner from ``build/handoff``, the slice's Liberty view of
the corner, and the kit's and the SRAMs' Liberty, and nothing of the sign-off
command. It sets on-chip variation and the recovery, removal and gating
checks, which are settings of the timer and not of an SDC. The functional
setup slack at the slow corner and the hold slack at the fast corner must lie
within 2% of the clk period (0.174 ns) of the figures in the ECO's sign-off
report. The check also fails on an ideal clock, on a derate missing from the
SDC or under 5%, on a loaded net without parasitics, on a clk period that
differs from sign-off's, and on a figure that cannot be read. The shift
mode's figures are printed for information.

Seen to fail, on copies of the hand-off files: an SDC with a period of 8 ns
(setup 0.549 ns against 1.111, and the period fault), a missing fast-corner
SPEF, an SDC without its derates, one with a late net derate of 1.02, one
without ``set_propagated_clock`` (the clock is ideal), and a sign-off report
without the slack figures.

Results
-------

On the build of the release (run ``2026-12-25-release``), after the whole
sign-off runs of both levels on that build, frozen design:

================== ==================================================================
check              result
================== ==================================================================
scan-shift         pass. Slice chains of 558, 559, 559 and 559 flip-flops (2,235);
                   top chains of 2,631, 2,635, 2,635 and 2,636 through the four
                   slices and a chain 4 of 101, all 10,638 chained
x-after-reset      pass: 10,280 edges checked, 1,792 words transferred
butterfly-loop     pass: 5 register stages to all 64 write data pins, 7 edges
coef-broadcast     pass: 5 edges on all 37 pins of all four slices
ir-split           pass: VDD 0.56 + 3.55 = 4.11 mV, VSS 0.64 + 1.05 = 1.69 mV
                   against 36 mV
current-density    pass: worst 10.3% of the limit in the slice (Metal1 pins),
                   the top's worst 21.7% (a Metal1 rail by the channel
                   between the coefficient SRAMs)
topmetal2          pass: no shape in the slice GDS nor in the merged top GDS
clock-slew         not applicable: no SDC sets a clock-path limit
flat-timing        pass: func setup +0.899 ns slow, hold +0.051 ns fast; shift
                   +8.309 ns and +0.051 ns
================== ==================================================================

The same checks on the ECO's files passed too, with IR split VDD 0.68 + 3.77
mV and VSS 0.56 + 1.06 mV, current density 11.3% (slice) and 23.1% (top),
and flat timing +0.838 and +0.036 ns; the ban check found no banned cell,
and the hand-off timing came within 0.019 ns of sign-off in every mode and
corner.

The slice's current-density result replaces the trial run named above, which
drew about three times the workload's current.

130 MHz grade
-------------

``make GRADE=130 own-checks banned-cells`` runs the same checks on the
grade's synthesis and sign-off files (``build/signoff/chn_slice_130`` and
``build/signoff/chn_top_130``), with the grade's constraints and the updated
kit, into ``build/130/checks``. ``make signoff-130`` runs them after the
grade's sign-off runs. Three targets of the grade's own stand beside them:

========================== ====================================== ===============================================
target                     what it holds                          seen to fail
========================== ====================================== ===============================================
``grade-residue-test``     every sum bit of the grade's butterfly on a copy whose compared residue is formed from
                           and MAC lane flipped after the adder   the operands (``tests/cases/grade_130``), which
                           is seen by the residue check           the target requires to fail
``grade-unit-equivalence`` the grade's butterfly equals release   on a copy with one output bit inverted
                           1.0's on every output but
                           ``mismatch``, register by register
``grade-skew``             the clock spread of each level's own   reports only; it fails when a run's files are
                           registers at the slow corner, with     missing
                           the earliest and latest register
========================== ====================================== ===============================================

Release 1.2
-----------

``make GRADE=130lp own-checks banned-cells gatesim-test-mode`` runs the same
checks on release 1.2's files into ``build/130lp/checks``, and scan shift
passes through every chain of the gated netlists, since every gate takes
``scan_en``. The power revision adds these targets:

=========================== ====================================== ===============================================
target                      what it holds                          seen to fail
=========================== ====================================== ===============================================
``lp-port-proofs``          each module that release 1.2's enables ``lp-port-proofs-bad``: a copy of each module
                            change equals release 1.1's at its     with one enable wrong, and every proof must
                            ports, from reset, registers free      fail
``duty-130``,               each register group's load duty over   ``duty-130-bad``: a group that matches nothing,
``duty-130lp``              the window, on release 1.1's and       a flip-flop in two groups, a window past the
                            release 1.2's RTL                      dump and a clock that never toggles
``lp-gate-openings``        no gate opens more often than its      ``lp-gate-openings-bad``: a MAC lane gate held
                            group's duty plus 0.2 over a frame     open, which the count must fail alone
``lp-gate-openings-all``    every gate held open in turn is caught reports; fails when a gate is missed
                            by the count or the testbench
``power-window-130``        release 1.1's power over the window by the split refuses a run whose classes do not
                            class, unit and group                  add up to the report's power within 0.5%
``decks-130``,              the kit's extra DRC rules on release   a run passes only with its drc line passed
``decks-130-merged``        1.1's slice and top
=========================== ====================================== ===============================================
