Grade of 130 MHz: first synthesis and placement
================================================

The grade's slice was synthesized and placed at 7.692 ns on the updated kit,
once from release 1.0's RTL and once with the grade's patches, and its worst
paths at the slow corner were sorted by class with ``make GRADE=130
path-classes`` (``flow/scripts/path_classes.py``). The patched build is that
of commit ``78f4767``; the build from release 1.0's RTL is the same checkout
with ``grades/130`` emptied.

Synthesis and starting utilization
----------------------------------

::

    cells 17392
    registers 2251
    cells 290295 um2, SRAMs 493834 um2, die 1480.8 x 1047.06 um, utilization 0.524

The slice keeps release 1.0's die, so the floorplan takes the core height
from the grade's settings and reports the start that the netlist gives:
52.41%, against the specification's 52%. The cause is the updated kit, whose
drive-2 buffers, inverters and scan flip-flops replace the banned drive-1
cells, and the grade's own 16 flip-flops of the residue compare. The start
stays listed as open.

Paths by class
--------------

Placement times with ideal clocks, so the SRAM capture registers have no
clock advance yet. Slack in ns at the slow corner, with the share of the
period.

=============================== ============ ============ ============ ============
class                           release RTL, release RTL, grade RTL,   grade RTL,
                                placement    global route placement    global route
=============================== ============ ============ ============ ============
branch-state SRAM capture       +0.204       +0.506       +0.186       +0.484
butterfly residue check         +0.425       +0.496       +2.611       +2.459
butterfly multiply              +0.437       +0.543       +0.525       +0.489
filter total (other)            +0.581       +0.554       +0.646       +0.508
MAC lane accumulate             +0.630       +0.558       +0.698       +0.629
MAC lane products               +0.931       +0.775       +0.864       +0.702
butterfly sum and rounding      +2.293       +2.266       +1.017       +1.151
reset recovery                  +1.842       +1.346       +1.631       +1.225
=============================== ============ ============ ============ ============

The plan had foreseen the residue check at about -0.16 ns, from release
1.0's sign-off slack after the kit update less the 1.003 ns of the shorter
period. Built for 7.692 ns from synthesis on, it reads +0.43 ns at
placement, so no class missed and placed timing was within 5% of the period
at the first try (worst +0.186 ns, the SRAM capture before its clock
advance). The residue compare is moved into loop stage 6 all the same,
because the review's finding G1 fixes how its residue is formed, and the
move takes the class from the worst logic path to +2.46 ns. The butterfly's
sums and rounding lose 1.1 ns with it, since stage 6 now also forms and
compares the residues, and keep over 1 ns.

No class asked for a floorplan or flow setting, so the slice's floorplan and
settings are release 1.0's, with the die kept.

Not run here
------------

These runs give no flat timing and no sign-off; both are in run
2026-12-25-grade-130-signoff.
