Slice: SRAM clock advance
=========================

The plan clocks each SRAM about 0.5 ns ahead of the registers at its pins.
The first tree (run 2026-12-25-slice-cts) left the SRAM clock pins on the
register tree, and the tree builder balanced them with the registers. The
registers' latency spread over 1.44 to 1.59 ns at the slow corner, and the
SRAMs sat among them::

    u_fft.g_bank[0].u_sram.u_macro/A_CLK arrival 1.539 ns
    u_store.g_bank[0].u_sram.u_macro/A_CLK arrival 1.524 ns

Latencies on the pins
---------------------

A first try set a clock latency 0.5 ns lower on the eight SRAM clock pins than
on the clock and let the tree builder turn it into skew. The builder refused
to build skew on purpose once latencies were set on pins (its messages are
among the tools' log excerpts), and built a deeper, slower tree instead, at
1.71 to 2.23 ns with 511 ps of skew. The SRAMs then sat at 1.80 ns, inside
the registers' spread, and the skew broke the 0.2 ns bound. The idea was dropped.

SRAMs taken off the tree
------------------------

The SRAM clock pins now leave the clock net before the tree is built
(``flow/chn_slice/cts_sram_detach.tcl``), so that the tree balances the
2,239 register and gate clock pins alone. After the tree,
``flow/chn_slice/cts_sram_clock.tcl`` measures the mean arrival of the
registers that feed or capture each SRAM, walks the free-running tree from
the clock port through buffers and inverters, and picks the buffer output
whose arrival, plus a ``sg13g2_buf_8`` and its wire, lands 0.5 ns earlier.
The new buffer stands at that tree point and drives the wire to the SRAM, so
that the tree's own net takes only one more short load and no net exceeds the
fanout of 8. The buffer and its net are dont_touch.

A first version put the buffer at the SRAM and chose only among tree points
within 250 um. The wire from the tree point was then 0.2 to 0.33 ns, no near
point was early enough, and two SRAMs came out only 0.21 and 0.25 ns ahead.
With the buffer at the tree point and a reach of 800 um, every SRAM lands
within 40 ps of the aim on the first try.

=========================== ============= =========== =============== ============
tree                        latency, skew SRAM ahead  setup, hold     hold cells
                            (slow)        (slow)      (slow, fast)    (to SRAMs)
=========================== ============= =========== =============== ============
SRAMs on the tree           1.44-1.59 ns, 0.0 ns      +1.193, +0.101  234
                            154 ps
latency on the SRAM pins    1.71-2.23 ns, 0.0 ns      not repaired    not run
                            511 ps
SRAMs off the tree, hung    1.55-1.61 ns, 0.46-0.50   +1.225, +0.102  116 (87)
0.5 ns ahead                64 ps         ns
=========================== ============= =========== =============== ============

All three are at the clock tree stage with placement estimates and the
functional SDC read again after the tree. The tree without the SRAMs has
less than half the skew, and the hold repair needs half the cells, most of
them still on the SRAM data inputs (``B_DIN``). The review of the plan
expected about 260 delay cells at the SRAM inputs; the measured count is far
lower because the 0.5 ns advance covers most of the SRAMs' hold time at the
fast corner.

The advance at the fast corner is 0.20 ns, in proportion to the tree's
latency there (0.63 against 1.46 ns).
