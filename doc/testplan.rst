Testbench of chn_top
====================

The top-level testbench drives ``chn_top`` through its ports only and checks
every word on ``out_*`` against a bit-exact reference. Both are written from
the design specification and the interface specification, without reference
to the RTL. The slice is tested where it stands, as ``u_slice0`` under the
same testbench.

=========================== ==========================================================
file                        contents
=========================== ==========================================================
tb/chn_ref_pkg.sv           filter, FFT, rounding, saturation and gain arithmetic
tb/chn_scoreboard_pkg.sv    record of the stimulus, frame matching and frame order rules
tb/chn_top_tb.sv            clocks, resets, sample streams, AXI master, monitors and runs
=========================== ==========================================================

How the output is checked
-------------------------

The testbench keeps every sample that it presents, with its cycle. When 64
words of a frame have arrived, the scoreboard computes the frame from those
samples and compares all 64 words. The rules it applies are these:

* The words of one frame come together, channel 0 to 63, all with the same
  beam in ``out_tag``. Beams are not frame-aligned.
* Frames of one beam come in frame order. A frame may be missing only when it
  was dropped by an overrun. Later frames then read the dropped frame as zero,
  so the data itself tells which frames were dropped. A drop is accepted only
  while a frame 8 or more frames older was still undelivered when the dropped
  frame began, and ``OVERRUN_COUNT`` must equal the number of dropped frames.
* Each frame uses one coefficient set. Across a swap the sets of a beam only
  move forward, and a frame whose last sample comes more than 16 cycles after
  the swap request has been answered must use the new set.
* A word whose ``out_valid`` first rises after the ``BVALID`` of a gain write
  must use the new gain. Earlier words may use the old or the new gain.
* After a core reset or an enable, frame 0 starts at the first sample that the
  slice takes, which is found from the data. Nothing of an epoch that a core
  reset ended may arrive afterwards.
* A flagged frame may carry any data. Because a flagged frame shows only in
  the counters at the top, a frame that does not match is accepted only on a
  beam that still has an unused double-error injection, once per injection.
  A word after a double gain mismatch is accepted in the same way, once per
  injection of ``INJECT[13]``.

The reference was checked against the golden set in ``tests/cases/golden``,
which the Python model generated independently. The ``golden`` run checks the
reference and the design against the golden set.

The monitors also check the handshakes:

* ``out_valid``, ``out_tag`` and ``out_data`` hold while ``out_ready`` is low,
  and do not change in the cycle that ``out_ready`` changes.
* ``out_valid`` is low while ``rst_n`` is low. ``irq``, ``out_valid`` and the
  AXI handshake outputs are never unknown after reset.
* AWREADY and WREADY take a write together, the slave takes one transaction
  at a time and only after the previous response has been taken, every
  response belongs to a transaction, and no core register access is taken
  while ``rst_n`` is low. Nothing is taken or answered while ``axi_rst_n`` is
  low.

Every run ends by reading all counters, which must equal what the run
injected and what the scoreboard saw.

Runs
----

Each run is selected by ``+test=NAME`` and takes ``+seed=N`` (default 1). The
clock period comes from ``+period_ns``. ``axi_clk`` is made at half that rate
with aligned rising edges.

============ ============================================================ ======================
run          what it covers                                               design review
============ ============================================================ ======================
workload     4 beams, one sample every 6 cycles, 36 frames. One residue   finding 1
             error in every slice every 8 frames through INJECT, filter
             and FFT in turn. ``out_ready`` low 3 cycles in 32. No
             recompute, flag or interrupt before the first injection
             (frame 7 of every beam has passed its checks by then).
             Prints the throughput and lost-sample figures.
golden       The golden vector set, which the reference and the design    model check
             must both reproduce.
events       Filter and FFT errors on all four beams in the same cycle,   finding 2, double
             then a double error on each beam in turn, ``irq`` rising     mismatch
             once per flagged frame (only FLAGGED enabled). The core
             reset is then released on the other phase of ``axi_clk`` and
             the round is repeated, so the slot-aligned slice events fall
             on both phases. Every counter equals the number injected.
