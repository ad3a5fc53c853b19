Release 1.3: spare cells in both levels and the IRQ_MASK ECO
===========================================================

Release 1.3 is release 1.2 with spare clusters in the layout of the slice
and the top (``chn_slice_130sp``, ``chn_top_130sp``), and IRQ_MASK added to
the top by a metal-only ECO on those spares (``chn_top_130sp_meco``). The
levels were built from the committed files (``make GRADE=130sp top-final``,
then ``make GRADE=130sp meco-synth meco-top``), four times at the top and
three times in the slice as the faults below were mended at their cause.
Each was then judged by the sign-off command with ``--record`` on 8 (slice,
top) and 6 (ECO) threads, from commit ``bf40d2d``, whose build the later
commits up to ``dda2357`` do not change.

Verdicts
--------

::

    SIGNOFF PASS chn_slice_130sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN chn_top_130sp (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN chn_top_130sp_meco (not signed off): 30 passed; open: gatesim; not applicable: rebuilt, faults, record

    FAIL  gatesim      22 of 24 items passed
            fail synth/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 307688000: watchdog: test test_mode still running after 40001 cycles
            fail final/test=test_mode: ...

Both tops meet the command's ``test_mode`` fault of releases 1.1 and 1.2
again, on the base's and on the ECO's netlists, so each has its own row in
``signoff/pending``. Everything else passed, the ECO's frozen check and goals
included::

    PASS  frozen       5 of 5 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28

Before and after
----------------

Release 1.2's figures are those of its release run (run
2026-12-26-release-1.2).

