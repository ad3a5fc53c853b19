Reset crossings mended: release 1.3.1 and the derivative's top
==============================================================

A reset of one domain cleared registers between clock edges, and the other
domain's registers, READY outputs and SRAM pins took those values with no
synchroniser (design review, rows R1 to R3). The mend,
``eco/0003-reset-crossings.patch``, changes only ``chn_axi_regs``,
``chn_core_regs`` and ``chn_top`` and adds the synchronisers of
``chn_level_sync.sv``. It goes after the IRQ_MASK change into release 1.3's
RTL, which makes release 1.3.1 (``make GRADE=130rs``), and into the
derivative's RTL. Both slices are unchanged, and both tops were built
again. The builds that were signed off are those of commit ``f3ce4f8``,
which the later commits do not change.

Checks before layout
--------------------

``make rdc-check`` and ``make rdc-check-bad``, Yosys with the slices, SRAM
macros and clock gate cell as black boxes, about 9 s each:

============================ ======= ============================================
RTL                          faults  accepted synchroniser crossings
============================ ======= ============================================
release 1.3.1                0       ``u_axi_reset.stages`` into
                                     ``u_axi_run_sync``, ``u_core_reset.stages``
                                     into ``u_taken_in_reset``
derivative with the mend     0       the same two
release 1.3, ECO top         88      (fails, as it must)
release 1.0                  86      (fails, as it must)
============================ ======= ============================================

On release 1.3 the faults are the known crossings: ``core_live`` into 15
AXI registers, ``ack``, ``ack_rdata`` and ``irq_status`` into AXI registers,
the request toggle and fields into the core's registers and the coefficient
and gain SRAM pins, ``beam_enable`` into the slices' ``cfg_enable``, and the
AXI reset's synchroniser into the core's start and abort. About 20,000 paths
within one domain were counted and not judged. Mutated copies of the
mended RTL, not kept, were each caught: ``beam_enable`` with an
asynchronous reset again (4 faults), ``ack`` cleared by the core reset again
(6), the ``axi_run`` synchroniser removed (12).

The bench copies take ``eco/0002``, ``eco/0004`` and ``eco/0005``. The
reset-phase cases run inside the ``resets`` run, since the sign-off limits
allow no thirteenth run. On both builds the summary reads::

    reset phases: 22 phases x 4 accesses = 88 cases; rst_n fell before the transfer edge in 39
    (36 taken at the usual edge, 3 held off, all OKAY after the core left reset), after it in 27
    (11 OKAY, 16 SLVERR); 22 reads of CTRL answered as without a reset; 0 failed

On release 1.3.1's RTL without the mend (``make rs-bench-bad``) 18 cases
fail with "rst_n fell before the transfer edge but the access answered
SLVERR". Seeds 2 to 8, and the same runs in the simulator, gave the same
summary.

