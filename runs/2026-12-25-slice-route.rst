Slice: routing and the stage reports
====================================

The slice was routed from the clock tree with the global-route adjustments
of the floorplan (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5).
Global routing ended without overflow after three extra rounds:

============================ ================================
global route                 overflow
============================ ================================
first routes                 312 tracks on 226 gcell edges
after the first round        58 tracks on 55 edges
after the third round        none; 14.5% of the derated
                             tracks used, the tightest gcell
                             (1,051, 389 um) at 83%
============================ ================================

Setup had 1.3 ns in hand at global route, so detailed routing followed. It
went from 168 violations to none in three rounds, and its antenna repair
added 6 diodes and 24 jumpers.

A false hold failure
--------------------

The first report of the routed stage showed hold failing on the SRAM data
inputs, and a clock tree 0.3 ns faster than at global route::

    hold_wns_slow -0.334    hold_wns_fast -0.132
    clock_latency_mean_slow 1.224 (1.551 at global route)

    u_input.write_data[5]$_DFF_PN0_/CLK   1.128
    u_store.g_bank[1].u_sram.u_macro/B_CLK 0.851
    library hold time                      1.017     slack -0.334

The router's ``extract_parasitics`` does not hand its result to the timer
(see the tools' log excerpts), so the report had timed the routed slice with
no wires at all. The stage report now writes the SPEF and reads it back for
each corner. The routed slice
then met hold at both corners.

Estimates against extraction
----------------------------

With the wires read back, the routed slice's estimates were compared with
its extraction, with and without the kit's extraction rules behind the
estimates:

======================= ================= ============= =========== ===========
estimate                clock arrivals    setup (slow)  hold (slow) hold (fast)
                        (slow)
======================= ================= ============= =========== ===========
placement, layer values 1,031-1,727 ps    +1.141 ns     +0.224 ns   +0.104 ns
global route, layer     980-1,674 ps      +1.324 ns     +0.209 ns   +0.100 ns
values
placement, with rules   976-1,671 ps      +1.280 ns     +0.178 ns   +0.061 ns
global route, with      974-1,664 ps      +1.283 ns     +0.177 ns   +0.059 ns
rules
extracted               967-1,655 ps      +1.277 ns     +0.182 ns   +0.068 ns
======================= ================= ============= =========== ===========

The platform's layer values overstate the clock latency by 4% and
understate setup by 0.14 ns at placement, and they read fast-corner hold
35 ps better than extraction. That margin would have been spent by the hold
repair before the sign-off saw it. With the rules, every estimate lies within
10 ps of extraction. The flow now loads them from the floorplan on
(``LAYER_PARASITICS_FILE``, see the tools' README), and the slice was built
again from the floorplan.

Results
-------

The build with the rules was made twice more: once for the RTL at freeze
(17,166 cells after synthesis, against 17,102) and once for the antenna
margin of the sign-off run (run 2026-12-25-slice-signoff). The table is of
the final build.

======================= =========== ========== ========== ========== ========
stage                   setup       hold       hold       skew       hold
                        (slow)      (slow)     (fast)     (slow)     cells
======================= =========== ========== ========== ========== ========
placement               +1.208 ns   -0.625 ns  -0.252 ns  ideal      0
clock tree              +1.206 ns   +0.218 ns  +0.096 ns  54 ps      194
global route            +1.212 ns   +0.218 ns  +0.100 ns  61 ps      208
routed, extracted       +1.133 ns   +0.200 ns  +0.086 ns  74 ps      208
======================= =========== ========== ========== ========== ========

Slack is from the functional SDC with 5% derates and the flow's nominal RC.
Hold cells are counted by the repair's instance names; 147 of the 208 feed
SRAM inputs. Skew is the spread of the registers' clock arrivals. The
registers' mean latency is 1.38 ns at the slow corner and 0.60 ns at the
fast one, and the SRAM clock pins are 0.46 to 0.48 ns ahead of it at the
slow corner (0.20 ns at the fast one).

Global routing ended with no overflow (1 track on 1 edge before the last
round), 14.3% of the derated tracks used and the tightest gcell at 80%.
Detailed routing finished with no violation. The antenna repairs put 5
diodes on the global routes, then 3 diodes and 22 bridges on the detailed
routes, 19 bridges and 1 diode of them for the margin of 20%. The area is 311,117 um2 of standard cells
(20,605 placed cells, fill aside).

Not judged here: timing at the sign-off's RC corners (nominal capacitance
times 1.12 and 0.88) and the shift mode. The flow's own drop analysis reads
a default activity and puts 36 mV on VDD at one spot over the butterfly's
residue logic (x 857, y 310), where that activity gives a 50 x 40 um patch of
small XOR gates 3.7 mW. The sign-off reads the workload's activity and finds
0.64 mV (run 2026-12-25-slice-signoff).