gain         One single gain error (no count), three persistent gain      finding 3, gain
             errors (counted, GAIN_ERROR and ``irq``, the stream goes     updates, back-pressure
             on), 40 gain writes under traffic, random back-pressure with
             bursts, write and read in the same cycle, SLVERR addresses,
             unaligned address, WSTRB ignored, BREADY and RREADY held
             low. Four writes of a frame's channel-63 gain, requested
             while ``out_ready`` holds the frame, so that no new frame
             starts, with ``out_ready`` dropped again while the frame's
             last words are in the merger. Words that rise after BVALID
             must carry the new gain, and a read queued behind each write
             returns it.
beams        Beam 2 disabled throughout, beam 3 starting 6 frames late,   finding 4, second
             while beams 0 and 1 go on alone. Beam 1 is then disabled in  round (d)
             traffic and enabled again while its frames are in flight. No
             sample is lost on the other beams.
backlog      ``out_ready`` low for 20 frames, beam 3 three frames behind  findings 10 and 4
             the others, then filter errors on every beam as the output   (overrun), second
             resumes, so frames are recomputed at the backlog limit.      round (a)
             Every drop is counted and no wrong frame is delivered.
swap         A filter error in the frame before a swap under full         finding 6, second
             traffic, then the next set written at once (held off until   round (b)
             the swap ends). Three more swaps follow, 8 frames apart,
             each at another distance after an error. Every frame matches
             the set it was filtered with and no sample is lost.
saturate     Beam 0 reaches 8188 + j8188 at the W^8 butterfly of stage 2  finding 8
             and beam 2 the negative of it, so the real part saturates
             both ways. The branches of beam 2 four further on reach
             -8188 + j8188 at the next W^8 butterfly, where the imaginary
             part saturates upwards. Beam 1 saturates in the filter. The
             reference saturates the same way, SATURATE_COUNT and
             ``irq`` show it, and no frame is recomputed.
resets       Core reset alone in traffic right after an injection (no     finding 5, second
             replay), AXI-domain registers used during it, a read in the  round (c)
             first cycle after it. A core register write and read
             presented during a core reset. AXI reset alone in traffic
             after an injection (at most one recompute), a read in the
             first cycle after it. Core reset during an accepted gain
             read and during a gain write waiting for BVALID, with one
             SLVERR each. Both resets at their minimum length from a
             random point, then overlapping.
reset_sweep  Minimum-length core reset, AXI reset and both together in    finding 5
             every clk cycle of a gain write and read transfer. Exactly
             one response comes, or none after an AXI reset, and the
             register holds the old or the new value.
recompute    A filter error in frame 4 + 9k (k = 0 to 7) of every beam,   recompute in every
             injected 12 samples before the frame ends, so that it hits   FFT buffer
             that frame. Nine frames apart, the errors meet each of the
             eight FFT buffers once and stay within one recompute in
             eight frames. Every error is counted once. Then a core reset
             at about the time the recomputes of one more error run, and
             traffic with an error from the new start.
test_mode    ``test_mode`` high throughout, so both resets bypass their   test mode
             synchronisers and act directly. Start-up, traffic with
             filter and FFT errors, a core reset alone and an AXI reset
             alone in traffic, each with a read in the first cycle after
             it.
============ ============================================================ ======================

Findings 7 and 9 of the design review concern the floorplan and hold timing,
so no run covers them.

Figures
-------

The workload run prints two figures that the locked goals read:

* ``frame_cycles``, the mean number of cycles per 256 output words over the
  steady state, from the delivery of frame 12 to frame 28 on every beam. That
  window spans two injection periods, so it holds the same recompute load at
  both ends. The goal is at most 384.
* ``lost_samples``, the samples presented to an enabled beam that never
  reached the output as part of a checked frame. The goal is 0.

Known limits
------------

* The first sample after a core reset or an enable is found from the data,
  so the bench does not pin the exact cycle at which a slice starts counting.
  After a core reset it only bounds it: every sample given more than four
  cycles after the core leaves reset must be counted.
* Round-robin fairness is not checked directly. A starved beam shows up as
  dropped frames, lost samples or a missing frame at the end of the run.
