Ophelia-CHN interface specification
===================================

``chn_top`` is seen through four interfaces: the sample inputs of the four
beams, the merged output stream, the AXI4-Lite slave with its interrupt, and
the scan ports. Everything below is observable at these ports or in the
registers, and is what the testbench checks. The arithmetic of the results
is given in the design specification.

Ports of chn_top
----------------

All ports are timed to ``clk`` unless the table says ``axi_clk``.

=================== ===== ======= ================================================
port                dir   width   function
=================== ===== ======= ================================================
clk                 in    1       core clock, 115 MHz
axi_clk             in    1       AXI clock, clk / 2, rising edges aligned
rst_n               in    1       core reset, asynchronous, active low
axi_rst_n           in    1       AXI reset, asynchronous, active low
smp<b>_valid        in    1       sample strobe of beam b (0..3)
smp<b>_i, smp<b>_q  in    12      sample of beam b, signed
out_data            out   32      {Q[15:0], I[15:0]} after gain
out_tag             out   8       {beam[1:0], channel[5:0]}
out_valid           out   1       output word valid
out_ready           in    1       downstream ready
s_axi_awaddr        in    12      AXI4-Lite write address (axi_clk)
s_axi_awvalid       in    1
s_axi_awready       out   1
s_axi_wdata         in    32
s_axi_wstrb         in    4       ignored: every write is a whole word
s_axi_wvalid        in    1
s_axi_wready        out   1
s_axi_bresp         out   2       OKAY (0) or SLVERR (2)
s_axi_bvalid        out   1
s_axi_bready        in    1
s_axi_araddr        in    12
s_axi_arvalid       in    1
s_axi_arready       out   1
s_axi_rdata         out   32
s_axi_rresp         out   2
s_axi_rvalid        out   1
s_axi_rready        in    1
irq                 out   1       interrupt, level, axi_clk
scan_en             in    1       scan shift enable
test_mode           in    1       test mode: reset synchronisers bypassed
scan_in             in    5       scan chain inputs (chain 4: axi_clk registers)
scan_out            out   5       scan chain outputs
=================== ===== ======= ================================================

Samples
-------

A sample is taken at a rising edge of ``clk`` where ``smp<b>_valid`` is high,
with ``smp<b>_i`` and ``smp<b>_q`` valid in the same cycle. A beam delivers at
most one sample every 6 cycles. The input has no ready: it never waits, and a
frame that does not fit is dropped whole and counted (see Events, counters
and interrupt).

A beam counts samples into frames of 64 from the first sample that it takes
after BEAM_EN[b] is set, or after the core leaves reset with BEAM_EN[b] set.
Strobes are ignored while the core is in reset, while BEAM_EN[b] is clear,
and while a new enable waits for the slice to become idle. Counting starts
at most 4 clk cycles after the core leaves reset with BEAM_EN[b] set, or
after the BVALID of the write that sets BEAM_EN[b] while the slice is idle.
Strobes before the core leaves reset or before that BVALID are never taken.
Those in the 4 cycles between may or may not be, so the testbench finds
frame 0 from the data.

When the write that sets BEAM_EN[b] finds the slice busy, counting starts at
most 2 clk cycles after the slice becomes idle, which is when the merger has
taken the last word of the slice's last frame. The merger can then still hold
up to 10 words of that frame that ``out_*`` has not transferred, one of them
on ``out_*``.

After a write that clears BEAM_EN[b], strobes before its BVALID are taken,
strobes from 2 clk cycles after it are not, and those between may or may not
be.

Merged output
-------------

A word is transferred at a rising edge of ``clk`` where ``out_valid`` and
``out_ready`` are both high.

* Once ``out_valid`` is high it stays high, with ``out_data`` and ``out_tag``
  unchanged, until the word is transferred. None of the three depends on
  ``out_ready`` in the same cycle.
* ``out_valid`` is low from the assertion of ``rst_n`` until a frame is
  ready after the core leaves reset. No word of a frame that was in flight
  at a core reset appears afterwards.
* The words of one frame come together, channels 0 to 63 in order, all with
  the same beam in ``out_tag``. ``out_valid`` may drop between words.
