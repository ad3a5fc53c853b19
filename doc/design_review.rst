Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Rows 1 to 10 are the findings of the first round, rows 11 to 14 the
cases of the second round, which checked the backlog, swap, reset and enable
rules that the first round's fixes had added. Every fix is in the design
specification and, where it shows at the ports, in the interface
specification. Runs named in the last column are those of the testbench
unless a run record is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At start-up the taps of frame 0 to 6 read branch-state words that
       were never written. Their residues match one time in four, so those
       frames are flagged with interrupts and the slice falls behind. In
       four-state simulation the unknown value reaches ``irq``.
     - serious
     - Frames written since the start are counted, and a tap in a frame not
       written reads zero with residue 0.
     - ``workload`` (no recompute, flag or interrupt before the first
       injection). Random SRAM contents only in the netlist runs. The
       four-state simulation after reset is not written yet.
   * - 2
     - Slice events are one-cycle pulses on ``clk``, but the sticky bits and
       counters sat on ``axi_clk``, which misses every pulse on the other
       edge. A flagged frame could raise no interrupt.
     - serious
     - Sticky bits and counters in the core domain, read through the
       handover. ``irq`` registered on ``axi_clk`` from them.
     - ``events``
   * - 3
     - The gain multiply repeated on a mismatch with no exit. A word
       corrupted in the FFT buffer failed every repeat, the merger stopped
       and all four beams overran.
     - serious
     - One repeat. A second mismatch delivers the word, counts it and sets
       GAIN_ERROR.
     - ``gain``
   * - 4
     - The merger took frame n of every beam before frame n + 1 of any. A
       disabled or late beam stalled the others until they lost samples, and
       after an overrun the beams stayed misaligned.
     - serious
     - Beams in turn, one whole frame per turn, passing over a beam with no
       finished frame. ``out_tag`` names beam and channel, and beams are not
       aligned.
     - ``beams``, ``backlog``
   * - 5
     - The toggle handover was reset per domain. An AXI reset alone made the
       core execute a request built from reset values, and a core reset
       alone replayed the last request or dropped an accepted write. A core
       reset also sent the set select to a set that may never have been
       loaded.
     - serious
     - Each receiving copy is loaded from its source while either domain is
       in reset. READY stays low for core-domain addresses during a core
       reset. The set select lives in the AXI domain.
     - ``resets``, ``reset_sweep``
   * - 6
     - A swap waited only for pending recomputes. An FFT mismatch found after
       the next word 0 made frame n recompute with the new set while frame
       n + 1 kept the old one.
     - serious
     - Each frame keeps its set. The slices drain before the swap, which
       takes effect at the next word 0.
     - ``swap``
   * - 7
     - Channel C carried slice 2's interface, slice 3's samples, scan links
       and the clock, reset, test and scan ports: 133 signals, 80% of its
       166 tracks, where the kit update's capacitance rise lands.
     - serious
     - Clock, reset, test and scan ports enter at the south edge under strip
       E'. The ``coef_`` pins move to the slice's north edge at its east
       corner.
     - Channel track count (``checks/channel_tracks.py``) and the global-route
       congestion map at the top's placement. Run 2026-12-25-top-channel-c:
       channel C at 45% of its tracks on the slice's placed abstract.
   * - 8
     - A butterfly can overflow 14 bits after halving (full scale at a
       45-degree twiddle gives 9,887). The wrap came after the compare, the
       residue was regenerated from the wrapped value and a wrong frame
       passed.
     - serious
     - Round, then saturate, then regenerate the residue, at every rounding.
       Saturations are counted.
     - ``saturate``
   * - 9
     - SRAM data inputs need about 1.0 ns of hold at the slow corner. A
       0.5 ns clock advance leaves about 0.29 ns short there, so about 260
       inputs per slice need a delay cell, and the kit update leaves only the
       shortest one.
     - minor
     - Bit masks tied high, rows along the SRAM pin edges kept for delay
       cells, and the delay-cell swap planned for the ECO.
     - Hold at both corners in the slice's clock-tree run with the
       delay-cell count. Run 2026-12-25-slice-cts: +0.173 ns slow, +0.101 ns
       fast, 234 hold cells, with placement parasitics and without the clock
       advance. Not yet checked after routing.
   * - 10
     - One of the 16 frame slots is always being written, so a recompute
       8 frames behind read a frame that the input was overwriting.
     - minor
     - A backlog limit, beyond which the incoming frame is dropped and
       counted as an overrun (replaced by row 11).
     - ``backlog``
   * - 11
     - With the lag measured from the frame being filtered, a recompute 7
       frames behind read tap frames that input frame n + 9 had overwritten,
       and a wrong frame passed its check.
     - serious
     - The lag counts from the oldest open frame. Input frame m is accepted
       only if m <= oldest_open + 8, else dropped as an overrun.
     - ``backlog``
   * - 12
     - Coefficient writes while a swap was pending wrote into the set about
       to come into use, or into the set in use.
     - serious
     - From the request until the swap takes effect, shadow-set accesses and
       further swap requests are held off. SWAP_PENDING is readable.
     - ``swap``
   * - 13
     - A core reset during an accepted AXI access left the master without a
       response.
     - serious
     - The AXI side ends the access with SLVERR, exactly once, and records
       the reset so that a minimum-length pulse is not missed.
     - ``resets``, ``reset_sweep``
   * - 14
     - Disabling a slice in traffic could block every beam or deliver a
       frame of zeros.
     - serious
     - On disable the partial input frame is discarded and every started
       frame finishes, recomputes and output included. A new enable, and
       the frame count, take effect only when the slice is idle.
     - ``beams``