* SATURATE_COUNT is only held between 1 and the number of saturating
  roundings, because the specification does not say how several saturations
  in one cycle are counted.
* After an AXI reset the armed injection may be counted once or not at all,
  and after overlapping resets only the agreement of SET_SEL with the set in
  use is checked.
* In the RTL runs of sign-off the SRAMs start at zero. Random SRAM contents
  at start-up (finding 1) are covered by the netlist runs from random starts.
* An AXI reset during a pending swap is not exercised.
* The runs use ``LANES = 2``. The frame time and sample spacing follow the
  package constant, but ``LANES = 1`` has not been run.
* ``out_valid`` may drop between words, so no run holds a slice to a word
  rate within a frame. A slower unload shows only once the output falls
  behind the input frame rate.
* BRESP and RRESP are checked only while BVALID or RVALID is high, because
  AXI leaves them free otherwise.
* The test_mode run does not check the cycle at which the core leaves reset
  without its synchroniser. It shows that the reset ports act directly and
  that the design works in that mode.

Mutants that survive
--------------------

The mutant draw of sign-off leaves these survivors. None of them changes
what the ports show under the interface specification, so no run is added
for them.

=============================== ================================ ==========================================
place                           change                           why no port shows it
=============================== ================================ ==========================================
``chn_mac_lane.sv:43``          a lane's coefficient residue is  The lane's sample residues are reset to 0,
                                not reset                        so the stale residue is multiplied by 0
                                                                 until it is loaded with the first tap.
``chn_sram_1p_256x32.sv:16``    set 1 is also read while it is   The SRAM then writes through to its output,
                                written                          but a COEF_SHADOW read makes its own read,
                                                                 and the broadcast takes set 1 only from its
                                                                 first read as the set in use.
``chn_fft.sv:237``              a transform does not wait for    At a start the queue holds at most the last
                                the load queue to drain          few loads, which the write port takes in the
                                                                 transform's first cycles, long before a
                                                                 butterfly reads them.
``chn_fft.sv:146``              the unload reads a pair only     Slice 3 unloads at half rate, which still
                                with no pair read in flight      keeps up with the frame rate.
``chn_axi_regs.sv:180``         the response code turns OKAY     Only BRESP and RRESP change, while BVALID
                                while a core access is open      and RVALID are low.
``chn_fft.sv:230``              the transform buffer follows     It is read only with the done pulse, in the
                                the start buffer while idle      cycle before the first such load.
``chn_sequencer.sv:118``        the recompute bit of the slot    It is loaded from the cleared recompute
                                choice is not reset              flags at the first ``clk`` edge of a reset,
                                                                 which the minimum reset length ensures, and
                                                                 no slot starts during a reset.
``chn_branch_store.sv:31``      the read register of bank 1 is   It is loaded from the SRAM at every
                                not reset                        ``clk`` edge, in a reset too, so it agrees
                                                                 with the reset design from the first edge
                                                                 after a reset. A lane takes it only into
                                                                 its operand register while a slot computes
                                                                 with the tap valid, which is never that
                                                                 early.
``chn_fft.sv:279``              an FFT injection stays armed for Every butterfly of the transform then
                                the whole transform              inverts bit 0 of its upper real sum, not
                                                                 only the first. Rounding keeps bits 31:14,
                                                                 which the inversion never reaches, so the
                                                                 words written are the same, and the
                                                                 outcome is the same single error and
                                                                 recompute.
``chn_fft.sv:230``              bit 1 of the transform buffer    The buffer number is read only with the
                                clears while idle without a      done pulse, in the first idle cycle,
                                start                            before the edge that clears the bit. The
                                                                 next start loads all three bits.
``chn_fft.sv:255``              the error flag of a transform is Every start clears it, before the
                                not reset                        transform's first butterfly, and it is
                                                                 read only with the transform's last write.
``chn_fft.sv:230``              the load queue mark is taken one It misses only a load presented in the
                                cycle before the start           start cycle. A frame's last load comes at
                                                                 least two cycles before its transform
                                                                 starts, so that load is of another buffer,
                                                                 and the queue writes it in the next cycle.
                                                                 Only the cycle in which frames are
                                                                 delivered moves, which the interface
                                                                 specification leaves free.
