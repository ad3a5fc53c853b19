Ophelia-CHN design specification
================================

Ophelia-CHN is the four-beam channelizer of the payload ASIC, on IHP SG13G2 at
115 MHz. Four identical slices (``chn_slice``) each turn one beam of 12-bit
complex samples, one every six cycles, into 64 channels per 384-cycle frame.
The top level (``chn_top``) broadcasts the filter coefficients, merges the four
beams into one tagged stream with a per-channel gain, and holds the AXI4-Lite
registers. Every multiply-add carries a mod-3 residue shadow. A slice
recomputes a frame from its retained samples when a residue disagrees.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. What is seen at the ports and
registers, including the resets and every case in which two requests meet,
is given in the interface specification.

Levels and sizing
-----------------

============ ============================================== ===================== ===============================
level        contents                                       estimate              SRAM macros
============ ============================================== ===================== ===============================
chn_slice    input stage, branch store, polyphase filter,   17,000 instances      2 x RM_IHPSG13_2P_512x32 (branch
             FFT, checker and recompute sequencer, output                         state), 2 x RM_IHPSG13_2P_256x32
                                                                                  (FFT frames)
chn_top      4 x chn_slice, AXI4-Lite registers, status,    13,000 instances of   2 x RM_IHPSG13_1P_256x32
             coefficient store and broadcast, output        its own               (coefficients), 1 x
             merger with gain                                                     RM_IHPSG13_1P_256x16 (gain)
============ ============================================== ===================== ===============================

The size parameter is ``LANES`` in package ``chn_pkg`` (MAC lanes per slice,
2 planned, 1 accepted at half the beam rate). It is a package constant so that
the slice is instantiated with no parameter override.

Number formats
--------------

Residues are of the two's-complement value, ``r(x) = x mod 3`` in 0..2 (for a
negative x, the non-negative remainder). A residue of a sum or product is the
sum or product of the residues, mod 3.