Speed grade of 130 MHz
----------------------

The grade's plan was reviewed in one round before its design work,
independently of its writing, from the requirements, the design
specification with the grade's section, the grade's locked limits and
release 1.0's measured figures. Ordinary operation, limits, mode changes
and the budgets were worked through the grade by reading. Every fix is in the
design specification, section Speed grade of 130 MHz, and the fix of G2 also
in the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The butterfly sum's residue was to be formed from the operands'
       carry-save form, to save time in stage 5. That residue equals the
       expected one whatever the adder gives. A = 1,000 and P = 2,000 give
       S = 3,000 (residue 0). A late carry that flips bit 9 gives 2,488
       (residue 1), yet the check compares 0 with 0 and passes, and stage 6
       regenerates a matching residue, so a wrong channel leaves with no
       flag.
     - serious
     - The residue comes from the adder's output bits only. The compare
       moves into stage 6 beside the rounding, from the registered bits 31:14
       and the residue of bits 13:0 taken in stage 5, with the expected
       residues registered beside them (16 flip-flops). The frame's verdict
       counts the last butterfly's mismatch at its write-back, and the loop
       stays at 7 cycles.
     - Unit residue test (``make grade-residue-test``), which sees 128 of
       128 sum-bit flips in the butterfly and 60 of 60 in the MAC lane, and
       fails as required on the copy with the residue formed from the
       operands (0 of 128). The testbench's runs with recomputes at
       7.692 ns. Mutants on the grade's RTL. The last butterfly's term in
       the verdict is covered by reasoning only, because the testbench's
       injection hits the first butterfly and all 12 runs still pass
       without that term.
   * - G2
     - Only each level's own paths were listed. Release 1.0's worst flat
       path, +0.899 ns at 8.695 ns, is the core reset's recovery check from
       the top's synchroniser through about 3.6 ns of buffers across the L
       and 2.7 ns inside slice 0. At 7.692 ns it is about -0.10 ns. The
       slice's view reads its part of it 0.22 ns better than the flat
       netlist.
     - serious
     - One reset register per slice in the top, placed beside its slice,
       set one edge after the synchronised reset is released and bypassed in
       test mode. The slices leave reset one edge later, as the interface
       specification states. The grade's slice budgets are held to flat
       timing.
     - Flat timing of the grade at both corners and modes, with the reset's
       recovery paths listed (run 2026-12-25-grade-130-signoff, worst
       recovery into the slices at least +1.201 ns, against +0.899 ns for
       release 1.0 at 8.695 ns).
       ``resets``, ``reset_sweep`` and ``test_mode`` at 7.692 ns on the RTL,
       and ``test_mode`` on both netlists in the own check
       ``gatesim-test-mode``, since the command's gate-level runs of it
       meet a fault of its simulator (``signoff/pending``).
   * - G3
     - A parameter whose default is release 1.0's logic cannot select the
       grade's logic, because the hardened slice is instantiated with no
       parameter override. The grade's top would get release 1.0's
       butterfly.
     - minor
     - Every RTL change of the grade is a patch applied to a copy of the
       RTL, a package constant included.
     - The grade's sign-off proves each level's netlist equal to the
       patched RTL. Release 1.0's rebuild gives the same GDS hashes
       (release record of release 1.1).
   * - G4
     - The top's skew, 331 ps frozen and 383 ps after the kit update, was
       put down to the slices' insertion delay. The figure counts only the
       top's own registers. Its late end is the lockup latches and its early
       end a core register (``u_core_regs.idle_seen``) behind drive-1
       buffers and inverters. At 7.692 ns the spread is 5% of the period.
     - minor
     - The grade's top tree is built for a small spread among its own
       registers first, on the updated kit, which has no drive-1 cells.
       Balancing against the slices' insertion delay is a separate step for
       the paths that cross a slice boundary.
     - The top's skew before and after (run 2026-12-25-grade-130-signoff,
       220 ps against 331 ps for release 1.0 frozen, with the lockup latches
       moved off the merger's gated clock).
   * - G5
     - On the kept die the updated kit's larger cells, each drive-1 buffer
       or inverter becoming a drive-2 cell, can push the starting
       utilization past 52%.
     - minor
     - The start is measured at the grade's first synthesis and listed as
       open with its figure if it is over 52%.
     - Floorplan check of the grade with its measured start, 52.41%, which
       is over the target and listed as open.
   * - G6
     - The plan's floorplan section still gave old outline figures (the
       slice as 1,480 x 1,130 um, the top's box as 3,120 x 3,530 um). A
       slice drawn to them fails the locked die goal by about 122,000 um2.
     - minor
     - The plan gives the built die, 1,480.8 x 1,047.06 um for the slice and
       3,102.72 x 3,281.04 um for the top's box.
     - The die_area_um2 goals in the grade's sign-off.