=============================== ================================ ==========================================

Without its reset, the sequencer's frame pointer (``chn_sequencer.sv:159``)
kept a slice busy for about 32 cycles after a core reset, so the slice took
its first samples late. Two checks catch it. After a core reset, an enabled
beam must count every sample given to it more than four cycles after the core
leaves reset, and the first access after both resets reads every beam idle in
STATUS.

The 130 MHz grade's draws, in the sign-off runs of ``chn_slice_130`` and
``chn_top_130`` (run 2026-12-25-grade-130-signoff), drew four mutants in the
grade's own logic and caught each: two in the stage-5 residue tree of the
butterfly (``chn_butterfly.sv:48`` and ``:49``, by ``saturate``) and two in
the slice reset registers (``chn_top.sv:89``, by ``saturate`` and
``reset_sweep``). Their survivors lie at the same places as release 1.0's,
listed above, with the same reasons.

Unit residue test of the 130 MHz grade
--------------------------------------

The 130 MHz grade forms the butterfly's residue in loop stage 6 from the
adder's output bits (design specification, section Speed grade of 130 MHz).
The testbench of ``chn_top`` injects an error only into bit 0 of the first
checked sum of a computation, so it cannot show that the compare sees every
bit of every sum. Two unit benches in ``tests/grade_130`` do that on the
grade's RTL. ``make grade-residue-test`` applies the grade's patches to a copy
of the RTL under ``build/130/residue_test`` and runs both benches and the
failing case below. It runs in CI. Each bench ends in BENCH PASS or BENCH
FAIL, and a bench that crashes, runs past 120 s or ends without its verdict
fails the target.

Both benches compare the design with a reference of the number formats of
the design specification (products, sums, rounding, saturation and
residues), written in the bench itself.

================== ================================================ ================================================
bench              cases                                            checked
================== ================================================ ================================================
``butterfly_tb``   17,552 butterflies in normal operation: 1,296    In normal operation, both words, the saturation
on                 with every part at full scale at every fourth    flag and a low ``mismatch`` for every
``chn_butterfly``  twiddle from W^0 to W^28, 16,000 random ones     butterfly. For each flip, the sum before the
                   (three in ten with full-scale parts) and 256     flip equals the reference, and ``mismatch`` is
                   random ones between the flips. 2,349 of them     high in the cycle of the butterfly's words.
                   saturate. Then each of the 4 sums x 32 bits is
                   flipped after the adder for one cycle, 128
                   flips.
``mac_lane_tb``    3,068 branches of four products: 8 at full       Both sums and both shadows after every
on                 scale (up to 2^28 in the sum), 3,000 random      update. For each flip, the residue of the sum
``chn_mac_lane``   ones (three in ten with full-scale parts, one    differs from the shadow right after the flip
                   tap in five masked) and 60 clean branches after  and at the branch's last product, where the
                   the flipped ones, with idle cycles between.      filter compares, and the next branch starts
                   Then each of the 2 x 30 accumulator bits is      clean.
                   flipped after its update in a branch of its
                   own, 60 flips.
================== ================================================ ================================================

Every flip moves a sum by 2^k, and 2^k mod 3 is never 0, so a compare that
reads every bit of the sum must see each of them.

Seen to fail
~~~~~~~~~~~~

``tests/cases/grade_130/operand_residue.patch``, applied after the grade's
patches, forms the compared residue from the operands, the scaled ``A`` and
the twiddled product, in place of the adder's output bits. The butterfly
bench must fail on that copy. The target requires its own verdict BENCH FAIL
with failed cases and unseen flips, and it fails if that bench passes.

Results on the grade's patches::

    normal operation: 17552 butterflies, 2349 of them saturating, mismatch leads the words by 0
    bit flips: 128 of 128 seen (4 sums x 32 bits)
    17680 passed, 0 failed
    BENCH PASS
    normal operation: 3068 branches, 3844 full-scale and 2548 masked products, 1185 idle cycles, lane depth 4
    bit flips: 60 of 60 seen at the flip and at the filter's compare (sum_i and sum_q x 30 bits)
    3128 passed, 0 failed
    BENCH PASS