* Beams are served in turn, 0, 1, 2, 3, one whole frame per turn, and a beam
  with no finished frame is passed over at once. Beams are not aligned frame
  by frame.
* Frames of one beam come in frame order. A frame is missing only if it was
  dropped at the input by an overrun.
* A flagged frame is delivered like any other. It is marked only by the
  FLAGGED event.

Each word is ``part * gain[{beam, channel}]``, rounded and saturated to 16
bits, as the design specification gives. A word whose gain check fails twice
is delivered as computed and counted (GAIN_ERROR).

While ``out_ready`` is low the output stops. Each slice keeps up to 8
finished or open frames in its FFT buffers and the complete frames behind
them in its branch store. When those are full, the slice drops whole input
frames and counts them as overruns. No word is lost or repeated at the
output, and the order above holds when the output resumes.

AXI4-Lite slave
---------------

Transactions
~~~~~~~~~~~~

* The slave takes one transaction at a time. It takes the next only after
  the previous response has been transferred (BVALID and BREADY, or RVALID
  and RREADY).
* When no hold-off applies, READY rises at the first ``axi_clk`` edge at
  which the VALIDs are high and the slave is idle, which it is from the edge
  after the previous response was transferred, and the access is taken at
  the next edge.
* A write is taken when AWVALID and WVALID are both high. AWREADY and
  WREADY then rise together for one cycle. A read is taken when ARVALID is
  high, with ARREADY high for one cycle.
* The slave chooses from the VALIDs at the edge at which READY rises. When a
  write and a read are both presented there, the write goes first, so a read
  of the same address returns the new value. A read whose ARREADY has risen
  is taken even if the write's VALIDs become complete in that cycle.
* BVALID and RVALID stay high, with their response and data, until taken.
* WSTRB is ignored and every write is a whole word. The two low address bits
  are ignored.
* An unmapped address answers SLVERR, and a read of it returns 0. The slave
  answers it itself, whatever the state of the core.
* A write to a read-only register is ignored and answers OKAY. A read of
  INJECT returns 0. Unused bits read 0 and are ignored on writes.

Hold-offs
~~~~~~~~~

Some accesses are held off: their READY signals stay low until the condition
ends, and the access is then taken and answered normally.

================================================ =======================================
access                                           held off while
================================================ =======================================
any register marked core, COEF_SHADOW, GAIN      the slave sees the core in reset, and for
                                                 up to 3 axi_clk cycles after it leaves
                                                 reset
reads and writes of COEF_SHADOW, writes of COEF  SWAP_PENDING is 1
every access                                     the AXI domain is in reset
================================================ =======================================

A write that is held off also holds every read that waits while it is
presented, because writes go first. A read that is held off does not hold a
write.

Latency
~~~~~~~

Registers marked axi answer in the cycle after the transfer is taken.
Registers marked core and writes of COEF_SHADOW answer 2 ``axi_clk`` cycles
later than these, through the handover, and reads of COEF_SHADOW 3 cycles
later. GAIN accesses answer as those of COEF_SHADOW while the merger leaves
the gain table free. Otherwise a GAIN access waits for a cycle in which the
merger does not read the table, which can take until the end of the frame
being delivered. A GAIN write waits in addition until every word that read
the old gain has been presented. While ``out_ready`` is held low, a GAIN read
or write can wait for the output to move, and so does every access behind
it.

Register map
------------

Byte addresses on 12 bits; every register is one 32-bit word, and the two low
address bits are ignored. Registers marked core live in the ``clk`` domain and
are reached through the handover; the others live in the ``axi_clk`` domain.
The column "from" gives the first release that has the register.

====== ================ ====== ====== ======= ==============================================
offset name             access domain from    fields
====== ================ ====== ====== ======= ==============================================
0x000  CTRL             RW     axi    1.0     [3:0] BEAM_EN, one bit per beam
0x004  COEF             RW     axi    1.0     read: [0] SET_SEL (selected set), [1] SWAP_PENDING;
                                              write: [8] = 1 requests a swap
0x00C  IRQ_STATUS       R/W1C  core   1.0     sticky events: [0] RECOMPUTE, [1] FLAGGED,
                                              [2] OVERRUN, [3] SATURATE, [4] GAIN_ERROR