Review of the grade's RTL change
--------------------------------

The grade's two RTL patches change the butterfly's pipeline and add a stage
to the slices' reset, so the change was reviewed on its own, from the
requirements and the patches alone. Concrete cases were worked through the
patched RTL and two scratch simulations: release 1.0's butterfly against the
grade's over 200,000 cycles of random and extreme operands with corrupt
residues and injected faults (words and saturation equal, the new
``mismatch`` equal to the old one cycle later), and ten transforms of both
FFTs with errors in the first, middle and last butterflies (``done`` and
``done_error`` in the same cycle).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the slices' resets held inactive by ``scan_en``, a 0 shifted
       into ``slice_reset_release[k]`` makes ``slice_rst_n[k]`` low as soon
       as ``scan_en`` falls for capture, so every flip-flop of slice k is
       cleared before the capture edge and the loaded pattern is lost. A
       scan cell then controls a slice's asynchronous reset in test mode.
     - serious
     - The registers are bypassed in test mode, ``test_mode ?
       core_rst_n : slice_reset_release``, as the synchroniser is.
     - The scan shift check on both levels' netlists, the testbench's
       ``test_mode`` run on the RTL, and the own check
       ``gatesim-test-mode`` on both netlists of the top.

Power revision of the 130 MHz grade
-----------------------------------

The plan's sections on release 1.2 and on the kit's extra DRC rules were
reviewed before their design work, by working ordinary streaming, limits and
mode changes, and the budgets through them. Each row gives the test or run
that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Power over the whole workload credits the gates with the AXI set-up
       and the idle frames, cycles that a streaming payload never has, and
       the duties would come from the same run.
     - serious
     - Power and duties are taken over frames 12 to 28, the testbench's
       throughput window, in release 1.2's configurations and in study runs
       of release 1.1; the whole run is reported beside it.
     - Release 1.1 over the window, 38.291 and 174.844 mW against 24.904 and
       116.497 mW (run 2026-12-26-power-window-130); release 1.2, 34.017
       and 156.272 mW (run 2026-12-26-release-1.2-first); duties from
       ``make duty-130`` over the same window.
   * - P2
     - An ``axi_clk`` gate with an enable from the core domain has one core
       period, not two.
     - serious
     - Such an enable is timed as the single period that the clocks give,
       with no exception, and is held to 5% of the period.
     - Release 1.2 has no gate on ``axi_clk``: every gate of both levels
       takes ``clk`` (gate list in run 2026-12-26-release-1.2-first). The
       enable paths of all 124 slice gates and 12 top gates are listed by
       ``make path-classes GATES=N``, worst +2.443 ns in the routed slice
       and +2.427 ns at the top.
   * - P3
     - Groups without an RTL enable need new enables, after which their
       registers hold values that release 1.1 overwrote, so a proof against
       the patched RTL says nothing about release 1.1's ports.
     - serious
     - Each patched module is proved equal to release 1.1's at its ports
       from reset with its registers free; an undecided proof is a gap.
     - ``make lp-port-proofs`` (5 of 5 modules, in CI) and
       ``lp-port-proofs-bad`` (each proof fails on a wrong enable). The FFT
       bank word registers were left ungated, since their proof did not end
       in 30 minutes. The gated netlist is proved against the patched RTL
       with its registers free, in one direction (from any start state
       the netlist behaves as the RTL does from some start state), with
       each library clock gate taken as the enable of its flip-flops and
       ``scan_en`` held low (``make GRADE=130lp slice-equivalence``, in
       CI).
   * - P4
     - The locked goals of 20.0 and 96.0 mW had no margin and rested on
       estimates of whole-run power.
     - serious
     - The goals join the lock only after release 1.1 is measured over the
       window and gating is tried at both levels.
     - Measured split, duties and release 1.2's figures; proposed goals of
       35.0 and 161.0 mW over the window with their margins (run
       2026-12-26-release-1.2-first).
   * - P5
     - The latch-up deck had no time-out that would let it end, so no
       layout had its latch-up rules checked.
     - serious
     - The latch-up deck runs first on release 1.1's slice with a time-out
       well past 100 minutes, and its time sizes the top's run.
     - Release 1.1's slice clean in 48 minutes (latch-up 46), its top with
       black-box slices clean in 78 (run 2026-12-26-extra-drc-130). A
       first run of the merged top took the slices as black boxes again,
       because the sign-off command finds a passing slice run of the same
       GDS by itself. A second, with the slice's GDS left out of the
       configuration, was stopped by the end of its session, so the merged
       top is not checked. Release 1.0's frozen slice and release 1.2's
       slice of its first build are clean in 62 and 66 minutes (same run).
       Release 1.2's top with black-box slices and release 1.0's ECO slice
       and ECO top are clean in 132, 85 and 116 minutes (run
       2026-12-26-extra-drc-1.2). On release 1.2's merged top the main
       rules ended clean, and the extra rules, run as one flat deck, had
       not ended after 5 h 26 min, so the merged top's extra rules stay
       unchecked.
   * - P6
     - ``req_seen``, ``ack_seen`` and ``set_in_use`` must load while the
       other domain is in reset, which a gate closed by reset would stop.
     - minor
     - They stay ungated.
     - The gate list of release 1.2 (no gate on those registers) and the
       testbench's ``resets`` and ``reset_sweep`` runs on both netlists in
       the sign-off's gate-level check. No unit test of the handshake with
       one domain held in reset was written.
   * - P7
     - The slice's lockup latches hung on their chain's last clock net, which
       a gate can sit on.
     - minor
     - Lockup latches hang on the root clock net in the slice too.
     - The slice's spread among its own registers, 115 ps against 137 ps in
       release 1.1 (``make GRADE=130lp grade-skew``).
   * - P8
     - A gate held open changes no output, so a stuck-open enable survives
       the testbench.
     - minor
     - A unit test counts each gate's openings over a frame against its
       group's duty.
     - ``make lp-gate-openings`` and ``lp-gate-openings-bad`` (in CI), against
       the duties of release 1.2's RTL. Each of the 124 gates held open in
       turn is caught, 82 by the testbench and 42 by the count (``make
       lp-gate-openings-all``).