and on the copy with the operand residue::

    normal operation: 17552 butterflies, 2349 of them saturating, mismatch leads the words by 0
    bit flips: 0 of 128 seen (4 sums x 32 bits)
    17552 passed, 128 failed
    BENCH FAIL

Limits of the unit test
~~~~~~~~~~~~~~~~~~~~~~~

* A flip forces the whole sum to its own value with one bit inverted. It is
  not a force of the one bit, so the other bits are held at their correct
  values for that cycle.
* In the MAC lane the fault point is the sum register, after its update. The
  filter's compare is the bench's own model of it on the lane's outputs,
  because ``chn_filter`` is not in the bench.
* ``inject`` and ``scan_en`` are held at 0 in both benches.
* A mismatch of the last butterfly of a transform reaches the frame's verdict
  only through the term of ``done_error`` that takes the mismatch of the
  write-back cycle. The unit bench holds the butterfly alone, and the
  testbench's injection hits the first butterfly of a transform, so this term
  rests on reasoning. All 12 runs of the testbench still pass with it removed.
* The testbench cannot tell whether ``test_mode`` bypasses the grade's slice
  reset registers. A copy without the bypass passed all 12 runs. Only the
  scan shift check on the grade's netlist would show it.

Release 1.2
-----------

Release 1.2 runs the locked testbench unchanged: all 12 runs pass on its RTL
at 7.692 ns, and the sign-off's gate-level runs pass on both netlists of both
levels but for the command's ``test_mode`` fault at the top, which the own
check ``gatesim-test-mode`` covers. Coverage and the mutant draws of the top
pass (27 of 30 and 15 of 20), and the release run 2026-12-26-release-1.2
drew the same mutants. Their survivors lie at the places listed above but
one, which lies in the register enables: bit 5 of ``~launch_hit`` stuck at 1
in ``done_hit`` (``chn_sequencer.sv:230`` of the patched RTL). No port of the
block shows it, because the slice never launches the buffer that completes
in the same cycle, but the sequencer's ports do. ``make
lp-port-proofs-survivor`` applies the mutant to a copy of the patch and
requires the sequencer's port proof against release 1.1 to end in a
difference, which it does in 1 s (in CI). No run of the testbench kills it,
and the testbench is locked during this release. Three tests of the project's stand beside it:

* ``make lp-port-proofs`` proves each module that release 1.2's enables
  change equal to release 1.1's at its ports, from reset, with its registers
  free. This is what shows that registers which now hold their values, where
  release 1.1 overwrote them, never reach a port differently.
* ``make lp-gate-openings`` counts each clock gate's openings over the first
  frame of the window against its group's load duty plus 0.2 of the frame. A
  gate held open changes no output, so only this count sees it when the gate
  replaced no hold multiplexer.
* ``make lp-gate-openings-all`` holds each of the 124 gates open in turn and
  requires the testbench or the count to catch it: 82 are caught by the
  testbench and 42 by the count.

Limits of these tests
~~~~~~~~~~~~~~~~~~~~~

* The count covers ``u_slice0`` and one frame. The top's twelve gates are
  not counted.