0x010  IRQ_ENABLE       RW     axi    1.0     [4:0] enables of the IRQ_STATUS bits
0x014  INJECT           W      core   1.0     pulses: [3:0] filter error of beam b,
                                              [7:4] FFT error, [11:8] double error,
                                              [12] gain error once, [13] gain error twice;
                                              reads 0
0x018  STATUS           R      core   1.0     [3:0] beam idle: 1 while the beam holds no
                                              frame, not even a partial input frame,
                                              else 0;
                                              [7:4] beam drained: 1 while a swap is
                                              pending and every frame that the beam
                                              started has passed or been flagged, else 0;
                                              [8] set in use
0x020  GAIN_ERR_COUNT   R      core   1.0     [15:0] words delivered after two gain mismatches
0x024  IRQ_MASK         RW     axi    1.3 ECO [0] MASK_ALL: 1 holds ``irq`` low
0x100  BEAM<b> counters R      core   1.0     0x100 + 16*b: RECOMPUTE_COUNT, +4 FLAGGED_COUNT,
                                              +8 OVERRUN_COUNT, +12 SATURATE_COUNT; 16 bits each,
                                              saturating, cleared by the core reset
0x400  COEF_SHADOW[w]   RW     core   1.0     0x400 + 4*w, w in 0..255: word w of the shadow set
0x800  GAIN[i]          RW     core   1.0     0x800 + 4*i, i = {beam, channel}: [15:0] gain
====== ================ ====== ====== ======= ==============================================

Any other address answers SLVERR, and reads return 0.

After both resets with every beam disabled, STATUS reads 0x00F. The drained
bits fall 3 ``clk`` cycles after a swap takes effect, so a read in those
cycles can return them as 1 with [8] already equal to SET_SEL.

IRQ_MASK is a revision of the register map that applies from release 1.3's
metal-only ECO (``chn_top_130sp_meco``) on. The half-rate derivative
(release 1.4) has it in its RTL. Releases 1.0 to 1.2 and release 1.3's base
(``chn_top_130sp``) have no register at 0x024, and answer SLVERR there with
read data 0, as at any other unmapped address. Where IRQ_MASK is absent, the
rules of this specification hold with MASK_ALL taken as 0.

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set and
MASK_ALL is 0, registered on ``axi_clk``.

Coefficient sets and gains
--------------------------

The shadow set is the set not in use (STATUS[8] inverted), and COEF_SHADOW
reads and writes it. A swap makes the shadow set the set in use:

#. Write the 256 words of COEF_SHADOW.
#. Write COEF with bit 8 set. SET_SEL flips and SWAP_PENDING reads 1.
#. The slices finish every frame they have started, with the old set, and
   the new set takes effect at the start of a coefficient period.
   SWAP_PENDING then reads 0 and STATUS[8] equals SET_SEL.

Every frame uses one set, the one it was filtered with, and across a swap a
beam's frames move from the old set to the new one only once. Input frames
whose last sample is taken at or after the ``clk`` edge at which the BVALID
of the swap request rises wait and use the new set. A swap costs no sample
when swaps are as far apart as the design specification's frame and slot
schedule requires. Otherwise frames can be dropped and counted as overruns.

Neither the coefficient SRAMs nor the gain SRAM is cleared by a reset. After
power-up, software writes a coefficient set, swaps, and writes the gain table
before it sets any BEAM_EN bit. Results of frames filtered before then are
undefined.

Events, counters and interrupt
------------------------------

============== ============================================== ===================== ==============
event          one count per                                  counter               sticky bit
============== ============================================== ===================== ==============
recompute      frame recomputed after its first error         RECOMPUTE_COUNT       IRQ_STATUS[0]
flagged        frame whose recompute also failed              FLAGGED_COUNT         IRQ_STATUS[1]
overrun        input frame dropped                            OVERRUN_COUNT         IRQ_STATUS[2]
saturate       cycle in which a rounding of the slice         SATURATE_COUNT        IRQ_STATUS[3]
               saturated
gain error     word delivered after two gain mismatches       GAIN_ERR_COUNT        IRQ_STATUS[4]
============== ============================================== ===================== ==============

* The first four events are counted per beam, the gain error for all beams
  together. Counters are 16 bits, stop at 0xFFFF, are not cleared by reading, and
  are cleared only by the core reset.
