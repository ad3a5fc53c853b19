Top: scan, clock tree and routing to GDS
========================================

These runs take the placed top through scan stitching, the clock tree,
global and detailed routing and fill to a GDS with the slices and SRAMs
merged in. The slice's views are written by the top's flow
(``make top-slice-views``): first from a copy of the placed slice with its
clock tree built, then from the routed slice (``build/chn_slice/final``).
Timing below is from the flow with its own SDC unless the sign-off command
is named.

Scan
----

The 1,698 top flip-flops are swapped for scan flops after the floorplan and
stitched by place after the first global placement. Chains 0 to 3 leave
slice 3 on its ``scan_out`` pins and run through 399, 399, 399 and 400
``clk`` flops each. Chain 4 holds the 101 ``axi_clk`` flops. Each chain ends
in a lockup latch (``scan_lockup_0`` to ``_4``) at its ``scan_out`` pin.

The first sign-off try of the routed top failed on the latches' tie cells::

    fail slow_1p08V_125C: 1 of 12010 loaded nets have no or partial parasitics
         (unrouted or open?): scan_tie_2

Repair had merged four of the five tie cells into one, whose net then joined
the latches' reset pins across abutting rows with no wire. The tie cells are
now kept (dont-touch), and each latch has its own. The tie net had also
carried the cell's name, which stopped the netlist reader of the structure
check; it is now ``scan_high_<k>``.

Slice views
-----------

With the views of the placed slice the clock tree saw a clock pin of 3.6 pF
and no insertion delay::

    [INFO CTS-0901]  Latency 4333.4 - 4473.1 ps, skew 139.7 ps, largest slew at a register 6106.0 ps

The slice's clock tree was built on a copy of its placed database and wrote
the views from that (clock pin 34 fF, insertion delay 1.53 ns at the slow
corner). The routed slice then gave 1.47 ns, the same as the views that the
slice's flow writes.

The abstract written by the slice's flow blocks every layer over the whole
slice, TopMetal1 included, and the detailed router then found 156 shorts
between that blockage and the slice's own TopMetal1 supply pins::

    violation type: Short
        srcs: net:VSS inst:u_slice2
        bbox = (46.7400, 29.8200) - (49.7400, 1076.8800) on Layer TopMetal1

An abstract with grown shapes instead left two spacing markers at the
``chan_valid`` pins of slices 0 and 1, where the grown blockage covers part
of the pin. The top's views now block Metal1 to Metal5 over the whole slice
and leave TopMetal1, which holds only supply pins, unblocked. Detailed
routing then ends with no violation.

Clock tree
----------

The tree is built to the slices' insertion delay, so the top's registers
sit at about 3.9 ns at the slow corner in the final run. The SRAMs are hung
on the tree after it is built, ahead of their pin registers::

    SRAM u_coef_store.u_sram_set0.u_macro on clknet_45_4_0_clk: clock at 3.372 ns, its 32 pin registers at 3.832 ns, 0.460 ns ahead
    SRAM u_coef_store.u_sram_set1.u_macro on clknet_45_8_0_clk: clock at 3.439 ns, its 32 pin registers at 3.859 ns, 0.420 ns ahead
    SRAM u_merger.u_gain_sram.u_macro on clknet_45_2_0_clk: clock at 3.411 ns, its 16 pin registers at 3.848 ns, 0.437 ns ahead
    axi_clk: 29 delay buffers, registers at 3.877 ns, core registers at 3.854 ns

Without the buffers at its port the ``axi_clk`` tree arrived at 0.74 ns
against 2.0 to 2.5 ns for the core registers in the first tree, and every
path of the handover would have carried that skew.

Channel C and the output pins
-----------------------------

After the first detailed route, a rebuild with the routed views counted
channel C over its limit::

    C        vertical    Metal2+Metal4      31.20     130    85  65.4%  at 813.6 um
    channel_tracks: FAIL: channel C uses 65.4% of its tracks, over 60%

The cut lies just above slice 3's sample pins, where all of slice 2's
interface and slice 3's samples run side by side. The samples now enter under
slice 2 and come up channel C from the south.

The router also marked all 42 ``out_*`` pins, first as shorts and then as
spacing to the notch, which it takes for an obstruction::

    [WARNING DRT-9950] 42 violations lie between ports or fixed metal and a notch of the die,
                       which counts as an obstruction (first: out_data[0]). No wire mends them.

These pins now end 0.22 um short of the notch's edge.

Supply over the slices
----------------------

With the routed layout, a drop analysis in which each slice draws 80 mW (its
own sign-off run gives no power figure yet) failed on VSS::

    fail drop/VDD: 1.1437 % (at most 1), 13.7 mV at ANTENNA_19 (712.56, 22.68)
    fail drop/VSS: 39.164 % (at most 1), 470 mV at u_slice0 (766.44, 2727.27)

The drop analysis takes no feed point on a block's pins, so the slices drew
their current only through the short joins at their column ends, and no VSS
strap of the assumed TopMetal2 crosses a top stripe beside slices 0 to 2.
The joins are now pieces of TopMetal1 that cover each slice column over its
whole length, so the straps' crossings over the slices become feed points.
The same analysis then gave 0.281% (3.37 mV) on VDD and 0.070% on VSS.

Results
-------

=========================== ============ ========= ======= ========= ========== ========= ============
run                         stage        WNS slow  TNS     hold fast overflow   DRC       top cells
=========================== ============ ========= ======= ========= ========== ========= ============
placed slice views          clock tree   failed    n/a     n/a       not run    not run   n/a
slice views after its tree  global route +1.181    0       +0.100    0 (1)      not run   12,249
first detailed route        route        +1.185    0       +0.102    0 (1)      42 (2)    12,093
routed slice views (3)      route        +1.009    0       +0.115    0 (1)      156       n/a
joined pieces at the ends   route        +1.034    0       +0.105    0 (1)      0         12,101
columns covered (final)     route        +0.989    0       +0.100    0 (1)      0         12,275
=========================== ============ ========= ======= ========= ========== ========= ============

Times are in ns, at global route with the flow's SDC. (1) No edge is over
its tracks. The flow's layer adjustments leave fewer, and 909 gcell edges
exceed those by 1,298 tracks in the final run. (2) Pins at the notch.
(3) The slice flow's abstract, before the top wrote its own.

In the final run the channels carry A 20.2%, B 39.8%, C 52.3%, E 51.9% and
E' 47.3% of their tracks. The top has 12,275 cells of 204,220 um2 (fill
aside), 507 of them antenna diodes, in an L of 7.635 mm2 (bounding box
10.18 mm2).

The sign-off figures of the final layout are in the record of the top's
sign-off run.

Not checked
-----------

* The top is timed by the slice's Liberty views, not flat.
* Each slice's power in the drop analysis is the 80 mW of its grid's sizing,
  an estimate, until the slice's own sign-off run gives a figure.
* The kit's antenna deck, made stricter as for hardened blocks (a driver
  that only a higher metal joins does not count), found no marker in the
  merged GDS of the run before the column covers, which changed no signal
  wire. It was not run again.