======================= ==============================================================
signal                  format
======================= ==============================================================
sample                  I and Q, 12-bit signed; residues rI, rQ (2 bits each)
branch-state word       {4'b0, rQ[1:0], rI[1:0], Q[11:0], I[11:0]}
coefficient tap         16-bit signed
coefficient word        {tap_hi[15:0], tap_lo[15:0]}; broadcast with
                        coef_res = {r(tap_hi), r(tap_lo)}
filter accumulator      31-bit signed per part, with its residue
filter result           14-bit signed per part, after rounding
FFT word                {rQ[1:0], rI[1:0], Q[13:0], I[13:0]}
twiddle                 16-bit signed per part, 1.0 = 16384, with residues
gain                    16-bit unsigned, 16384 = unity
merged output word      out_data = {Q[15:0], I[15:0]}, out_tag = {beam[1:0], channel[5:0]}
======================= ==============================================================

Rounding is the same everywhere: add half an output LSB, shift right
arithmetically (round half up), saturate to the output width, then compute the
residue of the saturated value. A rounding that saturates either part of a
word counts one saturation event.

Slice function
--------------

Input stage
~~~~~~~~~~~

The input stage registers ``smp_valid``, ``smp_i`` and ``smp_q`` at the
slice's pins, computes ``r(I)`` and ``r(Q)``, and writes the branch-state
word through port B of the branch store. The beam delivers at most one
sample every 6 cycles. The stage counts samples into frames and decides at
the first sample of each frame whether the frame is stored or dropped (see
Backlog and overrun below). Strobes are ignored while the slice is disabled,
waits for an enable to take effect, or is in reset.

Frames
~~~~~~

Samples are counted from the first valid sample after the slice is enabled
(or leaves reset while enabled). Sample ``s`` of the beam belongs to frame
``n = s div 64`` at position ``b = s mod 64``. Frame numbers used for storage
are taken mod 16.

Branch store
~~~~~~~~~~~~

The input stage writes the branch-state word of frame n, position b, to
SRAM ``n mod 2`` at address ``{(n mod 16) div 2, b}`` (9 bits) through port
B. The two 512x32 SRAMs hold 16 frames, eight each.

Each of the 16 slots has a valid bit. It is set when the first sample of a
frame is written into the slot and cleared when the slot's frame is dropped,
and all 16 are cleared when the slice starts from idle (enable, reset). A tap
that addresses a slot whose valid bit is clear, or whose frame is older than
the first frame after the start, reads as zero with residue 0, so the SRAMs'
power-up contents and dropped frames never reach a compare.

Port A of each SRAM is read only by its filter lane. The frame being written
is never a tap of a frame being filtered or recomputed (see Backlog and
overrun), so the two ports never meet on one address.

Polyphase filter and MAC lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512 taps are ``h[b][t]``, branch b in 0..63, tap t in 0..7. Branch b of
frame n is

``y_b(n) = sum over t of h[b][t] * x_b(n - t)`` for I and Q separately,

where ``x_b(m)`` is sample b of frame m (zero for a frame that is not valid).
The coefficient set is 256 words: word ``w = 4b + k`` (k in 0..3) holds
``tap_lo = h[b][2k]`` and ``tap_hi = h[b][2k+1]``.

With ``LANES = 2`` one filter slot takes 256 cycles, one coefficient word per
cycle. In the cycle of word ``4b + k`` lane 0 multiplies the tap whose frame
``n - t`` is in SRAM 0, lane 1 the tap whose frame is in SRAM 1: for even n
lane 0 takes ``tap_lo`` (t = 2k, frame n - 2k) and lane 1 ``tap_hi``
(t = 2k + 1); for odd n the halves are exchanged. Each lane accumulates four
complex-by-real products (28 bits each) per branch, and the two partial sums
are added into the 31-bit accumulator. With ``LANES = 1`` one lane takes both
taps of a word in two cycles, each word is held for two cycles by the
broadcast, and a slot is 512 cycles.

A lane multiplies I and Q by the tap in every cycle and holds the
accumulators and their residue shadows. The word read through port A is captured by a
register at the SRAM pins before any logic, because the read leaves too
little of the period for more. The depth of the lane pipeline behind that
register is free, but both lanes have the same depth so that their partial
sums meet in one cycle.

Residue shadow: each product's residue is ``r(x) * r(h)``, accumulated mod 3
beside the value. At the end of a branch the accumulator's own residue is
compared with the shadow (a mismatch is a filter error of the frame). The
accumulator is then rounded to 14 bits: ``(acc + 2^15) >>> 16``, saturated
to -8192..8191, and its residue regenerated. The branch result goes to the
FFT as a load word, one every 4 cycles.

Coefficient slots
~~~~~~~~~~~~~~~~~

The top broadcasts the active set continuously, word 0 to 255, with
``coef_first`` high on word 0. A slice starts a frame computation only at
word 0, so one coefficient period is one filter slot. Each slot is given to
the oldest frame that needs work: a recompute first, then the next complete
frame that has a free FFT buffer, else the slot is idle. A frame is complete
when its 64 samples are written.

FFT
~~~

Radix-2 decimation in time, 64 points, 6 stages of 32 butterflies, one
butterfly per cycle. Channel k of frame n is

``X_k = (1/64) * sum over b of y_b * W^(b*k)``, ``W = exp(-2*pi*j/64)``,

computed with a rounding after every stage as below, so it is exact only to
the model's bit-exact definition.

Storage: point index ``i`` (6 bits) of buffer f (0..7) lies in SRAM
``parity(i)`` (XOR of its six bits) at address ``{f, i[5:1]}``. The two
operands of a butterfly differ in one index bit, so they always lie in
different SRAMs. The filter result of branch b is loaded at index
``bitrev6(b)``. After the last stage channel k is at index k.

Stage s (0..5), span ``m = 2^s``: for each group ``g`` and ``j`` in 0..m-1,
``p = g*2m + j``, ``q = p + m``, twiddle ``W^(j * 32/m)`` from a 32-entry table
``tw[e] = (round(16384*cos(2*pi*e/64)), round(-16384*sin(2*pi*e/64)))``.
Butterflies within a stage are issued in increasing p.

Butterfly, for each part separately (A = a at index p, B = b at index q):

* ``t = B * tw`` as a full complex product (two 31-bit parts,
  ``t_re = B_re*tw_re - B_im*tw_im``, ``t_im = B_re*tw_im + B_im*tw_re``);
* ``u = (A << 14) + t`` and ``v = (A << 14) - t`` (32-bit parts);
* residues: ``r(A << 14) = r(A)`` because ``2^14 mod 3 = 1``; the shadow of u
  and v is formed from the operands' and twiddle's residues and compared with
  the residues of u and v (a mismatch is an FFT error of the frame);
* round ``(u + 2^14) >>> 15`` and ``(v + 2^14) >>> 15``, saturate to
  -8192..8191, regenerate the residues; u goes to index p, v to index q.

The butterfly loop from read address to write-back is 7 cycles: (1) read
address captured by the SRAM, (2) operands registered at the SRAM pins,
(3, 4) complex multiply, (5) add, subtract and residue compare, (6) rounding,
saturation and residue regeneration into the write register, (7) write
captured by the SRAM. A stage waits for the previous stage's last write, so a
turnaround costs at most 7 cycles.

Port use: while a transform runs, the butterfly owns port A (read) and port B
(write) of both FFT SRAMs. Loads from the filter and reads for output use the
ports in the cycles that the butterfly leaves free, through small buffers.
When a load would overflow its buffer or the output would starve, the
butterfly stalls for one cycle. A stall frees both ports of both SRAMs,
so one load word and one output word can use the same stall. A buffer that
is being transformed is never loaded or read for output at the same time,
and within a stage no index is read after it has been written, so no SRAM
sees a read and a write of one address in one cycle.

Checker and recompute
~~~~~~~~~~~~~~~~~~~~~

A frame's errors are the filter and FFT residue mismatches of its
computation. The outcome is decided when the frame's transform ends. A frame
that ends with no error has passed. A frame with an error is recomputed from
its retained samples in the next free slot, with the same coefficient set. A
recompute that ends with no error passes. A recompute with an error flags
the frame: the second result is delivered with ``chan_flag`` set, and
``sts_flagged`` pulses. Every first error pulses ``sts_recompute``, once per
frame. Frames leave the slice in frame order, only after passing or being
flagged, and later frames wait in the FFT buffers.

Backlog and overrun
~~~~~~~~~~~~~~~~~~~

The oldest open frame is the oldest frame that has not yet passed or been
flagged (if none, the next frame to be filtered). Its eight tap frames must
stay in the branch store until it is closed. A new input frame m is accepted
only if ``m <= oldest_open + 8``; otherwise its samples are not written,
its slot's valid bit is cleared, and ``sts_overrun`` pulses once. The test is
made at the frame's first sample.

The lag counts from the oldest open frame, not from the frame being filtered,
because a recompute reads the taps of a frame that may lie several frames
behind the filter. Input frame m overwrites slot ``m mod 16``, which held
frame m - 16, and the oldest open frame o needs frames o - 7 to o, so
``m <= o + 8`` is the largest m that leaves them all in place. At most eight
frames (o to o + 7) are therefore open or waiting, beside the one being
written.

Enable and disable
~~~~~~~~~~~~~~~~~~

``cfg_enable`` low stops the input: the partial input frame is discarded,
frames already complete are still filtered, and all started work (recomputes
and output included) finishes. ``sts_idle`` is high when the slice holds no
frame. A new enable takes effect only when the slice is idle; the frame count
and the valid bits then restart.

Drain for a coefficient swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``cfg_hold`` is high the slice starts no new frame (recomputes of
frames already started do run). ``sts_drained`` is high when every started
frame has passed or been flagged. Complete frames wait in the branch store.

Error injection
~~~~~~~~~~~~~~~

``cfg_inject`` is a one-cycle pulse vector. Bit 0 (filter) arms one error in
the first computation of the next frame whose filtering starts after the
pulse has reached the slice. Bit 1 (FFT) arms one error in the next first
transform that starts after the pulse, which is skipped over by recomputes.
Bit 2 arms an error in both the first computation and the recompute of the
next frame to be filtered, so that frame is flagged. An armed error inverts
bit 0 of the value (not the shadow) of the first accumulator or butterfly
sum checked in that computation. A frame whose filtering has started is never
affected, an armed error waits while the slice is idle or disabled, and a
second pulse of the same bit before the first is used arms nothing more.

Output
~~~~~~

A finished frame is streamed as 64 words on ``chan_data`` with
``chan_index`` 0 to 63, under valid/ready. ``chan_valid`` rises for word 0
only when the whole frame may be sent. The frame's buffer is freed when its
word 63 is taken.

Frame and slot schedule
-----------------------

A slot begins when the slice's coefficient register holds word 0. In the 256
cycles of a slot the lanes take branch b in the four cycles of words 4b to
4b + 3, and each branch result is loaded into the frame's FFT buffer a fixed
number of cycles later. The transform starts once all 64 loads have been
presented and the FFT is free, and the frame's outcome is known when it ends.
The frame then waits for the frames before it and for the merger's turn.

All four slices see the same slot boundaries, because the broadcast reaches
them with equal latency, but each beam's frames arrive at their own phase.

Cycle budget
~~~~~~~~~~~~

============================== ======= ===================================
item                           cycles  derivation
============================== ======= ===================================
sample spacing                 6
frame time                     384     64 samples x 6
filter, one frame              256     512 taps / 2 lanes, one slot
slots in 8 frames              12      8 x 384 / 256
slots needed in 8 frames       9       8 frames and one recompute
spare slots in 8 frames        3
FFT butterflies                192     6 stages x 32
FFT turnarounds                42      6 x 7
FFT port stalls                64      64 load and 64 output words, two
                                       per stall, none hidden in turnarounds
FFT occupancy per frame        298     192 + 42 + 64
FFT budget per frame           341     8 x 384 / 9
FFT margin per frame           43
============================== ======= ===================================

The FFT is the binding budget. With ``LANES = 1`` the frame time becomes 768
cycles and each coefficient word is held for 2 cycles, so the slot counts
stay the same and the FFT margin grows.

A drain for a swap lasts until every frame started before the hold has
passed. Without a recompute this is the last frame's slot, its transform and
the wait for the next word 0, at most 3 slots. A recompute during the drain
adds its own slot and transform, up to 3 more. A 6-slot drain (1,536 cycles)
lets 4 frames arrive unfiltered, and these later need 4 x 298 = 1,192 cycles
of FFT time. With one recompute in eight frames the FFT has
3,072 - 9 x 298 = 390 spare cycles in every eight frames, so the backlog is
cleared within 25 frames and never exceeds the limit below. No sample is lost
when each swap is requested at least 25 frames after the previous one took
effect. A swap requested sooner can drop frames, which are counted as
overruns.

Top function
------------

AXI registers and handover
~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave (``chn_axi_regs``) runs on ``axi_clk`` and holds CTRL,
COEF and IRQ_ENABLE. It answers unmapped addresses itself. Every other
register and both SRAM windows live in the core domain (``chn_core_regs``)
and are reached through a toggle handover:

* The AXI side holds {write, address, data} stable and toggles ``req``.
* The core side executes when its copy of ``req`` differs, then toggles
  ``ack`` with the read data.
* The AXI side answers when its copy of ``ack`` differs.

The clocks are synchronous with aligned rising edges, so every crossing is an
ordinary path timed at the core period, with no synchroniser and no
exception. Register accesses finish in the core cycle that sees the request.
Shadow-set reads take two more cycles for the SRAM and its pin register, and
gain accesses wait for a free cycle at the merger.

Resets of one domain must neither replay nor invent a request:

* While either domain is in reset, each receiving copy of a toggle is loaded
  from its source. The copies are reset only when both domains are.
* The AXI side keeps a record of the core reset, cleared at once by it and
  set again only between transactions. An access open while the record is
  clear ends with SLVERR, even if its acknowledge has arrived, because the
  core's read data is lost with the reset.
* A core-side access is abandoned while the AXI domain is in reset.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

The events are one-cycle pulses on ``clk``: ``sts_recompute``,
``sts_flagged``, ``sts_overrun`` and ``sts_saturate`` of each slice, and the
merger's gain error. ``axi_clk`` rises on every second ``clk`` edge and would
miss half of them, so they are registered, counted and kept as sticky bits in
the core domain, and read through the handover. ``irq`` is registered on
``axi_clk`` from the sticky bits and IRQ_ENABLE.

Coefficient store and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two 1P 256x32 SRAMs hold coefficient set 0 and set 1. The set in use
(core domain) is read every cycle at a free-running 8-bit address. The other
set is the shadow set, which AXI reads and writes. A swap request selects the
other set (AXI domain); the core then holds the slices (``cfg_hold``), waits
until every slice is drained, and switches the set in use at the next word 0.
While a swap is pending, AXI reads and writes of the shadow window and writes
of COEF are held off. Address register to each slice's coefficient register
is 5 clock edges for every slice: SRAM address capture, read register at the SRAM
pins, launch register (residues and ``coef_first`` added), one flight
register per slice, the slice's coefficient register.

A swap goes as follows:

#. A write of COEF with bit 8 set flips SET_SEL. SWAP_PENDING, which is
   SET_SEL differing from the set in use, is then 1.
#. The core raises ``cfg_hold`` to all four slices.
#. When all four report ``sts_drained`` and the address wraps to 0, the set
   in use follows SET_SEL, so the new set's word 0 is the first word
   broadcast from it.
#. ``cfg_hold`` falls at the same edge. Word 0 reaches the slices five edges
   after the wrap, so no slice can start a frame on an old-set word 0.
#. SWAP_PENDING falls and the held AXI accesses go ahead.

Each frame keeps the set it was filtered with, because no frame is open when
the set changes. With ``LANES = 1`` the address advances every second cycle
and ``coef_first`` is high in both cycles of word 0.

Output merger
~~~~~~~~~~~~~

The merger serves beams 0, 1, 2, 3 in turn. At each turn it takes one whole
frame from that beam if ``chan_valid`` is high with index 0, else it passes on
at once. Each word is multiplied by ``gain[{beam, channel}]``:
``p = part * gain`` (30 bits), shadow ``r(part) * r(gain)`` compared with
``r(p)``, then ``(p + 2^13) >>> 14`` saturated to 16 bits. A mismatch repeats
the multiply once; a second mismatch delivers the word as computed, pulses
the gain-error event and counts it.

The words taken from a slice wait in an 8-word buffer until delivered, so a
repeat reissues the word from the buffer. The last register before ``out_*``
sits at the output pins, and ``out_ready`` is registered (skid buffer), so
``out_valid`` and ``out_data`` never depend on ``out_ready`` within a cycle.

The gain SRAM (1P 256x16, address {beam, channel}) is read by the merger
first. An AXI access waits for a cycle in which the merger neither reads nor
waits for a gain at the SRAM pins, and no new frame is started while one
waits. A write also waits until no word that read the old gain is short of
the output register, so every word presented after the write's response uses
the new gain.

Clocks, resets and modes
------------------------

======== ============================================= ========= ======
name     kind                                          func      shift
======== ============================================= ========= ======
clk      core clock                                    8.695 ns  40 ns
axi_clk  synchronous divide-by-two of clk, rising      17.39 ns  40 ns
         edges aligned, made by the chip
======== ============================================= ========= ======

The two clocks are timed together with no exception. In shift mode the chip
bypasses its divider and ``axi_clk`` follows ``clk`` edge for edge. Only the
top has ``axi_clk``; the slice is clocked by ``clk`` alone. The SRAMs are
clocked about 0.5 ns ahead of their pin registers (see Memories and
wrappers).

``rst_n`` is synchronised on ``clk`` at the top by ``chn_reset_sync`` and
reaches the slices as a timed input. ``axi_rst_n`` is synchronised on
``axi_clk``. Both assert asynchronously and release on the second rising
edge of their clock. The handover copies and SET_SEL are reset only while
both synchronised resets are low. In test mode the synchronisers are
bypassed. What each reset does, and its minimum length, are given in the
interface specification.

Modes are ``func`` (scan_en = 0, test_mode = 0) and ``shift`` (both 1).
Uncertainty is 0.26 ns for setup and 0.05 ns for hold in every mode.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop with an asynchronous reset. The flops are
mapped without scan and swapped for their scan twins after the floorplan,
and the chains are stitched by place.

* Each slice has 4 chains of about equal length, each ending in a lockup
  latch, so that the next slice can take the link on the following edge.
* At the top, chain k (0 to 3) runs from ``scan_in[k]`` through slices 0 to
  3 in turn and then through top registers on ``clk``, to ``scan_out[k]``.
* Chain 4 holds the ``axi_clk`` registers, from ``scan_in[4]`` to
  ``scan_out[4]``. In the RTL ``scan_out[4]`` is tied low, and the chain is
  stitched in the layout.
* No chain ends on a synchroniser's first stage.

``test_mode`` bypasses the reset synchronisers, so the reset ports control
every flop in test. Clock gates (``chn_clock_gate``) take ``scan_en`` as their
test enable and sit in front of:

* the filter lanes, open during a slot's computation,
* the butterfly datapath, open while a transform runs,
* the merger datapath,
* the register file's write side (the sticky bits and event counters).

Memories and wrappers
---------------------

============= ================== ==================== ============== ================ ==========
role          wrapper            macro                count          size (um)        read, slow
============= ================== ==================== ============== ================ ==========
branch state  chn_sram_2p_512x32 RM_IHPSG13_2P_512x32 2 per slice    685.49 x 219.77  6.56 ns
FFT frames    chn_sram_2p_256x32 RM_IHPSG13_2P_256x32 2 per slice    702.83 x 136.97  5.25 ns
coefficients  chn_sram_1p_256x32 RM_IHPSG13_1P_256x32 2 at the top   416.64 x 118.78  5.13 ns
gain          chn_sram_1p_256x16 RM_IHPSG13_1P_256x16 1 at the top   236.80 x 118.78  4.99 ns
============= ================== ==================== ============== ================ ==========

Every macro is the ``_c2_bm_bist`` variant. The wrappers tie A_DLY and B_DLY
to 1, turn BIST off and tie the bit masks high, because every write is a
whole word. SRAM contents are not cleared by any reset. Clock gates and reset
synchronisers also sit behind wrappers (``chn_clock_gate`` on
``sg13g2_slgcp_1``, ``chn_reset_sync``).

Every SRAM output is captured by a register placed at its pins with no logic
in front of it. The data pins of each SRAM are spread over its whole bottom
edge, so these registers form a row along that edge. The read path leaves
the margins below, before the clock advance:

============= ==================================== ==========
SRAM          8.695 - 0.26 - read                  margin
============= ==================================== ==========
2P 512x32     8.695 - 0.26 - 6.56                  1.875 ns
2P 256x32     8.695 - 0.26 - 5.25                  3.185 ns
1P 256x32     8.695 - 0.26 - 5.13                  3.305 ns
1P 256x16     8.695 - 0.26 - 4.99                  3.445 ns
============= ==================================== ==========

The margin must cover the pin register's setup time, the wire from the pin
and the derates. We clock the SRAMs about 0.5 ns ahead of their pin
registers, which adds that much to the read path and takes it from the
address and data paths into the SRAM, which have several nanoseconds to
spare. The advance also helps hold: SRAM data inputs need about 1.0 ns of hold
at the slow corner and 0.4 ns at the fast one, and an input launched 0.5 ns
after the SRAM's edge needs that much less delay. About 260 inputs per slice
still need a delay cell (estimate). The rows along the SRAM pin edges keep
room for them, and for the longer chains of short delay cells that remain
after the kit update bans the two longer ones.

Slice outline
-------------

The slice's width is set by its SRAM rows and its height by the area at the
starting utilization of 52%. Utilization counts all instances, SRAMs
included, against the core area.

* The two 512x32 SRAMs lie along the north edge (R0, pins facing south) with
  a gap of 20.16 um, and a corner strip of 69.12 um beside them at the east
  end keeps room for the ``coef_`` pins and their registers. The two 256x32
  SRAMs lie along the south edge (MX, pins facing north), one at each end of
  the core, so that no narrow strip of rows is left beside them.
* The logic band between the rows holds the filter lanes under the 512x32
  pins, the butterfly between the 256x32 pins, and the checker and output
  towards the east edge. Six rows along every SRAM pin edge are kept for the
  pin registers and the delay cells.
* The core lies 21 sites (10.08 um) inside the outline at the west and east
  and 3 rows (11.34 um) at the north and south, for the pins' wires.

=================== ==================================================== ================
quantity            formula                                              value
=================== ==================================================== ================
core width          2 x 685.49 + 20.16 + 69.12, up to whole 0.48 um      1,460.64 um
                    sites (the 256x32 pair, 2 x 702.83 + 20.16, is
                    narrower)
SRAM area           2 x 685.49 x 219.77 + 2 x 702.83 x 136.97            0.494 mm2
cell area           17,000 instances with scan flops and lockup latches  0.36 mm2
                                                                         (estimate)
core height         (cells + SRAMs) / 0.52 / core width, up to whole     1,126.44 um,
                    3.78 um rows                                         298 rows
                                                                         (estimate)
logic band          core height less the two SRAM rows, each rounded to  764 um
                    whole rows                                           (estimate)
outline             core width + 2 x 10.08 by core height + 2 x 11.34    1,480.8 x
                                                                         1,149.12 um
                                                                         (estimate)
=================== ==================================================== ================

The cell area above is the estimate made before synthesis. The outline
generator evaluates the same formula on the synthesized netlist, counting
each flop at the size of its scan twin, so the outline follows the real cell
area of every build. With the netlist of the first slice placement (run
2026-12-25-slice-place) it gave 1,480.8 x 1,047.06 um, because the cells
came out smaller than the estimate.

Channels between slices
-----------------------

Channels A and B lie between slices 0, 1 and 2 and run east to west. Channel
C lies between slices 2 and 3 and runs north to south. Wires along a channel
use the two layers of its direction, at the pitches of the technology LEF.
The floorplans lay their tracks on that grid (vertical tracks every 0.48 um,
horizontal ones every 0.42 um) rather than on the platform's default grid.

=========== ============== ======== ===================== ======= ===========
channel     layers         pitch    tracks per layer in   tracks  60% budget
                                    40 um
=========== ============== ======== ===================== ======= ===========
vertical    Metal2, Metal4 0.48 um  83                    166     99 signals
horizontal  Metal3, Metal5 0.42 um  95                    190     114 signals
=========== ============== ======== ===================== ======= ===========

No channel is wider than 40 um or carries more than 60% of its tracks. Tracks
under supply stripes are not counted. A narrower channel has its tracks in
proportion (4.17 per um vertical, 4.76 per um horizontal). Clocks, resets,
test and scan ports enter at the south edge under strip E', beside AXI, so
that channel C carries only slice 2's interface and slice 3's samples.

IR drop budget
--------------

The static drop limit is 3% of 1.2 V, 36 mV, on each rail (VDD and VSS).
The drops of the two levels add, because the slice's supply pins sit at the
end of the top's grid, so the limit is split between them:

========= ======= ======= ==================================================
level     share   drop    measured from
========= ======= ======= ==================================================
chn_slice 2.0%    24 mV   its TopMetal1 supply pins, held ideal, to its cells
chn_top   1.0%    12 mV   the assumed TopMetal2 feed crossings to the slices'
                          supply pins and the top's own cells
sum       3.0%    36 mV
========= ======= ======= ==================================================

The slice takes the larger share because four slices draw most of the
current and its path runs from TopMetal1 down to the Metal1 rails. The top's
grid carries that current only along TopMetal1 from the feed crossings to
the slices' pins. The feed crossings are an assumption about the chip's
TopMetal2, stated in the integration notes.

Top floorplan
-------------

The top is an L around the chip's channel switch, which takes the northeast
quarter of the bounding box. The die is drawn as that L: the router takes a
polygon die area, rows are made only inside it, and the placer, the pin
placer and the router treat the notch as outside the die. No blockage is
needed over the notch, and the die area is the L area.

All sizes follow from the slice's abstract and are derived by
``flow/chn_top/floorplan.py``, which writes the outline for the flow. The
figures below are for the abstract of 1,480.8 x 1,047.06 um, which the routed
slice keeps.

Slices and channels
~~~~~~~~~~~~~~~~~~~

* Slices 0, 1 and 2 stack along the west edge, 20.16 um in from it, with
  channels A (slices 0 and 1) and B (slices 1 and 2) between them. Slice 3
  sits east of slice 2, with channel C between the two.
* Channels A and B are 39.9 um, the widest gap under 40 um for which a
  mirrored slice keeps its pins on the 0.42 um track grid.
* Slice 3 sits a whole number of TopMetal1 supply pitches east of slice 2, so
  that the top's stripes continue those of all four slices, and on the
  0.48 um grid. With the slice's pitch of 75.6 um this gives 20 pitches and a
  channel C of 31.2 um. A slice pitch of 76.032 um would give 39.84 um.
* Slices 0 and 1 are mirrored top to bottom (MX). Their ``coef_`` pins then
  lie on the south edge at the east corner and their ``chan_``, ``cfg_``,
  ``sts_`` and scan pins at the south end of the east edge, facing the hub
  (slice 1) or strip E (slice 0). Slices 2 and 3 keep R0, so their pins face
  the junction of channels B and C and the hub.

Strips
~~~~~~

A strip lies between a slice and the outline and is sized for its traffic.
We size it to 50% of its Metal2 and Metal4 tracks (4.17 tracks per um), which
leaves room under the 60% limit.

* Strip E' (east of slice 3) carries the 123 south pins (AXI, clocks, resets,
  scan and ``test_mode``) and the 64 east-edge pins of slice 3, 187 signals.
  It is 90 um wide.
