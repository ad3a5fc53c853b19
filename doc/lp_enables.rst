Register enables of release 1.2
===============================

Release 1.2 gates clocks in synthesis from the enables that the RTL already
has. Some register groups of release 1.1 have none that synthesis can take:
they reload on every edge, or keep their value through a case arm or a hold
multiplexer that synthesis does not turn into a gate. The grade's third
patch, ``0003-register-enables.patch``, gives those groups enables. It is
applied after the two patches of release 1.1 to the grade's copy of the RTL,
so release 1.0's and 1.1's RTL and netlists do not change.

The patch keeps every cycle at the ports. A register may hold a value that
release 1.1 overwrote, but only where no port reads it, and the SRAM pins
count as ports. Each patched module is therefore proved equal to release
1.1's at its own ports, from reset, with the registers of both left free.

How the enables were chosen
---------------------------

* An enable is an existing valid or strobe signal wherever one serves. New
  logic is limited to the OR of existing events and, in the sequencer, to
  one-hot masks that replace an if-else chain.
* In the slice, synthesis turns the enables into gates on the kit's
  ``sg13g2_slgcp_1`` for every set of at least 8 flip-flops that share an
  enable. Bits that step by a condition are written as an added bit, and
  the sequencer's table as masks, so that a whole group shares one enable
  and is not split into sets below 8.
* At the top, synthesis infers no gate, on release 1.1's RTL as on release
  1.2's. The merger alone, behind a
  reset synchroniser, gets 360 gated bits from the same enables, and 40 once
  the reset port carries the top's ``set_max_delay`` exception. The top's
  new enables are therefore written as gates of their own through the
  ``chn_clock_gate`` wrapper, with ``scan_en`` as test enable, in modules
  that already have that port.
* Left ungated are pulses, valid markers and per-cycle state, every register
  whose value reaches a port in cycles where it is not needed, and the
  handshake registers ``req_seen``, ``ack_seen`` and ``set_in_use``, which
  must load while the other clock domain is still in reset.
* No gate is in front of an SRAM clock pin or a slice's ``clk`` pin.

Register groups
---------------