* The two results of a butterfly, and a filter and an FFT rounding in the
  same cycle, count as one saturation. SATURATE_COUNT therefore lies between
  1 and the number of saturated roundings whenever any rounding saturates.
  Roundings of a recompute count too.
* A single gain mismatch, which the repeat corrects, is neither counted nor
  an event.
* An IRQ_STATUS bit is set by its event on any beam and stays set until a
  write of 1 to it clears it. Events on several beams in one cycle set it
  once and count on each beam.
* ``irq`` follows IRQ_STATUS, IRQ_ENABLE and MASK_ALL at the next
  ``axi_clk`` edge. At every rising edge of ``axi_clk`` it becomes 1 if any
  bit of IRQ_STATUS AND IRQ_ENABLE is set and MASK_ALL is 0, and 0
  otherwise, from the values that these hold just before the edge.

Interrupt mask
~~~~~~~~~~~~~~

From release 1.3's ECO on, IRQ_MASK holds the interrupt low without touching
the enables of its sources. Software sets MASK_ALL while it services the
block, and clears it afterwards.

* A write of IRQ_MASK answers OKAY, and its bit 0 loads MASK_ALL at the
  ``axi_clk`` edge at which BVALID rises, as a write of IRQ_ENABLE loads
  IRQ_ENABLE. A read answers OKAY with MASK_ALL in bit 0. Bits 31:1 read 0
  and are ignored on writes.
* A write that sets MASK_ALL takes ``irq`` low at the next ``axi_clk`` edge
  after the one at which its BVALID rises, and ``irq`` stays low while
  MASK_ALL is 1.
* While MASK_ALL is 1, IRQ_STATUS still collects events, the counters still
  count, and IRQ_ENABLE keeps its value and can be read and written.
* A write that clears MASK_ALL makes ``irq`` follow IRQ_STATUS AND
  IRQ_ENABLE again at the next ``axi_clk`` edge after the one at which its
  BVALID rises. An event collected while the mask was set therefore raises
  ``irq`` then, if its source is enabled and its bit was not cleared
  meanwhile.
* A write of the value that MASK_ALL already holds changes nothing.
* IRQ_MASK lives in the ``axi_clk`` domain. It is cleared by the AXI reset,
  kept through a core reset, and not held off while the core is in reset.

The mask cannot be a bit of IRQ_ENABLE. Unused bits of IRQ_ENABLE are
ignored on writes (see Transactions), so a driver may write 0xFFFFFFFF there
to enable every source, and a mask bit in IRQ_ENABLE would then mask that
driver's own interrupts. A driver written for an earlier release has no
reason to write 0x024, which answers SLVERR there.

Error injection
---------------

A write to INJECT produces one-cycle pulses in the core domain when the core
executes it. The pulses reach the slices and the merger within 4 clk cycles
after the write's BVALID rises.

======== ================================================================
bits     effect on beam b (bit b of the field)
======== ================================================================
[3:0]    filter error in the next frame of beam b whose filtering starts
         after the pulse arrives: one recompute
[7:4]    FFT error in the next first transform of beam b that starts after
         the pulse arrives: one recompute
[11:8]   error in both the first computation and the recompute of the next
         frame of beam b to be filtered: one recompute, then the frame is
         flagged
[12]     the next word's gain multiply fails once and its repeat passes:
         no event
[13]     the next word's gain multiply and its repeat both fail: the word
         is delivered with its correct value and counted as a gain error
======== ================================================================

A filter or double error never affects a frame whose filtering has started
when the pulse arrives. An FFT error can go to the frame being filtered, or
to one that waits for its transform.
An error armed on a beam that is disabled or idle waits for its next frame.
A second pulse of the same kind before the first is used arms nothing more.
A core reset clears every armed error.

Resets
------

Both resets are asynchronous on assertion and are released through a
two-stage synchroniser in their own domain. The core leaves reset on the
second rising edge of ``clk`` after ``rst_n`` rises, and the AXI domain on
the second rising edge of ``axi_clk`` after ``axi_rst_n`` rises. Each domain
sees the other's reset through a second two-stage synchroniser on ``clk``,
from the third rising edge of ``clk`` after the assertion, or the fourth
where the assertion meets an edge.