* Strip E (between slices 0 and 1 and the notch) carries the 101 interface
  signals of slice 0. Its width is set by the notch, which sits at half the
  bounding box: 50.4 um, or 48% of its tracks by that count.

Outline
~~~~~~~

================== ====================================================
item               value
================== ====================================================
width              20.16 + 2 x 1,480.8 + 31.2 + 90 = 3,102.72 um
height             30 + 3 x 1,047.06 + 2 x 39.9 + 30 = 3,281.04 um
bounding box       10.180 mm2
notch corner       (1,551.36, 1,640.52), half the bounding box
L area (die area)  7.635 mm2
core               the L, 2 um inside the die edge
================== ====================================================

The north and south margins of 30 um carry no pins.

Hub and SRAMs
~~~~~~~~~~~~~

The hub (AXI registers, coefficient store and merger) takes the southeast
quarter above slice 3, from the east edge of slice 1 up to the south edge of
the notch. The three top SRAMs lie along its south side, 40 um above slice 3,
mirrored (MX) so that their pins face north into the hub. The gain SRAM is
placed at the west end next to the merger and the merged output, and the two
coefficient sets east of it. The row starts 120 um east of the slice column,
where the traffic of slices 1 and 2 enters the hub, and ends short of slice
3's ``coef_`` pins at its northeast corner. The flow finds the slices and
SRAMs by master name.

