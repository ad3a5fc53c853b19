Grade of 130 MHz: first sign-off of both levels
================================================

Both levels of the grade were built to GDS on the updated kit (``make
GRADE=130 slice-gds slice-views top-final``) and run through the sign-off
command, the slice first, then the top on the slice's views, and then
through the own checks (``make GRADE=130 own-checks banned-cells``). Each
fault that a run or a check showed was fixed at its cause and the level
built and run again. The figures below are those of the last runs, on the
build of commit ``e10cacc``, which the release run rebuilt from a clean
checkout (run 2026-12-25-release-1.1).

Slice
-----

The slice passed every check at its first run::

    SIGNOFF FAIL chn_slice_130 (not signed off): 29 passed; failed: record
    SIGNOFF PASS chn_slice_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first run failed only for want of its row in ``runs/signoff.csv``, which
the second run, with ``--record``, wrote. The ban check then failed on it
(see Banned cells below), and the slice was built and recorded again::

    SIGNOFF PASS chn_slice_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================= ================== ==================
figure                            release 1.0 after  grade
                                  the kit update
================================= ================== ==================
setup, func, slow corner          +0.839 ns          +0.583 ns
hold, func, fast corner           +0.060 ns          +0.059 ns
setup, shift, slow corner         +9.21 ns           +9.07 ns
worst setup path                  butterfly residue  MAC lane accumulate
                                  check
clock skew                        147 ps             137 ps
synthesized cells                 17,166             17,388
placed cells                      20,678             20,420
utilization, routed               63.2%              63.2%
power, workload                   22.07 mW           24.90 mW
static drop, worst rail           0.68 mV            0.66 mV
================================= ================== ==================

Top
---

The first run of the top (``--out build/signoff/chn_top_130_try``) passed
timing and every layout check, and showed one fault of its own::

    FAIL  gatesim      22 of 24 items passed, 268 s
            fail synth/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 307688000: watchdog: test test_mode still running after 40001 cycles

Gate-level simulation of the top's netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL passed the ``test_mode`` run, from zeros and from random starts, but
both netlists of the top stayed in reset for the whole run. A probe bound
into the gate-level model showed the synchronised core reset low while
``rst_n`` and ``test_mode`` were both high. The simulator had taken the term
``rst_n & test_mode``, which the four test-mode bypass multiplexers of the
slice reset registers and the core synchroniser's own bypass shared, into a
variable of its own, and computed that variable only at the start. Release
1.0's netlist, with two users of the term, and the grade's top synthesized
without patch 0002 both passed; the grade's netlist with the four bypass
multiplexers removed by hand still failed, so the fault follows how the
simulator orders the shared term, not the function.

