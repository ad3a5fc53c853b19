Bench of the half-rate derivative on its RTL
============================================

The derivative (``chn_top_half``, ``LANES = 1``) runs the locked testbench
through a copy under ``build/half/tb``. The copy takes the IRQ_MASK checks of
release 1.3's change and the derivative's own bench patch
``grades/half/bench/0001-watchdog-scale.patch``, which multiplies every
watchdog limit by FRAME/384. All twelve runs were made on the derivative's
RTL (``build/half/rtl``, release 1.0's RTL with the register enables, the
IRQ_MASK change, one lane and the one-SRAM branch store) before any layout,
at 8.695 ns.

Watchdog limits
---------------

The locked bench gives each run a limit in cycles from time zero, a default
limit and a time-out for each AXI transfer. At one lane every frame takes
768 cycles, and the recompute run needs 73,484 cycles against its limit of
50,000. Without the scale patch the bench fails on that run alone
(``make half-bench-bad``)::

    FAIL  bench        15 of 16 items passed, 19 s
            fail run/test=recompute: BENCH FAIL, after: ERROR at 434809000: watchdog: test recompute still running after 50001 cycles

The patch writes each limit as its two-lane value times FRAME / 384, in
64-bit integers. FRAME is 384 at two lanes, so every limit keeps its value
exactly there, and at one lane it doubles. The limits that changed are the
twelve runs' limits, the default of 200,000 and ``AXI_TIMEOUT`` (40,000).
The AXI time-out was scaled too, because a transfer can wait for the output
stream (a gain write held behind a stalled frame), whose pace follows the
frame. The fixed delays of the stimulus were left as they are.

To show that the patch changes nothing at two lanes, the IRQ_MASK copy of the
bench was run with and without the patch on release 1.3's ECO RTL (two
lanes, 7.692 ns). Every run passed in both, and the twelve logs were the same
line for line but for the simulator's wall-time lines.

Runs at one lane
----------------

Made by ``make GRADE=half THREADS=4 bench-top``, which ran twice, before and
after the top's feed points were committed (see below), with the same
cycles, coverage and mutants. The cycles are those that each run prints at
its end, and the time is the simulator's own wall time of the run in the
first. Most of the rest of the bench check's 19 s is the bench's build.
The two-lane cycles are those of the same bench copy on release 1.3's ECO
RTL.

=========== ============ ============= ============= ============ =========
run         cycles,      cycles,       limit,        limit,       wall
            one lane     two lanes     two lanes     one lane     time, s
=========== ============ ============= ============= ============ =========
workload    36,928       21,584        60,000        120,000      0.334
golden      21,564       13,708        40,000        80,000       0.165
events      43,240       30,040        60,000        120,000      0.386
gain        33,414       21,238        60,000        120,000      0.298
beams       29,250       17,426        60,000        120,000      0.243
backlog     42,758       24,534        60,000        120,000      0.372
swap        41,004       25,180        60,000        120,000      0.360
saturate    18,476       12,188        40,000        80,000       0.150
resets      38,524       24,858        80,000        160,000      0.335
reset_sweep 6,646        6,406         60,000        120,000      0.053
recompute   73,484       40,122        50,000        100,000      0.670
test_mode   23,794       14,132        40,000        80,000       0.209
=========== ============ ============= ============= ============ =========

All twelve print BENCH PASS. Their simulations take 3.6 s together, so the
design file's 40 s stays. The bench check took 19 s alone and 57 s inside
``bench-top``, where it shares the four threads with the coverage build. The
workload printed::

    test workload, seed 1, clk period 8.695 ns, 1 lanes
    steady state from cycle 18096 to 30384: 768.00 cycles per 256 words
    FIGURE frame_cycles 768
    FIGURE lost_samples 0
    frames checked 36 36 36 36, flagged 0 0 0 0, dropped 0 0 0 0

which gives ``bench_frame_cycles`` 768 and ``bench_lost_samples`` 0, both on
their goals. The slice's configuration reads the same runs
(``make GRADE=half bench-slice``, 3 of 3 checks passed, the bench through
``chn_top_tb.dut.u_slice0`` to ``u_slice3``).

Coverage and mutants
--------------------

From the first ``bench-top`` run (7 min 48 s, and 8 min 12 s for the
second)::

    PASS  coverage     3 of 3 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 466 s

======================= =============================================
check                   result
======================= =============================================
lines                   100% (1,121 of 1,121)
branches                99.779% (451 of 452), the ``else`` of
                        ``queue_read == queue_mark`` in ``chn_fft.sv:237``
mutants, all            26 of 30 caught
mutants, control logic  16 of 20 caught, 1 more proved equivalent
======================= =============================================