Channels A, B and C carry placement blockages, so that they keep their
tracks for wires. Repeaters on the nets along them stand at their mouths.
The strips and the margins along the die edge stay open, because the sample
and AXI port logic belongs beside its pins. After placement the channel
blockages become soft, so that the antenna diodes of slice pins that face a
channel can stand in it (see Antennas at the slices).

Pins
~~~~

============================ ====================================================
pins                         place
============================ ====================================================
``smp0_*`` to ``smp2_*``     west edge, Metal3, each in line with the slice pin
                             that it feeds
``smp3_*``                   west edge in the south margin under slice 2,
                             Metal3, routed along the margin and up channel C
``out_*``                    south edge of the notch, from 6 um east of the
                             inner corner, Metal2 at 0.96 um, ending 0.22 um
                             short of the notch
AXI, ``irq``, clocks,        south edge under strip E', alternately on Metal2
resets, scan, ``test_mode``  and Metal4, two pins per 0.96 um
============================ ====================================================

Channel traffic
~~~~~~~~~~~~~~~

The channels' track use is counted from the global route of the placed top
by ``checks/channel_tracks.py``. At every gcell boundary across a channel it
counts the nets whose route guides cross it on the two layers that run along
the channel, against the free tracks of those layers at that boundary. It
fails when a channel uses more than 60% of its tracks or when channel A, B or
C is wider than 40 um.