The slice reset registers were then held inactive by ``scan_en`` in place
of the test-mode bypass, and both netlists passed all 24 gate-level runs.
A review of the change (the design review's row R1) showed that this lets a
scan cell clear a whole slice at capture: a 0 shifted into a register makes
its slice's reset low as soon as ``scan_en`` falls. The bypass was restored.
The command's gate-level ``test_mode`` run then fails again on the
synthesized netlist, with the same symptom, and release 1.0's runs and the
grade's runs without the bypass pass. The item stands in
``signoff/pending`` as a fault of the command::

    chn_top_130:gatesim:*test=test_mode  tool: the command's gate-level simulator keeps the term rst_n & test_mode, ...

and the own check ``gatesim-test-mode`` stands in for it. It runs the same
testbench test on the top's synthesized and final netlists, the slices as
RTL and the cells from the typical Liberty, in the project's simulator::

    PASS test_mode on the synth netlist
    PASS test_mode on the final netlist

The synthesized netlist's run checked 2,880 words with 3 interrupts. The
check was seen to fail on a copy of that netlist with slice 1's ``rst_n``
tied low::

    ERROR at 224406000: beam 1 RECOMPUTE_COUNT is 0, expected 1
    FAIL test_mode on the synth netlist

Slice reset registers and channel C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer had put the four slice reset registers in the hub, up to 1.5 mm
from their slices. A hook after global placement
(``flow/chn_top/slice_reset_place.tcl``) now moves each beside its slice's
``rst_n`` pin, ahead of repair and legalisation. Slice 2's pin faces channel
C, which takes no cells. With its register at the channel's south mouth,
the scan hops and the register's clear ran along the channel, and the
channel count failed::

    C        vertical    Metal2+Metal4      31.20     130    82  63.1%  at 813.6 um
    channel_tracks: FAIL: channel C uses 63.1% of its tracks, over 60%

At the north mouth, where the clear arrives from the synchroniser, channel C
reads 78 nets of 130 tracks, 60.0%, at the specification's limit. Release
1.0 had 65 (50%); the grade's first top, with the registers left in the
hub, had 70 (53.8%).

Removal of the AXI reset in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    fail removal/shift/slow_1p08V_125C: -0.12505 ns (at least 0), axi_rst_n to u_axi_reset.stages[1]$_DFF_PN0_/RESET_B; 2 of 1702 endpoints miss, by 0.2501 ns in all

In shift mode ``axi_rst_n`` has a minimum delay of 0 ns from the core
clock's mean arrival (3.33 ns), and the AXI synchroniser's clock ends at
3.78 ns, so the release arrived 0.125 ns too early for the removal check.
The first grade top had passed it by 0.62 ns with the same constraints, and
release 1.0 by 0.63 ns. A bound on the resets in shift mode in place of the
removal check was tried and refused by the early run (``port_hold``: the
ports were still timed against the clock, with hold cut), and would have
needed release 1.0's shift constraints changed. The grade's top instead puts
two of the shortest delay gates in front of each clear of the AXI
synchroniser (``flow/chn_top/axi_reset_delay.tcl``). Repair removed them at
first, since no limit asked for them, so they are kept from it.

Banned cells
~~~~~~~~~~~~

With both levels passing, the ban check of the own checks failed::

    build/signoff/chn_slice_130/layout/final.v: 20384 instances, banned: sg13g2_inv_1 467, sg13g2_sdfrbpq_1 2179
    build/signoff/chn_top_130/layout/final.v: 11944 instances, banned: sg13g2_sdfrbpq_1 1651
    FAIL banned_cells

Synthesis had left the banned cells out, and the flow's own stages set the
kit's dont-use list, but two steps ran outside both. The scan swap replaced
each plain flip-flop by its drive-1 scan twin, which the update bans, and
the stock floorplan stage's timing repair, which runs before any dont-use
list is set, had sized 956 inverters down to drive 1 (467 were left at the
end). The scan swap now takes the drive-2 twin where the kit bars the
drive-1 one (release 1.0's kit bars none, so its swap is unchanged), and a
hook ahead of the grade's floorplan sets the kit's dont-use list. Both
levels were built and signed off again with no banned cell.

Lockup latches and the top's spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the bypass restored the top's spread among its own registers read
338 ps, 3.35 to 3.69 ns, with the four core chains' lockup latches as its
late end: the stitch had hung each on the clock net of its chain's last
flip-flop, behind the merger's clock gate. They now hang on their clock's
root net, where the tree builder balances them with the registers, and the
spread is 220 ps. Setup lost 0.18 ns on the scan hop from slice 2 to slice
3 (+0.631 to +0.450 ns), which has half a cycle of the shorter period.

Last runs
~~~~~~~~~

::

    SIGNOFF PASS chn_slice_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN chn_top_130 (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, faults, record

================================= ================== ==================
figure, top                       release 1.0 after  grade
                                  the kit update
================================= ================== ==================
setup, func, slow corner          +1.166 ns          +0.450 ns
hold, func, fast corner           +0.036 ns          +0.046 ns
setup, shift, slow corner         +8.25 ns           +8.41 ns
removal, shift, slow corner       not listed         +0.729 ns
worst setup path                  not listed         scan hop from slice
                                                     2 to slice 3
worst hold path                   AXI register into  AXI register into
                                  a coefficient SRAM a coefficient SRAM
clock spread among the top's      383 ps             220 ps
registers
port register skew                196 ps             131 ps
synthesized cells                 9,151              9,240
placed cells                      12,177             12,011
power with the slices, workload   103.20 mW          116.50 mW
static drop, worst rail           3.77 mV            3.71 mV
mutants, all and control          93% and 75%        93% and 75%
channel C at global route         50%, frozen        57.7%
================================= ================== ==================

The top's spread comes from the project's skew script (``make GRADE=130
grade-skew``), at the slow corner on the sign-off run's layout and
extraction::

    clock_skew: sinks 1707 resized 0 greedy_moves 0 spread_start 0.2203 spread 0.2203 setup 0.4504 hold_slow 0.3185
      earliest 3.2967 slice_reset_release[1]$_DFF_PP0_/CLK
      latest   3.5355 scan_lockup_4/GATE_N

Before the latches moved, the top read 338 ps; the first grade top, with
the slice reset registers left in the hub, 295 ps, from the coefficient
flight registers of slice 0 (3.17 ns) to the lockup latches (3.47 ns). The
drive-1 chain that set release 1.0's early end is gone with the updated
kit. A tighter bound on the tree builder, 0.1 and 0.15 ns in place of 0.2,
gave 125 ps on that first top but delayed all of its registers by 2.2 ns
and took setup from +0.74 to +0.26 ns, so it is not used
(``TOP_CTS_MAX_SKEW``).

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

Every own check passed on the last runs: scan shift through every chain of
both levels, the four-state run after reset, the butterfly loop, the
coefficient broadcast (5 edges in every slice), the IR split (VDD 0.66 mV
in the slice and 3.71 mV at the top, 4.37 mV of 36 mV), current density
(worst 13.6% of the kit's limit in the slice, 32.7% at the top, on Metal1
pins beside the hub's clock buffers), TopMetal2, the clock-path slew (no
SDC sets a limit), flat timing, the ban check and the gate-level
``test_mode`` run on both netlists. The hand-off views of the grade, timed
from the hand-off files alone, read sign-off's figures within 0.014 ns::

    handoff func  slow setup   0.4644 ns  sign-off   0.4504 ns  difference +0.0140 ns  limit 0.1538 ns  pass
    handoff func  fast hold    0.0551 ns  sign-off   0.0456 ns  difference +0.0095 ns  limit 0.1538 ns  pass

Flat timing and the reset's release
-----------------------------------

The flat timing check (``checks/flat_timing.py``) reads both levels' netlists
and sign-off parasitics and times the whole top. It now lists the resets'
recovery endpoints and the worst path into each slice through its
``rst_n``.

====== ==================== ========= ========
mode   corner               setup     hold
====== ==================== ========= ========
func   slow 1.08 V 125 C    +0.457 ns +0.248 ns
shift  slow 1.08 V 125 C    +8.356 ns +0.248 ns
func   fast 1.32 V -40 C    +1.399 ns +0.043 ns
shift  fast 1.32 V -40 C    +9.208 ns +0.043 ns
====== ==================== ========= ========

Recovery of the core reset at the slow corner, functional mode, on the last
build:

================================================ ========= ========================
path                                             slack     release 1.0, 8.695 ns
================================================ ========= ========================
synchroniser to the slice reset registers        over      none
                                                 +2.41 ns
slice 0's reset register into slice 0            +1.201 ns +0.899 ns from the
                                                           synchroniser
slice 1's reset register into slice 1            +2.754 ns
slice 2's reset register into slice 2            +2.500 ns
slice 3's reset register into slice 3            +1.978 ns
================================================ ========= ========================

The release now crosses the L in two cycles, each with over 1.2 ns to
spare, where release 1.0's single path would have missed by about 0.10 ns
at 7.692 ns. On the build with the resets held by ``scan_en`` the same
paths read +2.049 ns and +2.074 to +3.048 ns. The worst flat setup path,
+0.458 ns, is the scan hop from slice 2 into slice 3
(``u_slice3/u_sequencer.out_pointer[1]``), as the top's own run gives it.

Not run here
------------

The kit's extra DRC rules are left out at both levels, as in release 1.0.