Metal-only ECO readiness
------------------------

The plan's section on release 1.3 was reviewed before its design work,
independently of its writing, from the requirements, the whole plan, the
earlier reviews, the locked testbench and the released project. Ordinary
operation, limits and mode changes, and the budgets were worked through the
spare cells and the metal-only change by reading. Every fix is in the design
specification, section "Spare cells and metal-only changes (release 1.3)",
and the fix of M2 also in the interface specification, sections "Register
map" and "Events, counters and interrupt".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The plan named ``sg13g2_sdfrbpq_1`` as the spare flip-flop, and
       inverters and a buffer without a drive strength. The updated kit bans
       ``sdfrbpq_1``, ``sdfrbp_1``, ``inv_1``, ``buf_1`` and the two longer
       delay gates. With about a hundred clusters in the four slices and the
       top, each holding such a flip-flop, inverters and a buffer, over a
       hundred banned cells would stand in the base layers, where no metal
       change can remove them, and the ban check would fail at both levels.
     - serious
     - Every spare master is a cell that release 1.2's netlists use, and
       none is banned (``inv_2``, ``buf_2``, ``dlygate4sd1_1``, and
       ``sdfrbpq_2`` for the flip-flop). The spare inventory checks every
       spare against the ban list.
     - The ban check of the spare inventory (``make spare-inventory``,
       ``checks/spare_inventory.py``) and the ban check on the base layouts
       of both levels: no banned spare or cell at either level (run
       2026-12-26-release-1.3-base).
   * - M2
     - With ``MASK_ALL`` in IRQ_ENABLE[31], a driver written for release 1.2
       that writes 0xFFFFFFFF to IRQ_ENABLE, whose unused bits the interface
       specification ignores on writes, gets no interrupt for a flagged
       frame on release 1.3 and reads back 0x8000001F. The locked testbench
       writes at most 0x1F and cannot see it.
     - serious
     - The mask has a register of its own, IRQ_MASK at 0x024, which answers
       SLVERR in release 1.2 and which the locked testbench does not probe.
     - The ECO's testbench (``eco/0002-irq-mask-bench.patch``), which writes
       0xFFFFFFFF to IRQ_ENABLE and sees ``irq`` still rise, and checks
       IRQ_MASK's set, clear, read-back and OKAY answer: 16 of 16 bench
       items pass on RTL, and the gate-level runs pass on both netlists of
       the ECO but for the command's test_mode fault, which the own
       gate-level test_mode run stands in for (run
       2026-12-26-release-1.3-base).
   * - M3
     - The change was to be tested by an extra bench, which the sign-off
       command does not count at a release. The locked testbench never sets
       the mask, so an RTL patch that drops the read-back term or masks the
       wrong signal passes the testbench, gate-level simulation and both
       equivalence proofs with ``--release``, and a mutant drawn in the new
       logic survives for certain.
     - serious
     - The test change is a patch in ``eco/`` on a copy of the locked
       testbench, which the ECO's design file names as its bench. It adds
       checks to existing runs, since the command allows twelve and all are
       taken, and removes none, so it counts at the release for the
       testbench, gate-level simulation, coverage and mutants. The release
       draw of mutants is read on the patched RTL.
     - The ECO's sign-off with ``--release`` on the patched testbench, the
       release draw of mutants read on the patched RTL, and ``make
       meco-bench-bad``, in which the patched testbench fails on copies of
       the RTL with the read-back term or the mask gate cut: both copies
       fail, and no mutant of the draw falls in the new logic (run
       2026-12-26-release-1.3-base).
   * - M4
     - The router moves neighbouring wires and clock trunks when it routes
       incrementally. Release 1.2's top has +0.073 ns of fast-corner hold
       (run 2026-12-26-release-1.2), from an AXI write-data register into a
       coefficient SRAM's data input, right beside the AXI registers that
       the change rewires. A trunk moved by more than 73 ps fails hold, and
       a metal-only change has no new cell to mend it.
     - serious
     - Every net that the change does not touch is held as special wiring
       in a scratch session, only the changed nets are routed, and their
       wiring is spliced into the database. Clock arrivals at every sink are
       compared with the base's. Spare delay gates stand in every cluster,
       with more beside the SRAM pin rows.
     - The frozen check's ``nets_rerouted`` figure, the comparison of the
       ECO's clock arrivals with the base's at every sink
       (``eco/clock_arrivals.py``), and fast-corner hold in the ECO's
       sign-off: 28 nets rerouted, arrivals within 1.6 ps at the fast
       corner, hold +0.068 ns (run 2026-12-26-release-1.3-base).
   * - M5
     - Each slice's reset register stands in strip E or E' beside its
       ``rst_n`` pin, up to about 1,100 um from any site that the plan
       allows for a cluster, so the plan's own script fails the rule that
       every register lies within about 150 um of one.
     - minor
     - The slices' reset registers in the strips are the stated exception
       to the reach.
     - The spare inventory's distance figures, with the exception listed
       (run 2026-12-26-release-1.3-base), and row M7.
   * - M6
     - Found in the build. With the spare gates' enable tied low, the
       sign-off timer takes each gate as shut in shift too, although its
       test enable is high. The 21 scan inputs behind the slice's spare
       flip-flops are then timed in no mode, and the early run fails.
     - serious
     - The spare gates take ``test_mode`` as their enable, which is 0 in
       function, so they stay shut there and open for shift and capture.
     - The early run of the placed slice (19 of 19 constrained items) and
       the scan-shift check through every chain with the spares in (run
       2026-12-26-release-1.3-base).
   * - M7
     - Found in the build. Besides the slices' reset registers, the top
       places the coefficient flight registers of slice 0 in strip E and
       some AXI request registers in strip E', up to 1,240 um from any
       site allowed for a cluster.
     - minor
     - Every register that stands in strip E or E' is the stated exception
       to the reach, and the spare inventory lists each with its distance.
       A change at one of them needs a longer wire.
     - The spare inventory of the top: 32 registers listed, 3 of them the
       slices' reset registers (run 2026-12-26-release-1.3-base).
   * - M8
     - Found in the build. The slice's spares change its timing views, so
       the top is synthesized again, and its global placement put 30 cells
       into strip E's mouth. Channel E then used 62.0% of its tracks, over
       the limit of 60%.
     - serious
     - A soft blockage over the first 400 um of strip E during placement.
     - The channel check at global route (53.4%) and the top's sign-off
       (run 2026-12-26-release-1.3-base).
   * - M9
     - Found in the build. Each spare clock gate hangs on its domain's root
       clock net, so the tree builder reaches and balances 18 more sinks of
       ``clk`` at the top, some far from any register. The top's ``clk``
       latency rose by 0.83 ns and the spread among its own registers
       doubled (0.253 against 0.128 ns).
     - minor
     - Open. Hanging each spare gate on a leaf of the finished tree would
       keep release 1.2's tree; the spread passes the command's limits.
     - The top rebuilt with the ``clk`` spare gates off the clock (1,733 to
       3,404 ps against 2,247 to 3,918 ps), and with strip E's blockage
       removed before the tree (no change), in run
       2026-12-26-release-1.3-base.