Slice 3's samples first came along channel B and down channel C. Channel C
then carried them beside all of slice 2's interface above slice 3's sample
pins, and a placement of the routed flow counted 85 nets (65%) there. They
now enter under slice 2 and come up channel C from the south, so the two
groups share no cut of the channel. The samples' way grows by about 0.4 mm,
which the budget of slice 3's sample pins covers.

The router treats the notch as an obstruction and keeps the Metal2 spacing
from it, so the ``out_*`` pins stop 0.22 um short of the notch's edge. The
chip's wires must reach them that far inside the outline.

Antennas at the slices
~~~~~~~~~~~~~~~~~~~~~~

The router checks antennas only against the gate areas that an abstract
states. Before global routing the flow therefore puts an
``sg13g2_antennanp`` just outside the slice edge beside each slice input and
beside each gate that a slice output drives (``flow/chn_top/slice_antennas.tcl``),
about 490 diodes in all. They are fixed before the repairs of global routing.
A repair buffer put on such a net later has no diode of its own.

Top power grid
--------------

The top's grid continues the slices' grid. TopMetal1 stripes 3.0 um wide run
north to south at the slices' pitch of 75.6 um, each in line with a supply
column of the slices (VSS at 48.24 um from the die's west edge, VDD at
86.04 um, then every pitch), and from die edge to die edge outside the
slices. The Metal1 rails of the top's rows join them through via stacks.
Width, pitch and the place of each net are read from the slice's supply pins,
so they follow the slice.

