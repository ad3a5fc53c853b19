Slice: clock tree skew
======================

The first clock tree of the placed slice (17,102-cell netlist) was built with
the flow's own arguments. The tree builder traded skew for setup slack: its
registers' latency spread from 0.92 to 1.68 ns, a skew of 754 ps, with at
most 81 ps of slew at a register.

Sign-off wants the registers on port paths within 300 ps of the mean arrival
(2% of the period is 174 ps), and the slice's setup slack of 1.1 ns at
placement needs no skew at all. The tree's skew is bound to 0.2 ns. The
arguments replace the flow's own, so the cluster size of 8 that the kit's
fanout limit needs is given again.

After the tree the SDC is read again (port budgets then count from the mean
arrival), the regions along the SRAM pin edges are removed, and timing and
hold are repaired with a hold margin of 0.1 ns.

=================== ======= ============ ============ =========== =========== ==========
tree                skew    latency      setup (slow) hold (slow) hold (fast) hold cells
=================== ======= ============ ============ =========== =========== ==========
unbounded           754 ps  0.92-1.68 ns +1.204 ns    +0.195 ns   +0.100 ns   97
skew at most 0.2 ns 154 ps  1.44-1.59 ns +1.193 ns    +0.173 ns   +0.101 ns   234
=================== ======= ============ ============ =========== =========== ==========

Slacks are with propagated clocks and placement parasitics. The tighter tree
costs 137 more hold cells, most of them on the SRAM inputs. They sit in the
bands along the pin edges, as planned, beside the tie cells of the SRAMs'
unused inputs, which the flow moves next to the pins once the regions are
gone.

Not yet done: the SRAMs are clocked with the registers, not 0.5 ns ahead as
the plan intends, and the skew at the port registers has not been measured
by sign-off.