* The port proofs compare the modules alone, with the SRAMs as boxes whose
  outputs are free in every cycle. An enable that relies on the SRAM holding
  its last read (the FFT bank words, the branch store's capture registers)
  cannot be proved this way, so none was added.
* No unit test holds one clock domain in reset while the other runs, to show
  that the handshake registers ``req_seen``, ``ack_seen`` and ``set_in_use``
  still load. They have no gate in release 1.2, and the testbench's
  ``resets`` and ``reset_sweep`` runs pass on both netlists.

IRQ_MASK checks of the metal-only ECO (release 1.3)
---------------------------------------------------

The ECO's bench is the locked testbench with checks of IRQ_MASK added to four
of its runs by ``eco/0002-irq-mask-bench.patch``. The bench already has the
twelve runs that the sign-off command allows, so no run is added, and no
check is removed or weakened. The locked file stays as it is, and the ECO's
design file names the patched copy.

=========== ==============================================================
run         added checks
=========== ==============================================================
gain        A write of 0xFFFFFFFF to IRQ_ENABLE reads back 0x1F, leaves
            IRQ_MASK at 0, and ``irq`` then rises on a gain error.
            IRQ_MASK answers OKAY to reads and writes (at 0x024 and 0x027),
            reads back 1 after 0xFFFFFFFF and 0 after 0xFFFFFFFE. With an
            event pending, ``irq`` falls after a write that sets MASK_ALL
            and rises after one that clears it, each exactly one
            ``axi_clk`` edge after the edge at which BVALID rises.
            IRQ_ENABLE keeps its value while masked, and 0x008 still
            answers SLVERR with read data 0.
events      MASK_ALL survives a core reset. A double gain mismatch is made
            to land at a known ``clk`` edge, and the mask is set once one
            ``axi_clk`` edge after the event (exactly one cycle of ``irq``)
            and once at the event's own edge (none). IRQ_STATUS still
            collects, IRQ_ENABLE keeps 0x12, and ``irq`` rises exactly at
            the second edge after BVALID when the mask clears.
resets      MASK_ALL survives two core resets, and is cleared by an AXI
            reset alone and by both resets together.
test_mode   An AXI reset clears MASK_ALL.
all         A monitor fails any run in which ``irq`` is high while MASK_ALL
            is set.
=========== ==============================================================

``make meco-bench`` runs the patched bench on the patched RTL (16 of 16 bench
items pass, in CI). ``make meco-bench-bad`` applies each patch in
``eco/cut`` to a further copy and requires the bench to fail: with the mask
gate cut, the events and gain runs fail ("irq is not low while
IRQ_MASK.MASK_ALL is set"); with the read-back term cut, the events, gain and
resets runs fail. The release draw of mutants puts none into the new logic.
Twelve mutants of it made by hand, not kept in the project, were each caught:
a decode of 0x02C or 0x004, the OKAY term lost or stuck at 1, the read-back
select stuck at 1, a constant bit in the read-back, the reset lost, D
inverted, the load stuck at 0 or at 1, the gate inverted, and the mask
cleared by a core reset.

Half-rate derivative (release 1.4)
----------------------------------

The derivative's top names as its bench a copy of the locked testbench with
the IRQ_MASK checks above and ``grades/half/bench/0001-watchdog-scale.patch``,
which multiplies every watchdog limit, the default limit and the AXI transfer
time-out by FRAME/384 and changes nothing else. At two lanes every limit keeps
its value. All twelve runs pass at one lane, with 768 cycles a frame and no
lost sample (run 2026-12-26-half-bench).

=========================== ==========================================================
target                      what it shows
=========================== ==========================================================
``make half-bench``         lock, design and bench of the derivative's top on its RTL,
                            before layout (in CI)
``make half-bench-bad``     the same bench without the watchdog scale fails on the
                            recompute run's watchdog at 50,001 cycles (in CI)
``make half-store-test``    the one-SRAM branch store alone at one lane: 18 frames
                            written one word every 12 cycles, the taps of a recomputed
                            and two filtered frames read back in the filter's order and
                            checked against the words written and their residues, and a
                            check on the 1024x32's pins that port B never writes the
                            address that port A reads in the same cycle; its copies with
                            the frame slot's parity bit dropped from the address and
                            with a residue bit stuck in the read register must fail with
                            the bench's own verdict (in CI)
=========================== ==========================================================

Weaknesses:

* The store's residue check cannot see a dropped slot bit, since the word of
  the neighbouring slot carries matching residues. Only the comparison with
  the word written catches it, which is why the stuck residue bit has a bad
  copy of its own.
* The store reads only lane 0's address and takes the frame's parity from
  the odd bank's enable, which is right only with one lane. Nothing in the
  RTL stops it from being built with ``LANES = 2``.
* The kit's functional SRAM model returns the old word on a read and a write
  of one address in one cycle, so the check on the macro's pins is the only
  place where such a collision shows.
* The fixed stimulus delays of the locked bench were written for 384-cycle
  frames. In the recompute run the core reset after 1,100 cycles now arrives
  before the frame-71 recompute slot is committed, so at one lane no slice is
  reset during a recompute slot. Changing the stimulus is outside the
  watchdog patch, so this stays a listed gap.
* The mutant draw on the derivative's RTL left survivors (run
  2026-12-26-half-bench). A study build showed that none of them changes an
  output port in any of the twelve runs, and one only changes a response
  code while its valid is low, which the interface leaves free.


Reset crossings (release 1.3.1 and the derivative)
--------------------------------------------------

The benches of release 1.3.1 and of the derivative take two more patches
after the IRQ_MASK checks. ``eco/0004-reset-crossings-bench.patch`` adds
reset-phase cases to the ``resets`` run, after its own cases, and
``eco/0005-mask-race-steady-event.patch`` lets one word out after the gain
error of the ``events`` run's IRQ_MASK race is armed. The race assumed that
the event reaches IRQ_STATUS a fixed number of cycles after ``out_ready``
rises again, which a gap in the stalled merger pipeline breaks by a cycle;
the hit word now waits behind the stalled output, so the event comes 4
cycles after the release in every run. The race's checks are unchanged, and
a new one fails the run if ``irq`` is already high at the release. Release
1.3's own bench keeps the race as it was.

Reset-phase cases: ``rst_n`` falls for its minimum of 4 ``clk`` cycles at
22 offsets from the ``axi_clk`` edge at which READY rises for an access to
the idle slave (0.05 ns either side of each ``clk`` edge from one ``axi_clk``
cycle before that edge to two after it, and of the ``axi_clk`` edges three
and four cycles after, three offsets in mid-cycle, and 6.5 ns before the
transfer edge). Each offset is run with a read of IRQ_STATUS, a read and a
write of GAIN[i], and a read of CTRL, 88 cases.

* Every case has exactly one transfer and one response.
* A core-domain access transferred after the fall ends OKAY once the core
  has left reset, with IRQ_STATUS 0, the gain written before the case, or
  its own write read back.
* One transferred before the fall ends OKAY with its value or SLVERR with
  RDATA 0. A write that ends OKAY leaves the new gain, one that ends SLVERR
  the old or the new.
* No core-domain access is transferred at an ``axi_clk`` edge more than two
  ``axi_clk`` cycles after the fall, until the core has left reset. During
  these cases this rule replaces the monitor's rule against a core-domain
  transfer while ``rst_n`` is low. The simulation has no delays, so a fall
  never meets an edge, where the interface allows one ``clk`` cycle more.
* A read of CTRL is transferred and answered at the same edges and with the
  same data as without a reset, and the next core-domain access after each
  case is answered normally.

=========================== ==========================================================
target                      what it shows
=========================== ==========================================================
``make rs-bench``           lock, design and bench of release 1.3.1's top on its RTL,
                            all twelve runs (in CI)
``make GRADE=half           the same on the derivative, at one lane (in CI)
half-bench``
``make rs-bench-bad``       the ``resets`` run on release 1.3.1's RTL without the
                            mend fails: an access transferred after the fall ends
                            SLVERR (in CI)
``make rdc-check``          the own reset-crossing check passes on both mended RTLs
                            (in CI)
``make rdc-check-bad``      it fails on releases 1.3 and 1.0 and lists each known
                            crossing (in CI)
=========================== ==========================================================

On both builds the cases end the same way (run 2026-12-27-reset-crossings):
the fall came before the transfer edge in 39 cases (36 transferred at the
usual edge, 3 held off, all OKAY after the core left reset) and after it in
27 (11 OKAY, 16 SLVERR), and the 22 reads of CTRL were answered as without a
reset. On the RTL without the mend, 18 cases fail.

Weaknesses:

* The simulation has no delays, so the 22 offsets fall into about 11
  distinct intervals between clock edges, and the one-stage sample of the
  core reset at the transfer edge never shows both of its outcomes.
* IRQ_STATUS reads 0 before and after each core reset here, so only the
  GAIN cases tell which side of the reset answered.
* The reset-crossing check reads the structure only. It does not judge
  same-domain paths, a glitch through reconvergent logic, the order of two
  asynchronous events, the synchronisers' depth, the slices' own logic or
  test mode.