* The grid generator stops the stripes about 3.3 um short of each slice, and
  the slice's own stripes end at its core, 11 um inside its edge. A piece of
  TopMetal1 of the same net covers each supply column of a slice over its
  whole length and meets the stripe in line with it at both ends. The
  column's own metal lies under it, so the two merge. One VDD column of each
  slice, which the slice's grid adds at its core edge off the pitch, has no
  stripe in line and is reached through the slice's own grid.
* The three SRAMs get macro grids: Metal5 straps 2 um wide at a 10 um pitch
  cross their Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join
  the TopMetal1 stripes above. Metal5 is used nowhere else at the top, so the
  horizontal channels keep all their Metal5 tracks.
* Nothing of ours is drawn on TopMetal2, which belongs to the chip. The kit's
  rule that TopMetal2 lines wider than 5 um keep 5 um apart where they run side
  by side for over 50 um therefore applies only to the chip's straps.

The top is fed where the chip's TopMetal2 straps cross our TopMetal1 stripes.
We assume straps that run east to west over the whole block, one VDD and one
VSS strap in every 151.2 um (two stripe pitches), with a via array at every
crossing of a stripe of the same net:

* VDD straps at y = 37.8 + 151.2 k um and VSS straps at y = 113.4 + 151.2 k um
  from the die's south edge,
* a feed point wherever such a strap crosses one of the top's own TopMetal1
  stripes of its net.