========================= ================================= =================================
state                     rst_n alone                       axi_rst_n alone
========================= ================================= =================================
slices, merger, frames    cleared, every frame in flight    kept. BEAM_EN clears, so the
in flight                 is lost                           slices stop taking samples and
                                                            finish their started frames
IRQ_STATUS, counters,     cleared; IRQ_STATUS at the first  kept
armed injections          rising edge of ``clk``
CTRL, IRQ_ENABLE          kept                              cleared; BEAM_EN at the first
                                                            rising edge of ``axi_clk``
IRQ_MASK (release 1.3's   kept                              cleared, so MASK_ALL is 0
ECO on)
``irq``                   falls, as IRQ_STATUS clears       low
set in use, SET_SEL       the set in use takes SET_SEL, so  SET_SEL takes the set in use, so
                          a pending swap completes at once  a pending swap is completed or
                                                            cancelled (free) and none starts
AXI transaction in        an accepted core-domain access    dropped without a response; a
progress                  not yet answered ends with        core-domain write whose READY
                          SLVERR and RDATA 0, exactly once, has risen may or may not have
                          unless it was taken at an edge    taken effect, even if it was not
                          after ``rst_n`` fell (see below)  transferred
                          or its response rises by the
                          second rising edge of ``clk``
                          after ``rst_n`` falls (the third
                          where the fall meets an edge).
                          The latter may instead be
                          answered normally, with the state
                          from before the reset. A write
                          may or may not have taken effect.
                          AXI-domain registers keep working
coefficient and gain      kept                              kept
SRAMs
========================= ================================= =================================

Both resets together set every register that has a reset value to it, with
SET_SEL and the set in use both 0. No port takes a transfer while the logic
behind it is in reset:

* Samples are ignored during a core reset and are not counted.
* ``out_valid`` is low during a core reset.
* AWREADY, WREADY and ARREADY stay low for every address during an AXI
  reset. BVALID and RVALID are low during an AXI reset.
* For core-domain addresses the READY signals are held off while the slave
  sees the core in reset (see Hold-offs), so no core-domain access is
  transferred at an ``axi_clk`` edge that comes more than two ``axi_clk``
  cycles after ``rst_n`` falls (five ``clk`` cycles where the fall meets a
  ``clk`` edge), until the core has left reset.
* A core-domain access transferred at an edge after ``rst_n`` fell is held
  until the core has left reset, then carried out and answered normally. If
  ``rst_n`` falls again before the first rising edge of ``clk`` after the
  core has left reset, the access is held through that reset too. If it
  falls after the second such edge, the access ends as any open access
  does. In between, or where the fall meets one of these edges, either may
  happen. No access reaches the core logic while it is in reset.

READY and VALID change only at rising edges of ``axi_clk``, so the master
and the slave agree on every transfer at any phase of either reset. A READY
that has risen cannot be withdrawn before its transfer edge, because the
port budget gives the master 8.7 ns of each ``axi_clk`` cycle. An access
whose READY rose before ``rst_n`` fell is therefore still transferred, and
held as above.

An access presented in the first cycle after either reset ends is taken as
soon as the hold-off ends and is answered normally.

Minimum lengths
~~~~~~~~~~~~~~~

============= ======================== ==========
reset         minimum low time         in ns
============= ======================== ==========
``rst_n``     4 cycles of ``clk``      34.8
``axi_rst_n`` 2 cycles of ``axi_clk``  34.8
============= ======================== ==========

Every register of the domain in reset is cleared asynchronously at the
assertion, so no pipeline, buffer or handshake of that domain needs a clock
edge to clear, and the synchroniser keeps the domain in reset for two edges
after the release. Registers that the other domain reads are the exception:
BEAM_EN and IRQ_STATUS are cleared at their domain's first clock edge, the
toggles and the read data of the handover only by both resets together, and
the request fields by neither. The length is set by what must be loaded at
clock edges while a reset lasts:

* During a core reset, the core's copy of the AXI request toggle and the set
  in use are loaded on ``clk``, and the AXI side's copy of the acknowledge
  toggle on ``axi_clk``.