Half-rate derivative
--------------------

The plan's section on release 1.4 was reviewed before its design work,
independently of its writing, from the requirements, the whole plan, the
earlier reviews, the kit's SRAM views and the released project. Ordinary
operation, limits and mode changes, and the budgets were worked through the
one-lane derivative by reading. Every fix is in the design specification,
section "Half-rate derivative (release 1.4)", and the fix of H2 also in the
integration notes. The review also found that without the derate the
1024x32 read would just fit at 7.692 ns with the SRAM clocked 0.5 ns early,
so the choice of 115 MHz rests on the derated figure, which the plan now
states. Rows H6 to H11 are faults found in the first pass of the
derivative's build (run 2026-12-26-half-first-pass).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The plan let the two 256x32 SRAMs set the slice's width: 2 x 702.83 +
       20.16 um of core gives a die 1,446.24 um wide. Slice 3 must stand a
       whole number of TopMetal1 pitches (75.6 um) east of slice 2, so that
       the top's stripes continue the slices'. Nineteen pitches (1,436.4 um)
       are less than the slice, and twenty (1,512.0 um) leave channel C
       65.76 um wide against the 40 um limit, so the top's floorplan script
       stops with "no channel C of 30 to 40 um fits a supply pitch of
       75.6 um". Only a slice 1,472 to 1,482 um wide fits.
     - serious
     - The slice keeps release 1.0's width of 1,480.8 um, and only its
       height is derived from the 52% starting utilization.
     - The derivative top's floorplan, with channel C measured at 31.2 um
       (slice 3 twenty pitches east of slice 2), and the floorplan check,
       in the first pass.
   * - H2
     - A shorter slice lowers the L (about 60 + 3h + 80 um tall) and its
       northeast quarter with it. At h of about 950 um the notch falls from
       1,640.52 to about 1,490 um in height, so the chip's switch as it is
       would overlap slice 0 and strip E, and the ``out_*`` pins on the
       notch's south edge would no longer abut it, though their 3.1 ns
       budget assumes they do. The plan said "on the same chip plan".
     - serious
     - The derivative is for a derivative chip whose switch, for half-rate
       beams too, takes the northeast quarter of the new bounding box. The
       integration notes give the notch's size and the ``out_*`` edge that
       abuts it.
     - The integration notes, section Half-rate derivative (release 1.4),
       and the top's outline of the first pass: notch 1,551.36 x 1,476.30 um
       from (1,551.36, 1,475.88) um, ``out_*`` pins from x = 1,557.12 to
       1,596.48 um on its south edge. The outline joins the limits at the
       derivative's RTL freeze, which has not yet come.
   * - H3
     - The locked testbench's watchdogs are fixed cycle counts from time
       zero. At one lane the recompute run's last injection waits for 4,340
       samples of beam 3, about 52,650 cycles after the streams start, and
       its 84-frame stream takes 64,512 cycles against a limit of 50,000.
       The run ends with "watchdog: test recompute still running after 50001
       cycles" and BENCH FAIL, so the testbench, the gate-level runs and the
       mutant draw would all fail on the derivative whatever its RTL does.
     - serious
     - The derivative's testbench copy takes a second patch, beside the
       IRQ_MASK one, that scales every watchdog limit by FRAME/384 and
       changes nothing else. All twelve runs go first at one lane, with each
       run's cycles and time recorded.
     - The twelve runs on the derivative's RTL with the watchdog patch
       (``make GRADE=half bench-top``, run 2026-12-26-half-bench), and the
       testbench, gate-level, coverage and mutant checks of the derivative's
       sign-off. At one lane the recompute run takes 73,484 cycles, against
       its scaled limit of 100,000.
   * - H4
     - The merged top's extra rules were to run on the derivative because
       its L is smaller, but it is about 90% of release 1.2's, whose run was
       stopped after 5 h 26 min unfinished, and even the latch-up deck of the
       black-box tops did not end in release 1.3.
     - minor
     - The slice and the top with black-box slices are the extra-rule
       coverage that the release needs. The merged top is tried once, alone
       at the start of a session with a stated time-out, and listed with its
       time if it does not end.
     - The extra-rule runs of the derivative with each deck's time (``make
       decks-half``, ``decks-half-top``, ``decks-half-merged``, run
       2026-12-26-half-extra-drc): the slice clean in 59 min (latch-up
       deck 55 min), the top with black-box slices clean in 99 min
       (latch-up deck 95 min); the merged top not yet tried, since the
       start of that session went to the first pass.
   * - H5
     - About 1.5% of spares at the top is 13 to 14 clusters of release 1.3's
       content, but release 1.3 needed 22 (2.40%), 9 of them for the 150 um
       reach alone, and the derivative's hub is about the same size, so the
       spare inventory's reach check would fail.
     - minor
     - The reach binds. Clusters are made as small as still works (two
       neighbours hold a change the size of IRQ_MASK), as many are drawn as
       the reach needs, and the share that results is stated per level.
     - The spare inventory of both levels in the first pass: the slice 23
       clusters, 1.61%, farthest register 141.4 um, the top 23 clusters,
       2.12%, farthest 133.8 um, with 21 registers in strips E and E' as the
       stated exception (run 2026-12-26-half-first-pass).
   * - H6
     - Found in the build. The first spare clock gates left the clock net
       when the clusters were placed and stayed open until the tree was
       built. The placed netlist then had a clock gate with an open CLK pin,
       and its proof of equivalence with the RTL failed.
     - serious
     - The gates stay on their domain's root clock net through placement.
       They leave it only just before the tree is built
       (``spare_detach.tcl``) and go onto leaves of the built tree right
       after it (``spare_leaves.tcl``), so every netlist that the flow
       writes keeps them clocked.
     - The placed slice's equivalence with its RTL (``make GRADE=half
       slice-equivalence``), which finds no difference in the first pass,
       and the spare inventory's leaf-clock check, which fails on a fixture
       with the gates on the root clock.
   * - H7
     - Found in the build. The tree builder on this kit builds its trees of
       inverters as well as buffers (most of the slice's leaf nets are
       driven by inverters), so a net of the tree may carry the clock
       inverted. A leaf search that follows buffers alone misses the leaves
       behind inverters, and one that ignores the inversions can hang a
       spare gate on an inverted leaf, which would clock its flip-flop on the
       falling edge.
     - serious
     - The leaf search follows the tree's buffers and inverters from the
       clock port, keeps count of the inversions, and takes only leaves with
       the clock's own polarity.
     - The spare inventory's leaf-clock check of both levels, which traces
       each spare gate's clock back to its port through buffers and
       inverter pairs (first pass).
   * - H8
     - Found in the build. The tree builder filled every leaf to the kit's
       fanout limit of 8 sinks, so no leaf had a slot for a spare gate.
     - serious
     - The tree is built with 7 sinks a leaf (a setting of the tools' make
       include, 8 by default), which leaves one load slot on each leaf.
     - The spare inventory's leaf-clock check, which fails on a leaf of more
       than 8 loads (first pass). The clock latency and spread with spares
       against a build without them (``make half-spare-latency``) are not
       yet measured.
   * - H9
     - Found in the build. The floorplan check and the unit-size tool named
       the 512x32 master, and failed on the derivative's slice, which has
       none.
     - minor
     - The floorplan check reads the branch-state master from the
       floorplan, and the unit-size tool reads a master's size from the cell
       LEF and knows the 1024x32 wrapper.
     - The floorplan check of the derivative's slice and the unit tables of
       its first synthesis (design specification, section Half-rate
       derivative (release 1.4)).
   * - H10
     - Found in the build. The slice's sign-off configuration kept release
       1.0's entry that declares ``test_mode`` an unread input of the slice.
       The derivative's spare clock gates read ``test_mode`` as their
       enable, so the entry no longer held.
     - minor
     - The entry is left out of the derivative's slice configuration.
     - The design checks of the derivative's slice sign-off.
   * - H11
     - Found in the build. The slice's ``chan_``, ``cfg_``, ``sts_`` and scan
       pins were first placed from 10 um under the 1024x32's keep-out band
       downwards, as beside release 1.0's SRAM pair, so the group reached
       below the middle of the east edge, and the floorplan check failed.
     - minor
     - Beside one SRAM the east edge is logic up to the core's top, so the
       group starts level with the 1024x32's middle (y = 733.2 um) and runs
       down to 656 um, in the edge's north half.
     - The floorplan check of the derivative's slice (pin sides).
   * - H12
     - Found in the build. Built without spares for the latency comparison,
       the derivative's top put channel E at 60.1% of its tracks at global
       route, over the 60% limit, and the top's make stopped at the channel
       count. With spares the same commit had read 51.9%.
     - minor
     - Release 1.3's soft blockage over the first 400 um of strip E above
       the hub is applied to the derivative too; the build with spares then
       reads 53.4% and the one without 52.4%.
     - The channel count at global route in run
       2026-12-26-half-first-pass, with and without spares.
   * - H13
     - Found in the build. With spares the derivative top's clock latency is
       0.59 ns higher than in a build of the same commit without them,
       although the spare gates are taken off the clock nets while the tree
       is built. The spread among the top's own registers is not worse
       (0.203 against 0.238 ns).
     - minor
     - Not mended. Builds at placement densities of 0.54, 0.55 and 0.56,
       with and without spares, put the tree's latest sink 0.15 to 0.2 ns
       later with spares on average, and the signed-off build at 0.55 is
       the worst of the six by 0.45 ns, so most of the rise is the tree
       builder's own variance with placement. Keeping clusters out of the
       strip under the hub's SRAM row took 0.10 ns off and was not kept.
       The port budgets count from the mean arrival, so no slack is lost.
     - Run 2026-12-26-half-first-pass (``make GRADE=half
       half-spare-latency``); listed as open.