``flow/chn_top/feed_points.py`` lists these points from the final DEF for the
sign-off configuration (682 for VDD and 689 for VSS). Points over a slice lie
on the pieces that cover its columns. Without those pieces the drop analysis
could feed the slices only at their column ends, and slices 0 to 2, which no
VSS strap crosses outside their outline, read 470 mV of VSS drop with 80 mW
each. The static drop limit of 3% is split into 2.0% for the slice and 1.0%
(12 mV at 1.2 V) for the top's own grid, from the crossings to the slices'
pins and the top's cells.

Top clock tree
--------------

``clk`` and ``axi_clk`` enter at the south edge under strip E'. The slices'
timing views carry their own clock tree as an insertion delay (about 1.5 ns
at the slow corner and 0.65 ns at the fast one), and the top's tree is built
to it: the tree reaches each slice's ``clk`` pin that much before the top's
registers, so that registers on either side of each slice boundary see the
same edge. The far slices lie up to 4.5 mm from the clock pins, so the top's
registers sit at about 3.9 ns of latency at the slow corner.

* The tree builder bounds skew to 0.2 ns (sign-off allows 0.5 ns at the port
  registers, where macros are involved).
* The SRAMs are taken off the clock before the tree is built and then hung on
  the tree net that clocks each about 0.5 ns ahead of the registers at its
  output pins, as in the slice (``flow/chn_top/post_cts.tcl``). The read then
  gains that time and the SRAMs' inputs need less hold delay.
* ``axi_clk`` has a tree of about 100 registers, which would arrive at about
  0.75 ns, long before the core registers. The handover between the domains
  is timed at the core period, so a chain of ``sg13g2_buf_2`` at the
  ``axi_clk`` port delays its tree to within 40 ps of the mean of the core
  registers (20 to 30 buffers).

After the tree the SDC is read again, so that port budgets count from the
built tree, and setup and hold are repaired with a hold margin of 0.1 ns.

Slice port budgets
------------------

The slice is closed on its own, so each of its ports gets the part of the
period that the top spends outside it. We take the top's own budget at its
pins, add the top's wire to the slice that lies farthest from the other end,
and allow 0.2 ns for the difference between the top's clock at its registers
and the slice's. Wires are repeated with ``sg13g2_buf_8`` every 500 um, which
costs 0.23 ns a stage at the slow corner, so we count 0.5 ns per mm, and 1.1 to
1.2 times the straight distance for detours. Distances are read off the top
floorplan above.

============== ===== ========================================================= ======== ========
port           dir   outside the slice (farthest slice)                         sum      budget
============== ===== ========================================================= ======== ========
``smp_*``      in    top budget 3.9, port buffer 0.2, 2.0 mm along channels B   5.3 ns   5.3 ns
                     and C to slice 3 (1.0), skew 0.2
``coef_*``     in    flight register clock to output 0.45, 1.1 mm from the      1.2 ns   2.0 ns
                     flight register, half way to slice 0 (0.57), skew 0.2
``chan_ready`` in    merger register 0.45, merger logic 1.0, 2.2 mm from the    2.75 ns  3.5 ns
                     hub's west end to slice 3 (1.1), skew 0.2
``cfg_*``      in    core register 0.45, 2.2 mm from the hub to slice 0         1.8 ns   2.5 ns
                     through strip E (1.1), skew 0.2
``rst_n``      in    synchroniser 0.45, 4.6 mm from the south edge under        2.95 ns  3.0 ns
                     strip E' to slice 0 (2.3), skew 0.2
``chan_*``     out   2.2 mm to the merger (1.1), beam select 0.5, setup 0.15,   1.95 ns  2.5 ns
                     skew 0.2
``sts_*``      out   2.2 mm to the hub (1.1), sticky and counter logic 1.0,     2.45 ns  3.0 ns
                     setup 0.15, skew 0.2
``scan_*``     both  as the top, with ``test_mode``: 25% of the period          2.17 ns  2.17 ns
every port     both  shift mode: 25% of 40 ns                                   10 ns    10 ns
============== ===== ========================================================= ======== ========

Every minimum delay is 0, as at the top. Drivers are ``sg13g2_buf_4`` and
loads 20 fF. The budgets assume that the top registers ``chan_*`` in the
merger behind the beam select, that ``cfg_*`` leave core registers in the hub
directly, and that each slice's ``coef_*`` come straight from its flight
register. They stand in the slice's sign-off configuration as its port limits.

Slice power grid
----------------

The slice's supply pins are TopMetal1 stripes, 3.0 um wide, running north to
south in VDD and VSS pairs at a pitch of 75.6 um (20 rows), so that the
stripes of a net are 75.6 um apart and the two nets 37.8 um. The Metal1 rails
join them through via stacks at every crossing. Metal5 stripes 1.0 um wide
run east to west at the same pitch, each in the middle of a row, and tie the
TopMetal1 stripes together. Over each SRAM a Metal5 strap of each net every
20 um crosses the upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and climbs to the TopMetal1 stripes above. ``VDD!`` covers only the
47 um of the macro next to its pin edge, so the pitch gives it two crossings.
Nothing is drawn on TopMetal2.

The slice's share of the static drop is 2.0%, or 24 mV of 1.2 V on each rail.
We size for 80 mW, above the 77 mW that placement reports at the fast corner
with inputs toggling at 0.2, which is 67 mA. Of it 90% flows in the logic
rows, whose 82 VDD rails of 1,460 um carry 0.50 uA per um. The top feeds the
stripes where its TopMetal2 straps cross them, every 151.2 um. On the bench's
workload the signed-off slice draws 21.5 mW and drops 0.64 mV (run
2026-12-25-levels-signoff), so the grid sized for 80 mW keeps its margin
for denser traffic.

