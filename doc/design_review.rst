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