Reset crossings
---------------

Three faults of one cause were found in the handover between the domains
of releases 1.0 to 1.3 and of the derivative's first pass: a reset of one
domain cleared registers between clock edges, and registers, READY outputs
or SRAM pins of the other domain took those values with no synchroniser.
The mend (release 1.3.1 and the derivative) is in the design
specification, section "AXI registers and handover", and in the interface
specification, section "Resets". Rows R4 to R8 were found while mending
and in the build.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A read of IRQ_STATUS whose ARREADY rose at one ``axi_clk`` edge is
       transferred at the next while ``rst_n`` has fallen between them, and
       ends with SLVERR although the core has not seen it. Seen in
       simulation of release 1.3's ECO top and the derivative.
     - serious
     - The slave samples the core reset once at the transfer edge. An
       access transferred while the core is in reset is handed over again
       once the core is out of reset and answered normally. READY stays
       registered: a READY that has risen cannot be withdrawn before its
       transfer edge, because the port budget gives the master 8.7 ns of
       the cycle, so the transfer itself still takes place, and no
       core-domain access is transferred more than two ``axi_clk`` cycles
       after the fall (five ``clk`` cycles where the fall meets an edge).
     - Bench, run ``resets``: the fall of ``rst_n`` at 22 offsets around
       the READY edge of reads and writes; ``make rs-bench-bad`` fails on
       release 1.3's RTL.
   * - R2
     - The core reset cleared the AXI side's record of it, the acknowledge
       toggle, the read data and IRQ_STATUS between edges, and about 40
       ``axi_clk`` registers read them. A reset near an edge could leave the
       slave waiting until an AXI reset, answer one read twice, or answer
       OKAY with read data being cleared.
     - serious
     - The AXI side reads the core reset through a two-stage synchroniser
       on ``clk``. The acknowledge follows a finished access one cycle later
       from a pulse that the core reset clears; it and the read data are
       cleared only by both resets. IRQ_STATUS is cleared at ``clk`` edges.
     - The own reset-crossing check (``make rdc-check``, and ``make
       rdc-check-bad`` on releases 1.3 and 1.0).
   * - R3
     - The AXI reset cleared the request fields, which drove the address,
       data and write pins of the coefficient and gain SRAMs, and the
       request toggle, which the core read with the AXI reset as a level.
       A reset near a core write could write another word; a reset near
       idle could replay the last request. BEAM_EN reached the slices'
       input registers on ``clk`` as the AXI reset cleared it.
     - serious
     - The request fields have no reset, and the core copies them for its
       access. The toggle is cleared only by both resets, passes two
       registers and starts an access only while a synchroniser shows the
       AXI side out of reset. BEAM_EN is cleared at ``axi_clk`` edges.
     - The own reset-crossing check.
   * - R4
     - Found while mending. A grade's RTL copy was not remade when only its
       list of patches changed, so the derivative's build could have kept
       its RTL without the mend.
     - serious
     - The list of patches is a prerequisite of the copy.
     - ``make rdc-check`` stops where a copy lacks the mend.
   * - R5
     - Found while mending. The mend answers core-domain registers about
       one ``axi_clk`` cycle later, and the IRQ_MASK bench's interrupt race
       then failed: its calibration assumed that an armed gain error
       reaches IRQ_STATUS a fixed number of cycles after ``out_ready``
       rises again.
     - minor
     - The stalled merger pipeline keeps whatever gaps the slices' supply
       left in it, and a gap in front of the word that the error hits moves
       the event by a cycle. After the error is armed, one word is now let
       out, so that the hit word waits behind the stalled output and the
       event comes 4 cycles after the release in every run
       (``eco/0005-mask-race-steady-event.patch``). Release 1.3's bench
       keeps the race as it was.
     - Bench, run ``events``, at seeds 1 to 60 and stall delays of 0 to 19
       cycles on releases 1.3 and 1.3.1 and the derivative (study runs).
   * - R6
     - Found while mending, not mended. At an AXI reset's assertion the
       slave's state register can pass through ACCEPT on its way to IDLE,
       so an ``axi_clk`` register that the AXI reset leaves (SET_SEL,
       BEAM_EN, the request fields and toggle) can load from it at that
       edge. SET_SEL is loaded from the set in use at the next edge, BEAM_EN
       is cleared at it, and the core drops a request disturbed so. Such
       same-domain paths are outside the reset-crossing check.
     - minor
     - None; the effects end within one ``axi_clk`` cycle.
     - Reasoning only; listed as a weakness.
   * - R7
     - Found in the build. The spare script gives a cluster's flip-flop the
       reset net on most of its domain's registers. The mend's request
       fields and BEAM_EN have no reset, so on both new tops the tie net
       won for ``axi_clk``, and the AXI clusters' flip-flops were tied.
     - minor
     - Registers without a reset are left out of the count. Release 1.3's
       base, which has none in that majority, places the same clusters.
     - The spare inventory (flip-flop names); run
       2026-12-27-reset-crossings.
   * - R8
     - Found in the build. On the derivative's new top a cluster centred
       12 um east of channel B, the margin that the sites keep, left a gate
       in the channel after legalization, since the cells spread 12 um to
       either side.
     - minor
     - The derivative's top keeps centres 20 um from a keep-out's x edges.
     - The spare inventory (keep-outs).