============================================ =====================================
part of the path                             static drop
============================================ =====================================
Metal1 rail, 0.31 ohm/um, fed every 75.6 um  0.50 uA/um x 0.31 x 75.6\ :sup:`2` / 8 = 0.11 mV
via stack from Metal1 to TopMetal1, 8 ohm    38 uA x 8 ohm = 0.30 mV
TopMetal1 stripe, 0.007 ohm/um, fed every    3.4 uA/um x 0.007 x 151.2\ :sup:`2` / 8 = 0.07 mV
151.2 um
sum, twice over for local density            1.0 mV
============================================ =====================================

The drop is a small part of the 24 mV share at this pitch, and would stay
under 5 mV at four times the pitch, so the pitch is not set by the drop. It
is set by the SRAM crossings, by the top, whose TopMetal1 stripes continue
the slice's at the same pitch, and by Metal5, where the core stripes take
under 3% of the tracks. Current density is far from the kit's DC limits: a
rail carries at most 38 uA against 0.44 mA for its width, and a via cut at
most 19 uA against 0.4 mA.

The sign-off of the routed slice reads 21.5 mW from the workload and a
static drop of 0.64 mV (0.054%) on VSS and 0.56 mV on VDD, fed at the
TopMetal1 supply pins. The flow's own analysis, with a default activity in
place of the workload, gives a small patch of residue logic in the
butterfly (near x 857, y 310 um) 3.7 mW and reads 36 mV there. That activity
is far above the workload's, and the spot is where a denser one would show
first.

Slice floorplan and clock tree
------------------------------

The slice's clock enters on the east edge, half way between the SRAM rows,
and one tree serves its 2,235 registers and the clock gates of the filter
lanes and the butterfly. The tree builder keeps every leaf to the kit's
fanout of 8 and bounds skew to 0.2 ns.

The four SRAMs are clocked about 0.5 ns ahead of the registers at their pins
(see Memories and wrappers). Their eight clock pins leave the clock net while
the tree is built, so that the tree balances the registers alone. Each SRAM
then gets its own ``sg13g2_buf_8``, fed from the point of the built tree
whose arrival puts the SRAM's clock pins 0.5 ns before the mean arrival at
the registers that feed or capture it. The buffer stands at that tree point
and drives the wire to the SRAM, so that the tree's net takes only one more
short load. Both are kept from later repairs. After the tree the SDC is read
again, so that the port budgets count from the registers' mean arrival, and
setup and hold are repaired with a hold margin of 0.1 ns. The rows along the
SRAM pin edges, which hold only the read registers until then, are opened for
the hold cells.

================================== ================== ==================
routed slice, extracted            slow corner        fast corner
================================== ================== ==================
registers' mean clock latency      1.38 ns            0.60 ns
registers' clock arrival spread    74 ps              32 ps
SRAM clock pins ahead of the mean  0.46 to 0.48 ns    0.20 ns
hold cells (to SRAM inputs)        208 (147)
================================== ================== ==================

The advance is in proportion to the tree's latency, so at the fast corner it
is 0.2 ns, where the SRAM inputs need about 0.4 ns of hold. Most hold cells
therefore sit on the SRAM data inputs (``B_DIN``). The figures are those of
the flow's reports with the kit's nominal extraction rules; sign-off's own
are in the run records.

Kit update
----------

After sign-off the design is frozen, and a late release of the kit changes
two things. It bans five cells, and it raises the wire capacitance of Metal1
to Metal5 by 10%. We absorb both by an ECO on the frozen databases, which
keeps the RTL, the outlines, the pins and the macros.

The update enters the kit set-up by script (``eco/kit_update.py``). It writes
the kit as a platform of its own under ``build/kit``, in which the banned
cells join the don't-use list, the flow's smallest buffer becomes
``sg13g2_buf_2``, and the capacitance of Metal1 to Metal5 is raised in the
extraction rules, the layer values for estimates and the technology LEF.
Sign-off extracts its slow and fast corners at 1.12 and 0.88 times the
kit's rules, so the script also writes one rule set for each corner with
that spread and the rise built in.

========================== ========================== ====================
banned cell                becomes                    slice, top
========================== ========================== ====================
``sg13g2_dlygate4sd2_1``   ``sg13g2_dlygate4sd1_1``   24, 5
``sg13g2_dlygate4sd3_1``   ``sg13g2_dlygate4sd1_1``   18, 20
``sg13g2_buf_1``           ``sg13g2_buf_2``           1,590, 1,365
``sg13g2_inv_1``           ``sg13g2_inv_2``           1,939, 1,332
``sg13g2_sdfrbpq_1``       ``sg13g2_sdfrbpq_2``       2,125, 1,693
``sg13g2_sdfrbp_1``        ``sg13g2_sdfrbp_2``        none in the design
========================== ========================== ====================

The kit's text names one drive-1 scan flip-flop with reset. It has two, with
and without the inverted output, and we ban both. Every replacement has the
same pins and is one site (0.48 um) wider, except the delay gate, which has
the shorter delay. Hold is then repaired again.

The ECO runs each level in turn, the slice first because the top reads its
new views (``make eco``):

* ``eco/swap_banned.tcl`` reads the frozen routed database, swaps each banned
  cell, removes the fill cells and legalises with every other cell locked, so
  that only swapped cells move. It stops if a macro moved or a banned cell is
  left, and takes the signal wiring off. Supply wiring stays.
* The flow's routing stages run again under the updated kit, from global
  routing with its repair of slew, capacitance, setup and hold (hold margin
  0.1 ns), its antenna repair and detailed routing to fill, the final
  reports and the GDS.
* The slice's views are written again, one corner a session, and the top's
  ECO reads them and the slice's new GDS. The diodes beside the slices' pins
  are in the frozen top already.

Each level's ECO has its own sign-off configuration
(``signoff/chn_slice_eco.toml``, ``signoff/chn_top_eco.toml``) with the same
limits, the corners' new rules and a ``[frozen]`` table that holds ports,
logic, pins, pin order and outline to the frozen database. Its own targets
are the frozen die area and no removed cell. ``make eco-checks`` repeats the
own checks on the ECO's sign-off files and fails on any banned cell.