Loads per frame are the cycles per 384-cycle frame in which the group must
load. They are counted over the workload's steady-state frames 12 to 28
(6,144 edges of ``clk``) from release 1.1's register dump of that window,
the one that the note "Register load duty and clock gate openings" uses, by
evaluating each enable on every edge. The window holds three recomputes,
which raise the filter's figure.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 22 9 30

   * - module
     - registers
     - flip-flops
     - enable
     - loads per frame
     - result
   * - input stage
     - ``slot_valid``
     - 16
     - ``restart``, ``frame_admit`` or ``window_advance``
     - 2.0
     - gated by this patch
   * - input stage
     - ``position``, ``input_frame``
     - 11
     - ``restart`` or ``accept``
     - 64
     - gated by this patch
   * - input stage
     - pin registers ``sample_i``, ``sample_q``; ``write_data``,
       ``write_address``
     - 65
     - none
     - 384
     - ungated: they reach the branch store's write-data and address pins
       in every cycle
   * - input stage
     - ``sample_valid``, ``enable``, ``running``, ``frame_admitted``,
       ``overrun``, ``write_enable``
     - 7
     - none
     - 384
     - ungated: per-cycle state and pulses
   * - branch store
     - ``captured``, at the 512x32 SRAM outputs
     - 56
     - none
     - 288
     - ungated: ``read_data`` is a port of the branch store in every cycle
   * - FFT
     - ``bank_word``, at the 256x32 SRAM outputs
     - 64
     - ``loop_valid[2]`` or ``unload_flight[2]``
     - 248
     - ungated: no port proof (see the gaps)
   * - FFT
     - ``read_address``
     - 16
     - none
     - 384
     - ungated: SRAM address pins in every cycle
   * - FFT
     - load queue, unload slots, ``issue_step``, ``write_step``,
       ``inject_armed``
     - 473
     - RTL's own
     -
     - already gated by synthesis
   * - filter
     - ``coef_word``, ``coef_residue``
     - 36
     - ``valid_pipe[4:1]`` (any), the lanes' clock enable one cycle early
     - 289
     - gated by this patch
   * - filter
     - ``read_address``; ``coef_mark``, ``position``, ``result_buffer``
       and the pipeline markers
     - 18; 53
     - none
     - 384
     - ungated: SRAM address pins; per-cycle markers and counter
   * - filter
     - totals, results, ``load_word``, slot registers
     - 153
     - RTL's own
     -
     - already gated by synthesis
   * - sequencer
     - buffer table (``buffer_frame``, ``retry``, ``double_error``,
       ``filter_failed``, ``fft_waiting``, ``recompute``, ``finished``,
       ``flagged``) and ``open``
     - 104
     - ``commit``, ``filter_done``, ``fft_launch`` or ``fft_done``
     - 3.7
     - gated by this patch
   * - sequencer
     - ``next_frame``, ``oldest_open``
     - 10
     - ``restart``, ``commit_new``, ``skip`` or ``window_advance``
     - 2.0
     - gated by this patch
   * - sequencer
     - ``alloc_pointer``, ``out_pointer``
     - 8
     - RTL's own
     - 1 to 2
     - ungated: two sets of 4 bits, below the minimum of 8
   * - sequencer
     - ``choice_*``, ``fft_start_buffer``
     - 15
     - none
     - 384
     - ungated: ``slot_frame``, ``slot_buffer``, ``slot_inject`` and
       ``fft_start_buffer`` are ports in every cycle
   * - sequencer
     - pins, pulses and status
     - 13
     - none
     - 384
     - ungated: per-cycle state and pulses
   * - slice output
     - ``chan_*``, skid word
     - 79
     - RTL's own
     -
     - already gated by synthesis
   * - merger
     - frame buffer ``buffer_data``, ``buffer_tag``, eight words
     - 320
     - own gate per word: ``push`` and ``tail`` at that word
     - 32 per word
     - gated by this patch; release 1.1 loads them behind the datapath
       gate, open on 321 edges a frame
   * - merger
     - skid word ``skid_data``, ``skid_tag``
     - 40
     - own gate: ``deliver`` and not ``out_take``
     - 26.7
     - gated by this patch; release 1.1 loads it on every ``deliver``
       behind the datapath gate
   * - merger
     - pipeline from ``read_data`` to the check stage, gain registers,
       ``out_data``
     - 584
     - datapath gate and ``move``
     -
     - unchanged: ``out_data`` takes the check stage in every cycle that
       the output takes, valid or not
   * - coefficient store
     - all
     - 263
     - none
     - 384
     - ungated: the broadcast sends a word on ``coef_data`` in every cycle,
       and the shadow set's read register drives ``shadow_rdata``
   * - core registers
     - ``ack_rdata``
     - 32
     - own gate: ``start_register`` or ``read_done``
     - 0.4
     - gated by this patch; synthesis keeps its enable as a multiplexer
   * - core registers
     - counters and ``irq_status``
     - 277
     - RTL's status gate
     -
     - already gated
   * - core registers
     - status samples, injection pulses, access state
     - 43
     - none
     - 384
     - ungated: per-cycle samples of the slices, pulses and state
   * - core and AXI registers
     - ``req_seen``, ``set_in_use``, ``ack_seen``
     - 3
     - none
     -
     - ungated: must load while the other domain is in reset
   * - AXI registers
     - ``req_addr``, ``req_wdata``, ``s_axi_rdata``
     - 74
     - RTL's own
     -
     - ungated: synthesis gates nothing at the top, and the module has no
       ``scan_en`` for a gate of its own

By the duties above, the patch takes about 147 clock edges a cycle off the
slice's flip-flops (103 of them in the sequencer) and about 304 off the top's
own (241 in the merger's frame buffer). The input stage gains 27 gated
flip-flops of its 99; its pin registers stay ungated.

Synthesis
---------

The slice is synthesized with the grade's settings (``make GRADE=130lp
synth-slice``, here into a folder of its own).

========================== ============================ ============================
figure                     release 1.1 RTL              with the patch
========================== ============================ ============================
slice inferred gates       97 gates over 705 bits,      121 gates over 882 bits,
                           165 bits ungated in          56 bits ungated in
                           small sets                   small sets
slice cells, area          15,948, 740,034 um2          15,948, 740,626 um2
slice estimated slack      0.09 ns                      0.13 ns
top inferred gates         none                         none
top gates in the RTL       2                            12
top cells, area            9,247, 6,205,493 um2         8,299, 6,196,384 um2
top estimated slack        0.03 ns                      0.24 ns
========================== ============================ ============================

The top's runs take release 1.1's routed slice view. Its cells fall by 948,
with the hold multiplexers of the frame buffer, the skid word and the read
data gone. The slice's area rises by 0.1%, the cost of 24 gates on groups
that had no multiplexer to remove.

Port proofs
-----------

``make lp-port-proofs`` proves every module that the patch changes. The
modules are read from the patch, so a module that the patch gains is proved
too, and a module without a source list in the make file fails. The golden
is release 1.1's module as the synthesis tool's reference, and the candidate
is the patched module synthesized without clock gates. SRAM macros are black
boxes compared at their pins, and their outputs are free in every cycle.
Each job uses 4 threads and a wall budget of 900 s, and only a proof counts
as a pass: a difference, no answer within the budget and an error each fail
the target and are listed.

================= ========= ==========
module            result    wall time
================= ========= ==========
chn_input_stage   PASS      0 s
chn_sequencer     PASS      1 s
chn_filter        PASS      50 s
chn_merger        PASS      26 s
chn_core_regs     PASS      0 s
================= ========= ==========

