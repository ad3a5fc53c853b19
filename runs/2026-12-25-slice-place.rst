Slice: first placement of the RTL
=================================

The slice RTL synthesizes to 17,102 cells (2,235 registers, 249,772 um2 of
cells beside 493,834 um2 of SRAM), against the specification's estimate of
17,000 instances. With each flop counted at its scan twin and four lockup
latches, the outline generator sizes the core at 51.9% utilization: a die of
1,480.8 x 1,047.06 um. That is 83 um lower than the planned 1,480 x 1,130
um, because the cells with scan take 0.28 mm2 where the plan assumed 0.36.

The flow then swaps all 2,235 flops for scan flops, stitches four chains of
558 or 559 by place, each ending in a lockup latch, and places the slice.
Placement holds 19,710 instances and 300,544 um2 of cells (53.1% of the core
with the SRAMs, after the floorplan's buffer removal and the placer's
repair).

Timing at the slow corner, with ideal clocks, the functional mode's
sign-off SDC (case analysis on ``scan_en`` and ``test_mode``, port budgets,
5% derates, 0.26 ns setup uncertainty), scan flops and clock gates. The
figures are those of the last CI run, which repeats bit for bit::

    setup_wns_slow 1.053
    setup_tns_slow 0.000
    hold_wns_slow -0.578
    hold_wns_fast -0.240

===================================================== ======== ================================
path                                                  slack    logic
===================================================== ======== ================================
``u_store.g_bank[0].u_sram.u_macro`` (A_DOUT) to      1.053 ns SRAM read 6.91 ns, then two
``u_store.g_bank[0].captured[7]``                              repair buffers into the
                                                               pin-side register
``u_fft.u_butterfly.twiddled_re[11]`` to              1.30 ns  about 40 cells, 6.8 ns: the add
``u_fft.u_butterfly.mismatch``                                 and subtract of the butterfly's
                                                               fifth cycle and the mod-3
                                                               compare of their 32-bit results
``u_fft.u_butterfly`` to ``product_ri[29]``           1.32 ns  the twiddle multiply
``u_filter`` to ``u_filter.total_i[29]``              1.36 ns  the 31-bit sum of the two lanes
``u_fft.g_bank[0].u_sram.u_macro`` (A_DOUT) to        1.86 ns  SRAM read, pin-side register
``u_fft.bank_word[0][6]``
===================================================== ======== ================================

The target for this stage, no worse than -0.43 ns, is met with 1.05 ns to
spare, and no path needs a change of the RTL. The two buffers on the
branch-state read are the placer's repair on a register 8 um from the pin edge.
The butterfly's compare stage is the longest logic. The notes on this kit
expect about 0.6 ns to be lost from placement to global route, so it keeps
its margin for now. Hold is not repaired before the clock tree; the misses
are on the SRAM inputs and the shift paths, as expected.

The placed netlist, with scan outputs removed and ``scan_en`` held at 0, is
equivalent to the RTL (8 s). The early sign-off passes on the placed DEF
(lock, constrained, exceptions, sdc), and the floorplan check passes all 33
items.

Not run yet: clock tree, routing, and anything measured after them (clock
skew, hold after repair, routed slack, drop, DRC).
