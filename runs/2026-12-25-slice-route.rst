Slice: routing and the stage reports
====================================

The slice was routed from the clock tree with the global-route adjustments
of the floorplan (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5).
Global routing ended without overflow after three extra rounds::

    [INFO GRT-9038] Overflow of the first routes: 312 tracks on 226 gcell edges, 4 edges short of tracks.
    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
    Total           827861        119668           14.46%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1051.2, 388.8) (1080.0, 417.6) um: 83% of what detailed routing can fill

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
(its message is kept in tools/README.rst), so the report had timed the routed slice with no wires at all. The stage
report now writes the SPEF and reads it back for each corner. The routed slice
then met hold at both corners.

Estimates against extraction
----------------------------

With the wires read back, we compared the routed slice's estimates with its
extraction, with and without the kit's extraction rules behind the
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

======================= =========== ========== ========== ========== ========
stage                   setup       hold       hold       skew       hold
                        (slow)      (slow)     (fast)     (slow)     cells
======================= =========== ========== ========== ========== ========
placement               +1.079 ns   -0.618 ns  -0.249 ns  ideal      0
clock tree              +1.271 ns   +0.199 ns  +0.096 ns  85 ps      144
global route            +1.252 ns   +0.221 ns  +0.102 ns  99 ps      159
routed, extracted       +1.260 ns   +0.192 ns  +0.086 ns  131 ps     159
======================= =========== ========== ========== ========== ========

Slack is from the functional SDC with 5% derates and the flow's nominal RC.
Hold cells are counted by the repair's instance names; 100 of the 159 feed
SRAM inputs. Of the clock tree, the registers' mean latency is 1.46 ns at the
slow corner and 0.63 ns at the fast one, and the SRAM clock pins are 0.47 to
0.52 ns ahead of it at the slow corner.

The global route of this build ended with no overflow (3 tracks on 3 edges
before the last round), the tightest gcell at 86%. Detailed routing finished
with no violation, after repairing four antenna violations with 2 jumpers
and 2 diodes.

Not judged here: timing at the sign-off's RC corners (nominal capacitance
times 1.12 and 0.88), the shift mode, and the drop, which the flow's own
analysis reads with a default activity. That analysis puts 36 mV on VDD at
one spot over the butterfly's residue logic (x 857, y 310), where the default
activity gives a 50 x 40 um patch of small XOR gates 3.7 mW. The sign-off
reads the drop with the workload's activity.