These are the times of ``make GRADE=130lp lp-port-proofs``, on the updated
kit's libraries. A run without ``GRADE`` takes the stock libraries and gives
the same results within some seconds. The whole target, with its synthesis,
takes under 90 s.

Every pass names what it assumes, and these assumptions narrow the claim:

* Both designs start from reset and are compared at their ports alone, with
  their registers free to hold different values.
* ``rst_n`` is held low for the first clock tick, and for the core registers
  ``joint_rst_n`` in the same tick. Every register of these modules has an
  asynchronous reset, and both resets are free after that tick.
* ``scan_en`` is held low for the filter, the merger and the core registers.
  Shift opens every gate, and a register without a hold multiplexer would
  then load where release 1.1's register holds.
* The reference's control logic is not checked for its form or for terms
  that cancel.
* The merger's gain SRAM is compared at its pins alone.
* The guard against pulses on clocks and clears that the reference lacks is
  a best effort, and clock domain crossings are not checked. Each of these
  modules runs on ``clk`` alone.

One assumption is strict rather than relaxed: where the reference holds an
unknown, the candidate must match it for every value that the unknown can
take.

Bad input
---------

``make lp-port-proofs-bad`` makes one enable wrong in each module of the
patch, in a copy of it, builds a copy of the grade's RTL with that copy,
and runs the same proofs. It passes only if each proof ends in a difference.

================= ====================================================== ======= ==================== =========
module            change                                                 result  first port that      wall time
                                                                                 differs
================= ====================================================== ======= ==================== =========
chn_input_stage   slot valid enable without ``window_advance``           FAIL    ``slot_valid[0]``    2 s
chn_sequencer     table enable without ``fft_done``                      FAIL    ``slot_frame[0]``    1 s
chn_filter        coefficient enable ``valid_pipe[4:2]``                 FAIL    ``load_word[10]``    18 s
chn_merger        skid gate on ``deliver & out_take``                    FAIL    ``out_data[0]``      7 s
chn_core_regs     read data gate without ``read_done``                   FAIL    ``ack_rdata[0]``     1 s
================= ====================================================== ======= ==================== =========

Testbench
---------

The locked testbench passes on release 1.2's RTL. The slice's configuration
(``--only lock,design,bench``) ran all 12 runs in 18 s, each ending in BENCH
PASS, with ``frame_cycles`` 384 and ``lost_samples`` 0. Its bench runs the
whole top, so the merger and core register changes are in it too. The top's
configuration with coverage and mutants (``-j 4``) passed in 8 min 37 s:

========== ========================================================
check      result
========== ========================================================
bench      16 of 16 items, 40 s
coverage   3 of 3 items, 41 s
mutants    all 27 of 30 caught (90%, bar 85%), control 15 of 20
           (75%, bar 70%), 516 s
========== ========================================================

One survivor lies in the patch: bit 5 of ``~launch_hit`` stuck at 1 in
``done_hit``. The mask keeps release 1.1's order of precedence, in which an
FFT launch of a buffer goes before that buffer's FFT completion in the same
cycle. The slice never launches the buffer that completes, so the bench
cannot see the term, but the sequencer's ports can, and its port proof needs
it. ``make lp-port-proofs-survivor`` proves the mutant's sequencer against
release 1.1's and passes only when the proof ends in a difference, which it
does.

Gaps
----

* The FFT's bank word registers (64) are not in the patch. With the enable
  ``loop_valid[2] || unload_flight[2]`` they would load on 248 of 384 edges.
  Their port proof stayed undecided at 809 s of a 900 s budget, and a wider
  enable, which keeps every butterfly register equal to release 1.1's, stayed
  undecided at 1,636 s of 1,800 s. The registers feed the butterfly's
  multipliers directly, so the relation between the two designs holds only
  under a condition in front of a multiplier, which the search does not
  close. Release 1.1's FFT against itself is proved in 6 s.
* The kit's behavioural model of the macros holds the last read at
  ``A_DOUT`` until the next read, but the proof takes the outputs as free in
  every cycle. A register at the SRAM pins that loads only after a read
  would therefore equal release 1.1's at every port, yet it cannot be proved
  here: the branch store's capture registers (56), the FFT's bank words and
  the coefficient store's read registers (64).
* A change of ``write_address`` only after a counted sample would need one
  more flip-flop for 9 gated bits, and the FFT's ``read_address`` one for 16.
  Neither is done.
* At the top, synthesis infers no gate. The merger's and the core registers'
  gates are instantiated for that reason, while the AXI registers' enables
  stay multiplexers.
* The proofs cover the RTL. The gated netlists are proved against the
  patched RTL by the flow's own equivalence step, which takes each library
  clock gate as the enable of its flip-flops.
