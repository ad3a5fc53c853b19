Slice: sign-off
===============

The routed slice went through four sign-off runs of ``signoff/chn_slice.toml``
on the final DEF and GDS. The last, a whole run with ``--record``, passed::

    PASS  slack        42 of 42 items passed, 379 s
    PASS  clocks       10 of 10 items passed, 458 s
    PASS  antenna      1 of 1 items passed, 124 s
    PASS  ir           2 of 2 items passed, 707 s
    PASS  drc          3 of 3 items passed, 724 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 794 s
    SIGNOFF PASS chn_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

First whole run
---------------

The first run failed nine checks, eight of them on one fault::

    ERROR rtl          0 of 1 items passed, 15 s
            error run: yosys exited with 1: .../layout/final.v:75581: ERROR: Cannot add cell `\scan_tie_0'
            because a signal with the same name was already created at .../layout/final.v:18332.7-18332.17!
    FAIL  parasitics   0 of 3 items passed, 143 s
            fail slow_1p08V_125C: 1 of 20463 loaded nets have no or partial parasitics (unrouted or open?): scan_tie_0

The scan stitch gave the tie cell that holds each lockup latch's reset and its
net the same name, which a Verilog reader refuses. The net is now
``scan_lockup_reset_N``. rtl, structure, crossings, equiv, power, ir, gatesim
and parasitics could not run before the fix.

The kit's extra DRC rules ran one deck a core. Five of the six finished clean
in 10 to 66 minutes, and the latch-up deck (LU.c, LU.c1) was stopped at its
time-out after 100 minutes::

    ERROR drc          2 of 3 items passed, 6195 s
            error run: klayout exited with -9: no output; see .../drc/extra4.log

The slice's configuration now leaves the extra rules out, as a release does
for a design of over 10,000 cells. The main rules, the wells and the back
end are run and clean. The latch-up rules have not been checked on the slice.

Antenna ratio at an SRAM pin
----------------------------

With the name fixed, the next whole run failed only the antenna check::

    FAIL  antenna      0 of 1 items passed, 206 s
            fail nets: 1 nets break an antenna rule: net2343 on Metal3 at
            u_fft.g_bank[0].u_sram.u_macro/B_ADDR[2] (ratio 204.08, at most 200.00)

The router's own check counts the SRAM pin's metal on Metal2 only in part
and read the net at 194.57 (see the tools' log excerpts), so the flow had
repaired nothing. A margin of 20% on the global routes alone did not reach
the net, because its detailed route is longer. The repair with the same
margin after detailed routing repaired 20 nets (19 bridges and one diode),
and the antenna check passed.

Figures
-------

=============================== ============ ============ ============
figure                          slow         typical      fast
=============================== ============ ============ ============
setup slack, func               +1.120 ns    +1.587 ns    +1.707 ns
hold slack, func                +0.245 ns    +0.140 ns    +0.061 ns
setup slack, shift              +9.194 ns    +9.413 ns    +9.534 ns
hold slack, shift               +0.245 ns    +0.140 ns    +0.061 ns
clock latency (mean)            1.444 ns     0.917 ns     0.626 ns
=============================== ============ ============ ============

=============================== ==========================================
figure                          value
=============================== ==========================================
clock skew, port skew           76 ps, 43 ps
largest clock slew (typical)    59 ps
router violations               0
wire length, vias               870,910 um, 142,744
cells (synthesis, placed)       17,166, 20,605
cell area, utilization          311,117 um2, 62.3% (cells and SRAMs over
                                sign-off's core of 1.292 mm2)
power (workload), static drop   21.5 mW, 0.64 mV (0.054%) on VSS
                                against 2%
=============================== ==========================================

The hold slack of +0.061 ns at the fast corner is on an SRAM data input. The
port budgets are the slice's own (Slice port budgets in the design
specification). Mutants and coverage depend on the testbench, which passed
them in the last run (90% of all mutants, 85% in control logic; all lines
and branches). The equivalence and RTL checks compare with
``scan_en`` at 0; 198 of 8,000 compare points of the RTL check rest on
20,000 random cycles.

Not checked: the kit's extra DRC rules and density, the SRAMs' insides (the
kit's black boxes), and shift-mode crossings, which the command does not
search.