The eight survivors lie at the places that the test plan lists under
"Mutants that survive", and one lies in the derivative's branch store:

============================ =============================================
place                        change
============================ =============================================
``chn_sequencer.sv:230``     bit 5 of ``~launch_hit`` stuck at 1
``chn_branch_store.sv:43``   the one read register is not reset
``chn_mac_lane.sv:43``       the coefficient residue is not reset
``chn_sram_1p_256x32.sv:16`` set 1 is also read while it is written
``chn_fft.sv:237``           the transform does not wait for the queue
``chn_axi_regs.sv:185``      the response code turns OKAY in WAIT_CORE
``chn_fft.sv:230``           the transform buffer follows the start buffer
``chn_sequencer.sv:118``     the recompute bit of the slot choice is not
                             reset
============================ =============================================

The read register of the one-SRAM store loads from the SRAM at every edge,
as bank 1's register of release 1.0 does, and is taken only while a slot
computes with the tap valid. To see whether any check at the ports could
catch them, a study build of the mutant simulator printed every output port
at every falling edge of ``clk``, and each of the twelve runs was repeated
with each survivor on and with none. Seven survivors left every port the
same in every run. ``chn_axi_regs.sv:185`` changed ``s_axi_bresp`` and
``s_axi_rresp`` in 2 cycles of ``resets`` and 4 of ``reset_sweep``, each
time while BVALID and RVALID were low, where the interface specification
leaves them free. So no check was added and there is no second bench patch.
A mutant that is caught (number 0) changed the ports in eleven runs, which
shows that the comparison sees a difference.

Power window
------------

Frames 12 to 28 of the workload are cycles 18096 to 30384 at one lane. The
bench waits half a period twice per cycle, and at its 1 ps precision the half
period of 4.3475 ns becomes 4.348 ns. The command's bench check reports
"the runs applied 8.696 ns", and the workload run ends at 321,125.888 ns,
the falling edge of its cycle 36,928 at 8.696 ns. Cycle n therefore starts at
(n - 0.5) x 8.696 ns in the run whose activity gives power:

============ ====== ============================== ===============
edge         cycle  time                           ns
============ ====== ============================== ===============
start        18096  (18096 - 0.5) x 8.696          157,358.468
end          30384  (30384 - 0.5) x 8.696          264,214.916
length       12288  16 frames of 768 cycles        106,856.448
============ ====== ============================== ===============

At 8.695 ns the window would begin 2 cycles and end 3.5 cycles early. Both
``signoff/chn_slice_half.toml`` and ``signoff/chn_top_half.toml`` carry the
window. No power run was made, as there is no layout yet.

Configuration faults
--------------------

* ``signoff/chn_slice_half.toml`` had ``patience`` under ``[power]``, which
  the command refused ("unknown setting power.patience"). It now stands
  with the other top-level settings.
* ``signoff/chn_top_half.toml`` includes ``signoff/chn_top_half.feeds.toml``,
  which is written from the top's layout, and the command could not read the
  configuration while that file was missing ("No such file or directory").
  For the first ``bench-top`` run, release 1.0's feed file was copied to
  that name in the working tree and removed afterwards. None of the checks
  that ran reads it. The second run used the derivative's own feed file,
  written from its first final DEF.

CI targets
----------

``make half-bench`` runs the lock, design and bench checks of the top on 4
threads into ``build/half/bench`` and fails unless the bench passes (22 s).
``make half-bench-bad`` builds a copy of the bench with every patch but the
watchdog scale, runs the same checks on it into
``build/half/unscaled/signoff`` under ``signoff/chn_top_half_unscaled.toml``
and fails unless the bench fails with the recompute run's watchdog message
(21 s). With the scale patch put back into
that copy, the target failed as it should. Both are in CI.

What was not run or is weak
---------------------------

* No gate-level run, as there is no netlist yet. At one lane the runs take
  1.04 to 1.83 times the cycles of two lanes.
* The stimulus keeps its fixed delays (``clocks(1100)``, ``clocks(150)``,
  ``clocks(300)``, the 1,500-cycle burst of the random ready pattern and
  the random gaps of 10 to 200 cycles between gain updates), so at one lane
  they fall at other points of the frame. Only the recompute run's core
  reset was looked at. At two lanes it falls 171 cycles after slice 0
  commits the recompute slot of the error injected in frame 71. At one lane
  it falls before that slot is committed, so the reset clears the pending
  recompute and the run no longer resets a slice during a recompute slot.
* The survivors were shown not to reach the ports only on the twelve runs'
  stimulus. The reasons that the test plan gives for the other places were
  not worked through again at one lane.
* The branch that coverage misses is the wait for the load queue in
  ``DRAIN``, which no run reaches, and it is also where one survivor lies.