With the mend, the ``events`` run first failed at seed 1 in its IRQ_MASK
race ("with IRQ_MASK set one edge after the event irq rose at 13 and fell
at 17, expected 15 and 17"). The race takes the edge at which an armed gain
error reaches IRQ_STATUS after ``out_ready`` rises again as fixed. Traces
of the three runs showed the event at 13 cycles in the first calibration
and 12 in the masked runs, because the stalled merger pipeline held a gap
in front of the hit word in the first stall only. The mend moved the stall
by changing the AXI latency, and the old bench fails on release 1.3's RTL
too when the stall starts three cycles later, and on release 1.3.1 at seeds
1, 7, 38, 41 and 47 of 60. ``eco/0005-mask-race-steady-event.patch`` lets one
word out after the error is armed; the event then comes 4 cycles after the
release in every run, at seeds 1 to 60 and stall delays of 0 to 19 cycles,
on releases 1.3 and 1.3.1 and the derivative. Release 1.3's bench keeps the
old race.

Faults of the build
-------------------

* The spare script gives a cluster's flip-flop the reset net on most of its
  domain's registers. The mend's request fields and BEAM_EN have no reset,
  so the tie net won for ``axi_clk`` on both tops, and the spare inventory
  failed on the names of the tie cells that repair then gave those
  flip-flops (``spare02_flop_2886``). Registers without a reset are now left
  out of the count.
* On the derivative's top a cluster centred 12 um east of channel B left
  ``spare03_nand2_0`` in the channel after legalization. The derivative's
  top keeps centres 20 um from a keep-out's x edges. A first try with 20 um
  in y too left 24 AXI registers at the south edge beyond every cluster's
  reach, so the wider margin applies in x only.
* A grade's RTL copy was not remade when only its list of patches changed.
  The list is now a prerequisite of the copy.
* The run table had no row for release 1.3.1, and the derivative top's
  excepted endpoints fell from 14 to 12. Runs with ``--record`` (the whole
  run for release 1.3.1, ``--only exceptions`` for the derivative's top)
  wrote the rows before the release runs.

Layouts and verdicts
--------------------

=================== ==================================== ==========================================
layout              GDS MD5                              sign-off with ``--release``
=================== ==================================== ==========================================
1.3.1 slice         ``0d3d2d5b4e7ba714c0d6d2f89358a419`` SIGNOFF PASS chn_slice_130rs: 30 passed
                    (release 1.3's base slice)
1.3.1 top           ``8a69a2fb045a56021d8ad6cf8672c309`` SIGNOFF PASS chn_top_130rs: 31 passed
derivative slice    ``363caae4fdb7e82512349459bf08b2af`` SIGNOFF PASS chn_slice_half: 29 passed
                    (the first pass's)
derivative top      ``08994f92dcebca4b002df9afefce807d`` SIGNOFF PASS chn_top_half: 31 passed
=================== ==================================== ==========================================

Release 1.3.1's top passes the command's gate-level run, ``test_mode``
included (``gatesim`` 24 of 24), which release 1.3's tops failed with the
``tool:`` fault. ``rtl`` rests one compare point of each top
(``u_merger.check_mismatch``) on 20,000 random cycles. Own checks of both
builds, from ``make signoff-130rs`` and ``make signoff-half``: scan shift,
butterfly loop, coefficient broadcast (5 edges), IR split, current
density, TopMetal2, clock-path slew, flat timing, the ban check, the
project's gate-level ``test_mode`` run on both netlists, the spare
inventory of both levels, the derivative's feed points and the hand-off
timing all pass.

================================== ======================== ========================
figure                             release 1.3.1            derivative with the mend
================================== ======================== ========================
top setup, slow; hold, fast        +0.720 ns, +0.072 ns     +1.338 ns, +0.083 ns
flat, func setup and hold          +0.620 ns, +0.063 ns     +0.467 ns, +0.073 ns
flat, shift setup and hold         +8.518 ns, +0.063 ns     +8.515 ns, +0.073 ns
power, frames 12 to 28, top with   157.84 mW (161.0)        78.37 mW (no goal)
its slices
static IR drop, slice + top        VDD 4.23, VSS 1.61 mV    VDD 1.30, VSS 1.39 mV
current density, slice and top     10.4%, 21.7%             14.2%, 11.1%
hand-off views, worst difference   +0.042 ns                -0.004 ns
clock spread, slice and top        0.106 ns, 0.240 ns       0.111 ns, 0.174 ns
spares at the top                  19 clusters, 2.04%       23 clusters, 2.08%
channel C at global route          49.2%                    59.2% (limit 60%)
synthesized cells of the top       8,239                    8,283
================================== ======================== ========================

Each chain then ran once more as one command on a clean clone of commit
``3d30393`` with an empty build folder, ``make signoff-130rs`` and ``make
signoff-half`` beside each other on eight threads each: both rebuilt their
levels to the same four GDS MD5 sums, every sign-off run ended in SIGNOFF
PASS with ``--release``, and the own checks and the hand-off timing passed,
in 22 and 21 minutes. CI (``.ci/run``) passed 42 of 42 steps on a clean
clone of the same commit with an empty HOME.

Skew between the clocks
-----------------------

``make clock-lead-lag`` on the two tops' sign-off runs (integration notes).
The limiting paths are hold paths at the fast corner: ``req_wdata`` into
the core's copy ``cmd_wdata`` when ``axi_clk`` is early, and
``ack_rdata`` into ``s_axi_rdata`` or the core reset's synchroniser into
``core_live`` when it is late.

=============== ================ ================ ================ ================
corner          1.3.1 late       1.3.1 early      derivative late  derivative early
=============== ================ ================ ================ ================
slow            0.765 ns         0.476 ns         0.618 ns         0.550 ns
typical         0.441 ns         0.303 ns         0.392 ns         0.276 ns
fast            0.227 ns         0.230 ns         0.259 ns         0.145 ns
=============== ================ ================ ================ ================

Released layouts
----------------

The mend touched the shared spare script and the grade RTL rule, so every
released layout was rebuilt on a clean clone with an empty build folder:
releases 1.0 (frozen and after the kit update), 1.1, 1.2 and 1.3 (base and
IRQ_MASK ECO) at commit ``3c1f9f2``, and release 1.3's base and ECO again at
commit ``8f9c650`` after the spare script's last change. Every GDS has its
release MD5 sum.

Extra DRC rules
---------------

Both new tops ran the kit's extra rules, latch-up included, with the slices
as black boxes, on four threads beside each other (``signoff run
signoff/chn_top_130rs_decks.toml --only drc`` and the derivative's, as
``make decks-130rs-top`` and ``make decks-half-top`` do, in clones with
copies of the layouts and of the slices' sign-off reports):

================================ ========= ========== ============= ===========
top                              result    wall time  latch-up deck peak memory
================================ ========= ========== ============= ===========
release 1.3.1                    clean     76 min     72 min        3.3 GB
derivative with the mend         clean     67 min     63 min        3.3 GB
================================ ========= ========== ============= ===========

Release 1.3's M5.d marker from the black-box cut does not arise on release
1.3.1's top. The slices are those whose extra rules ran clean before (runs
2026-12-26-extra-drc-1.3 and 2026-12-26-half-extra-drc).

Not done
--------

* The merged tops' extra rules were not run.
* The bench simulates without delays, so the sample of the core reset at
  the transfer edge never shows both of its outcomes.
* The reset-crossing check reads the structure only and does not judge
  paths within one domain (design review, row R6).