=============================== ============ ============ ============
figure                          release 1.2  1.3 base     1.3 ECO
=============================== ============ ============ ============
slice setup, slow               +0.589 ns    +0.622 ns    (the base's)
slice hold, fast                +0.032 ns    +0.069 ns    (the base's)
slice power, frames 12 to 28    34.017 mW    34.301 mW    (the base's)
slice standard cells            312,536 um2  318,331 um2  (the base's)
top setup, slow                 +0.772 ns    +0.731 ns    +0.731 ns
top hold, fast                  +0.073 ns    +0.070 ns    +0.068 ns
top with its slices, frames     156.272 mW   157.514 mW   157.514 mW
12 to 28
top standard cells              202,168 um2  209,347 um2  209,347 um2
top clock skew (command)        0.128 ns     0.253 ns     0.255 ns
top static drop, VDD            2.563 mV     3.218 mV     3.219 mV
channel C                       49.2%        50.0%        (the base's)
=============================== ============ ============ ============

Setup and hold stay within 41 ps of release 1.2's, and both power goals
(35.0 and 161.0 mW) hold. The spread of the top's own registers doubled,
from 0.128 to 0.253 ns. It passes the command's limits, and is listed as
open.

Clock spread at the top
-----------------------

The tree builder gave the top's ``clk`` 2,247 to 3,918 ps of latency,
against 1,420 to 2,904 ps in release 1.2, and warned that cells stood up to
777 um apart, beyond its buffer distance. Two experiments on a copy of the
build (same commit, the top rebuilt from placement) found the cause:

========================================== ================ ==============
top built with                             clk latency      widest gap
========================================== ================ ==============
the release's flow                         2,247-3,918 ps   777 um
strip E's soft blockage removed before     2,247-3,918 ps   777 um
the tree
the 18 ``clk`` spare gates taken off the   1,733-3,404 ps   320 um
clock before the tree
========================================== ================ ==============

The blockage changes nothing. The spare gates on the root clock net are
sinks that the tree builder must reach and balance, and some stand far from
any register, so they add about 0.5 ns of latency to every sink of ``clk``.
The rest, about 0.3 ns, follows the slice's own clock latency, which its 23
spare gates raised by about 0.14 ns in its timing view. Hanging each spare
gate on a leaf of the finished tree, within the kit's fanout limit of 8,
would leave the tree as release 1.2's; that change is not made in this
release.

Faults met and mended
---------------------

Spare gates shut in shift
    The plan tied each spare flip-flop's clock-gate enable low. The early
    run of the first placed slice then failed::

        FAIL  constrained  17 of 19 items passed
                fail endpoints/func: 21 endpoints are unconstrained: scan_lockup_1/D, u_fft.loop_valid[7]$_DFF_PN0_/SCD, ...
                fail endpoints/shift: 21 endpoints are unconstrained: ...

    The command's timer reads a gate whose enable is a constant 0 as shut in
    shift too, although its test enable is high, so the 21 scan inputs behind
    the spare flip-flops were timed in no mode. A case analysis of the gates'
    enables in the shift SDC passed it on a copy of the configuration, which
    shows the cause. The gates now take ``test_mode`` as their enable, which
    is 0 in function, and the early run passes (19 of 19). The floorplan
    check of our own accepts the pins of the spare flip-flops, which the
    functional check_setup lists, and still fails on any other pin (seen on
    a copy with one endpoint added). The slice no longer lists ``test_mode``
    as an unread input.

Channel E over 60%
    The slice's spares changed its timing views, so the top's synthesis
    changed, and its global placement put 30 cells into the lowest 260 um of
    strip E, against 7 in release 1.2. Channel E used 62.0% of its tracks at
    the cut at 1,641.6 um. A first guess, a cluster beside the output pins,
    changed nothing (still 62.0%); the cells stood in the strip before any
    spare was placed. A soft blockage over the strip's first 400 um during
    placement brought it to 53.4%.

Registers out of reach
    The first builds drew the clusters right after global placement. In the
    routed levels 9 slice registers and 15 top registers stood 150 to 190 um
    from a cluster: legalization had moved cells, and the draw had left out
    registers in the margins of the SRAM halos (the gap between the
    coefficient SRAMs, the slice's pin-edge bands). The clusters now go in
    after detailed placement, aim at 140 um, and count every register but
    those in the strips. The routed levels then reach every register within
    139.7 um (slice) and 133.1 um (top).

Top setup at +0.407 ns
    With the clusters after detailed placement, the tree and repair left the
    scan hop from slice 2 to slice 3 with a buf_2 driving 0.34 pF across
    slice 3 (slew 1.08 ns), at +0.407 ns. Repair now aims at 0.3 ns of setup
    slack at the top, and the hop is buffered again: +0.731 ns.

Spare inventory
---------------

``make GRADE=130sp spare-inventory-levels`` on the routed levels::

    chn_slice: 23 clusters, 357 spare cells, 5,223.7 um2, 1.64% of the standard cells
               2251 registers: max 139.68 um, 95th percentile 107.13 um, 0 beyond 150 um
               banned: none
    chn_top:   22 clusters (4 axi_clk), 338 spare cells, 4,946.1 um2, 2.40%
               1670 registers: max 133.08 um, 95th percentile 106.86 um, 0 beyond 150 um
               32 registers in strips E and E' as the stated exception (3 slice reset
               registers, 21 coefficient flight registers in E, 8 AXI request
               registers in E')
               banned: none

Both shares lie above the planned 1.5%, because the reach adds clusters: 5
in the slice and 9 at the top. The plan expected only the slices' reset
registers in the strips. The flight registers beside slice 0 and the AXI
request registers beside the AXI pins stand there too, up to 1,240 um from a
cluster, so a change at them would need a long wire.

Scan shift through every chain, with the spares in, and the ban check::

    chain scan_in[0..3] (slice): 567, 567, 569, 571 flip-flops        PASS scan_shift chn_slice
    chain scan_in[0..3] (top with slices): 2676, 2672, 2679, 2688; chain 4: 105
    10820 of 10820 scan flip-flops on a chain                          PASS scan_shift chn_top
    build/signoff/chn_top_130sp/layout/final.v: 11475 instances, banned: none

The ECO
-------

``eco/irq_mask_map.tcl`` uses clusters 10 (decode of 0x024), 21 (MASK_ALL,
its gate, the ``irq`` multiplexer and the read-data term) and 11 (the
response multiplexer): 11 gates, one spare clock gate and one flip-flop. It
taps only short nets in the hub, the buffered copies of the address bits
among them. A first mapping tapped the request registers at the AXI pins and
rerouted two 1,100 um nets, which broke the antenna rule. A second one met
no pin access beside clock wires while the scratch session kept the clock
wires' spacing rule around them. The final one::

    eco: 28 nets changed, 11 new, 17 wires removed
    eco: 11006 nets held with 187638 shapes, 28 nets to route
    eco: detailed route 2 s
    eco: drc violations 0
    eco: changed nets with antenna violations 0

    clock_arrivals slow: 1714 sinks compared, largest difference 5.624 ps (limit 50.000 ps)
    clock_arrivals fast: 1714 sinks compared, largest difference 1.572 ps (limit 5.000 ps)
    clock_arrivals fast: spare21_flop/CLK is a spare put to use, on axi_clk

Every other net of the final DEF is byte for byte the base's, and so are its
cells, fill included. Timed from the ECO's hand-off views alone (``make
handoff-130sp``), the top gives func setup at the slow corner of +0.702 ns
against sign-off's +0.731 ns, and hold at the fast corner of +0.071 ns
against +0.068 ns.

The ECO's bench is the locked bench with the checks of IRQ_MASK added to its
gain, events, resets and test_mode runs (``eco/0002-irq-mask-bench.patch``).
It passes 16 of 16 on RTL (``make meco-bench``), and fails on copies whose
read-back term or mask gate is cut (``make meco-bench-bad``). The release
draw of mutants put none into the new logic; 12 mutants of it made by hand,
not kept in the project, were each caught by the bench.

Not run here
------------

The ECO's sign-off ran with ``--record``, not ``--release``; the release run
judges every level with ``--release``. The extra DRC rules run in a study of
their own (run 2026-12-26-extra-drc-1.3).