* During an AXI reset, SET_SEL and the AXI side's copy of the acknowledge are
  loaded on ``axi_clk``, and the core's copy of the request is loaded and any
  core-side access is abandoned on ``clk``.

Each load needs one edge that falls clear of the recovery window of the
asynchronous assertion, or one edge at which the synchroniser shows the
other domain in reset. Both minimum lengths span two rising edges of
``axi_clk`` and four of ``clk`` at any phase, so at least one ``axi_clk``
edge and three ``clk`` edges lie a full ``clk`` cycle after the assertion,
and each synchroniser shows the reset at two ``axi_clk`` edges or more. The
AXI side keeps a record of a core reset from the first edge at which its
synchroniser shows it until it has seen the core out of reset between
transactions, so even a minimum-length core reset ends with SLVERR every
open access whose response comes later.

Releases 1.0 to 1.3 have no synchroniser between the domains. There the
registers of each domain read the other domain's reset, toggles, request
fields, BEAM_EN and IRQ_STATUS while that reset clears them, and an access
transferred after ``rst_n`` fell ends with SLVERR. The releases document
gives what this can do.

Speed grade of 130 MHz
~~~~~~~~~~~~~~~~~~~~~~

In the 130 MHz grade (release 1.1) each slice takes its core reset from a
register of its own in the top. The register is cleared asynchronously with
the rest of the core and set at the first ``clk`` edge after the
synchronised reset is released. The table gives what differs from release
1.0, and the rest of this section holds for the grade as written.

================================================ ================ ================
item                                             release 1.0      grade
================================================ ================ ================
assertion of ``rst_n`` reaches the slices        asynchronous     asynchronous
core logic of the top leaves reset, rising edge  second           second
of ``clk`` after ``rst_n`` rises
slices leave reset, rising edge of ``clk`` after second           third
``rst_n`` rises
minimum low time of ``rst_n``                    4 cycles,        4 cycles,
                                                 34.8 ns          30.8 ns
minimum low time of ``axi_rst_n``                2 cycles,        2 cycles,
                                                 34.8 ns          30.8 ns
================================================ ================ ================

The first sample strobe that a beam can count after a core reset comes one
``clk`` edge later than in release 1.0. It still lies within the 4 cycles
that Samples allows after the core leaves reset, so the rule given there
holds for the grade. The minimum lengths stay the same in cycles, because
the slices' registers are cleared at the assertion and need no clock edge
during the reset. In test mode the registers are bypassed like the
synchroniser, so ``rst_n`` acts on the slices directly.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, either outcome is correct.

===================================== ======================================================
case                                  outcome
===================================== ======================================================
AXI write and read of one address     The write goes first and the read returns the new
presented in one cycle                value. A read whose ARREADY rose before the write's
                                      VALIDs were complete goes first and returns the old
                                      value.
AXI write and merger read of the      The merger reads first. The AXI access waits for a
gain SRAM                             free cycle, and no new frame starts while it waits.
                                      A word first presented after the edge at which the
                                      write's BVALID rises uses the new gain. A word first
                                      presented at that edge, or earlier, may use either
                                      value.
AXI access to COEF_SHADOW and the     They never meet. The broadcast reads only the set in
broadcast                             use, and COEF_SHADOW accesses are held off while the
                                      sets change roles.
swap request and coefficient writes   From the request until the swap takes effect, reads
                                      and writes of COEF_SHADOW and writes of COEF
                                      (including a second swap request) are held off.
                                      SWAP_PENDING reads 1 meanwhile.
swap and a recompute                  The swap waits until every started frame, including
                                      its recompute, has passed or been flagged. The
                                      recompute uses the old set.
error injection and a frame in        A filter or double error goes to the next frame
flight                                whose filtering starts after the pulse arrives, and
                                      never to a frame already started. An FFT error goes
                                      to the next first transform that starts after the
                                      pulse, which can be that of a frame already filtered
                                      or being filtered.
