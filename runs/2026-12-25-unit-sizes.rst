Unit sizes: cells by RTL instance at both levels
================================================

The specification estimated 17,000 instances for the slice and 13,000 for
the top of its own. The flat netlists give 17,166 and 9,153 cells, but their
made-up cell names do not show which unit a cell belongs to. Each level was
synthesized again with the same script, libraries, constraints and register
settings, with every module kept and logic still optimised across the module
borders (``make unit-sizes``, 4 threads). ``flow/scripts/unit_sizes.py``
counts the cells, flops and cell area of each RTL instance, and compares each
kept build with the flat netlist that the layout flow takes, cell type by
cell type and flop by flop::

    unit_sizes chn_slice: 17 instances, kept 17,317 cells, flat 17,166 cells. The kept hierarchy has +151 cells against the flat synthesis (sg13g2_buf_1 +151). Every other cell type is equal. Every flop has the same name in both, so the flops of each unit hold for the flat netlist.
    unit_sizes chn_top: 12 instances, kept 9,201 cells, flat 9,153 cells. The kept hierarchy has +48 cells against the flat synthesis (sg13g2_buf_1 +47, sg13g2_buf_2 +1). Every other cell type is equal. Every flop has the same name in both, so the flops of each unit hold for the flat netlist.

The kept builds differ from the flat ones only in buffers. 150 of the
slice's 151 and 47 of the top's 48 sit in the SRAM wrappers, where they fan
the tie cells out to the macros' tied inputs (BIST, bit masks, unused data),
which the flat netlist wires to the tie cells directly. Each unit below
includes the instances inside it:

========================================= ====== ===== ========== ==============
unit                                      cells  flops area (um2) cells per flop
========================================= ====== ===== ========== ==============
slice: input stage                           345    99      7,253  3.5
slice: branch store and SRAM wrappers        132    56      3,295  2.4
slice: polyphase filter and MAC lanes      6,331   790     92,259  8.0
slice: checker and recompute sequencer       840   150     13,518  5.6
slice: FFT and butterfly                   9,047 1,053    126,684  8.6
slice: output                                462    86      7,553  5.4
slice: own logic of chn_slice                160     1      1,284
slice, hierarchy kept                     17,317 2,235    251,846  7.7
slice, flat synthesis                     17,166 2,235    250,750  7.7
top: reset synchronisers                       4     4        196  1.0
top: AXI registers                           410    99      7,532  4.1
top: core registers, status and counters   1,474   354     28,924  4.2
top: coefficient store and SRAM wrappers     579   263     15,730  2.2
top: output merger                         6,667   978    100,689  6.8
top: own logic of chn_top                     67     0        546
top, hierarchy kept                        9,201 1,698    153,617  5.4
top, flat synthesis                        9,153 1,698    153,267  5.4
========================================= ====== ===== ========== ==============

At the slice's 7.7 cells per flop the top's 1,698 flops would take about
13,000 cells, which matches the estimate. The slice's density comes from the
butterfly and the two MAC lanes (10,892 cells, 924 flops, 11.8 per flop),
and the rest of the slice takes 4.9. The top has no multiplier besides the
merger's gain multiply, and its registers, counters and coefficient path
take 2.2 to 4.2 cells per flop, so it averages 5.4. Its whole function is
present, and nothing was cut or padded, so the specification now plans the
top at 9,200 instances of its own:

=========================== ================== ==================
figure                      before             after
=========================== ================== ==================
slice, planned              17,000 instances   17,000 instances
top of its own, planned     13,000 instances   9,200 instances
slice, synthesized (flat)   17,166 cells       17,166 cells
top, synthesized (flat)     9,153 cells        9,153 cells
=========================== ================== ==================

All counts are before the layout flow, which swaps the flops for scan flops
and adds lockup latches, buffers, hold cells and antenna diodes (20,605 and
11,972 placed cells in run 2026-12-25-levels-signoff). Those additions were
not split by unit. The kept builds were only counted: they were not
simulated, proved equal to the RTL or placed. Cells that the optimisation
moved across a border count where they ended up: about 75 cells of the FFT's
write-data selection in each FFT SRAM wrapper, and the enable logic of the
two clock gates at the top. The twiddle ROM is merged into the FFT and has
no cells of its own. The generator was seen to fail on a cell list with a
line removed, an unparsed line, an unknown module, a cell outside every kept
instance and a flat netlist of the other level.