write of 1 to IRQ_STATUS and a new    The event wins and the bit stays set.
event in the same cycle
write of IRQ_MASK and a new event in  The event sets its IRQ_STATUS bit and is counted in
the same cycle (release 1.3's ECO on) every case. A write that sets MASK_ALL holds ``irq``
                                      low from the next ``axi_clk`` edge after the one at
                                      which its BVALID rises. Whether the event raises
                                      ``irq`` for the one ``axi_clk`` cycle before that
                                      edge is free. After a write that clears MASK_ALL,
                                      the event raises ``irq`` at the first ``axi_clk``
                                      edge after BVALID rises at which its bit is set, if
                                      its source is enabled.
counter read and an increment in the  The read returns the value before or after the
same cycle                            increment (free).
core reset and an accepted AXI        A core-domain access not yet answered ends with
access                                SLVERR and RDATA 0, exactly once, unless its response
                                      rises by the second rising edge of ``clk`` after
                                      ``rst_n`` falls (the third where the fall meets an
                                      edge). Such an access may instead be answered
                                      normally, with the state from before the reset.
                                      Whether a write took effect is free. One transferred
                                      at an edge after ``rst_n`` fell is held, then carried
                                      out and answered normally once the core has left
                                      reset. If ``rst_n`` falls again before the first
                                      rising edge of ``clk`` after the core has left
                                      reset, the access is held through that reset too.
                                      If it falls after the second such edge, the access
                                      ends as any open access does. In between, or where
                                      the fall meets one of these edges, either may
                                      happen. Where the first fall meets the transfer
                                      edge either may happen. An AXI-domain access is
                                      answered normally.
AXI reset and an AXI access whose     No response. Whether a core-domain write took effect
READY has risen                       is free, even if it was not transferred.
core reset and a pending swap         The set in use takes SET_SEL at once.
AXI reset and a pending swap          SET_SEL takes the set in use. Whether the swap took
                                      effect is free, and SWAP_PENDING reads 0 afterwards.
BEAM_EN cleared with frames in        The partial input frame is discarded. Complete frames
flight                                are filtered, recomputes run, and every started frame
                                      is delivered.
BEAM_EN set while the slice is busy   The enable takes effect, and the frame count
                                      restarts, only when the slice is idle.
``out_ready`` low and new input       The output stops without loss. Once a beam's buffers
                                      are full its input frames are dropped whole and
                                      counted as overruns, and no frame that an open frame
                                      still needs is overwritten.
===================================== ======================================================

Ports of chn_slice
------------------

=================== ===== ======= ================================================
port                dir   width   function
=================== ===== ======= ================================================
clk                 in    1       core clock
rst_n               in    1       synchronised core reset from the top, active low
smp_valid           in    1       sample strobe
smp_i, smp_q        in    12      sample, signed
coef_data           in    32      coefficient word {tap_hi, tap_lo}
coef_res            in    4       {r(tap_hi), r(tap_lo)}
coef_first          in    1       high on word 0
chan_data           out   32      FFT word {rQ, rI, Q[13:0], I[13:0]}
chan_index          out   6       channel of chan_data
chan_flag           out   1       the frame was flagged
chan_valid          out   1       word valid
chan_ready          in    1       word taken
cfg_enable          in    1       beam enable (level)
cfg_hold            in    1       drain: start no new frame (level)
cfg_inject          in    3       error injection pulses: filter, FFT, double
sts_idle            out   1       the slice holds no frame, not even a partial
                                  input frame
sts_drained         out   1       high while ``cfg_hold`` is high and every
                                  started frame has passed or is flagged
sts_recompute       out   1       pulse: a frame is recomputed
sts_flagged         out   1       pulse: a frame is flagged
sts_overrun         out   1       pulse: an input frame was dropped
sts_saturate        out   1       pulse: a rounding saturated
scan_en             in    1
test_mode           in    1
scan_in             in    4
scan_out            out   4
=================== ===== ======= ================================================

* ``rst_n`` asserts asynchronously and is released on a ``clk`` edge, as a
  timed input.
* The coefficient words arrive one per cycle (two with ``LANES = 1``), five
  edges after the top's address register, and ``coef_first`` marks word 0.
* A word moves on ``chan_*`` at a rising edge where ``chan_valid`` and
  ``chan_ready`` are both high. ``chan_valid`` rises for word 0 only when the
  whole frame may be sent, and ``chan_flag`` is constant over a frame.
* ``cfg_enable`` and ``cfg_hold`` are levels, ``cfg_inject`` is a one-cycle
  pulse per injection. ``sts_idle`` and ``sts_drained`` are levels, and each
  other ``sts_`` output is a one-cycle pulse per event. ``sts_drained``
  follows ``cfg_hold`` two edges later.

Half-rate derivative (release 1.4)
----------------------------------

The half-rate derivative (``chn_top_half``) is the block with one MAC lane
per slice, at release 1.0's clocks: ``clk`` at 115 MHz and ``axi_clk`` at
57.5 MHz. Everything in this specification holds for it, with the changes
in the table.

======================================== ========================= =========================
item                                     releases 1.0 to 1.3       release 1.4
======================================== ========================= =========================
least spacing of a beam's samples        6 ``clk`` cycles          12 ``clk`` cycles
frame of 64 samples at that spacing      384 cycles                768 cycles
one coefficient word at a slice's        one cycle                 two cycles, with
``coef_`` pins                                                     ``coef_first`` high in
                                                                   both cycles of word 0
IRQ_MASK at 0x024                        from release 1.3's ECO    in the RTL
slices leave reset, rising edge of       second (1.0), third       second
``clk`` after ``rst_n`` rises            (1.1 to 1.3)
minimum low time of ``rst_n`` (4         34.8 ns (1.0), 30.8 ns    34.8 ns
``clk`` cycles) and of ``axi_rst_n``     (1.1 to 1.3)
(2 ``axi_clk`` cycles)
======================================== ========================= =========================

Samples and output
~~~~~~~~~~~~~~~~~~

A beam delivers at most one sample every 12 cycles. The design
specification's cycle budget at one lane, with its room for one recompute
in every eight frames, holds at that rate. Input frames that do not fit are
dropped whole and counted as overruns, and counting starts, as Samples
gives. The merged output keeps its words, tags, order and handshake,
and carries at most 256 words in every 768 cycles on average.

Coefficients at the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's coefficient address advances on every second ``clk`` edge. Each
word and its residues therefore stay at every slice's ``coef_`` pins for two
cycles, five edges after the address register, and ``coef_first`` is high
in both cycles of word 0. A slice finds word 0 by the rising edge of
``coef_first`` and multiplies ``tap_lo`` in the first cycle and ``tap_hi``
in the second. A swap still takes effect at a word 0 after the slices have
drained. The drain is counted in coefficient periods of 512 cycles, so
SWAP_PENDING can read 1 about twice as many cycles as at two lanes. The
spacing of swaps at which none costs a sample is given in the design
specification, section Half-rate derivative (release 1.4).

Registers
~~~~~~~~~

The register map is that of release 1.3's ECO. IRQ_MASK at 0x024 is part of
the RTL and behaves as Interrupt mask gives: it answers OKAY, holds
MASK_ALL in bit 0, is cleared by the AXI reset alone and holds ``irq`` low
while MASK_ALL is 1. Every other register, field, reset value and answer is
release 1.0's. A driver written for release 1.0 or 1.2 runs unchanged with
MASK_ALL at 0.

Resets
~~~~~~

The resets act as Resets gives for release 1.0. The registers that only
the one-lane RTL has are the coefficient store's phase, which advances the
address on every second edge, the filter's copy of the previous
``coef_first``, which finds its rising edge, and the filter's read-enable
and bank registers, which follow its reads of the branch store. All are
cleared by the core reset, and the address restarts at word 0, so the first
word 0 after a core reset is held for two cycles like every other word. No reset,
synchroniser, hold-off or handshake of the RTL is counted in frames or
lanes. The derivative has no slice reset registers (the 130 MHz grade's),
so the slices leave reset on the second rising edge of ``clk`` after
``rst_n`` rises, with the top's core logic. The AXI hold-off after a core
reset stays up to 3 ``axi_clk`` cycles, and injection pulses still reach
the slices within 4 ``clk`` cycles.

The minimum lengths stay 4 cycles of ``clk`` and 2 of ``axi_clk``, 34.8 ns
each, because every register of the domain in reset is cleared at the
assertion and the loads that a reset needs are those of release 1.0 (see
Minimum lengths). What does scale with the frame is the time that a frame
takes through a slice and the drain of a swap, and neither bounds a reset.
