Top: first placements on the placed slice
=========================================

These runs place the top with the slice's abstract and timing views written
from the slice's placed database (``make top-slice-views``), the RTL of the
day and the flow's outline. Timing is at the slow corner with ideal clocks,
first with placement estimates and then after global routing. The timing
view of the slice is itself from placement, so every figure here is an
estimate.

Scan links between slices
-------------------------

The first run used a stand-in SDC in the build folder, as the project's top
SDC did not exist yet. Its worst paths were the scan links from one slice to
the next::

    Startpoint: u_slice2 (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
      0.758    5.106 ^ u_slice2/scan_out[2] (chn_slice)
      ...
     -0.931    7.504   library setup time
                -1.509   slack (VIOLATED)

Each chain leaves a slice through a lockup latch on the falling edge, so the
link has half a period for a millimetre or more of wire and a setup time of
about 0.95 ns inside the next slice. repair_design had left weak buffers
(``sg13g2_buf_1``, 1.5 ns) on the link from slice 0 to slice 1. A setup
repair now runs after the placement's resizing (``flow/chn_top/place_repair.tcl``).

Where cells may go
------------------

With the project's SDC the placement first held cells to 10% density in the
channels and 25% in the strips, by partial blockages. Global placement
ignored those limits, and the legalizer then moved cells by up to 905 um
(25.5 um on average). The worst path went from the core registers to the AXI
registers through an ``a22oi_1`` driving 0.19 pF::

    u_core_regs.set_in_use -> u_axi_regs.req_wdata[7]   -2.087 (placed)  -1.246 (global route)

Two variants also held the margins along the die edge to 10%. With the west
margin held, the sample ports' buffers left their pins, the sample nets ran
back and forth along channel B (87% of its tracks) and WNS fell to -8.9 ns.
With only the south margin held, a route hot spot of 121% beside the south
pins went away, but the AXI logic moved off its pins and the AXI inputs
missed by 1.9 ns.

Full placement blockages now cover channels A, B and C, and the strips and
margins are left open. The legalizer's average move fell to 8.5 um.

==================================== ========= ========= ========== ========= ======== =============
run                                  WNS place WNS grt   TNS grt    hold fast overflow top cells
==================================== ========= ========= ========== ========= ======== =============
stand-in SDC                         -1.509    -0.430    -1.036     -0.099    n/a      9,724
stand-in SDC, setup repair           -0.279    +0.463    0          -0.089    n/a      9,647
project SDC, partial blockages       -2.087    -1.246    -2.375     -0.118    0        10,488
west, south, north margins at 10%    -8.927    -11.946   -251.4     -0.108    n/a      9,463
south margin at 10%                  -1.395    -1.885    -7.887     -0.137    1        10,642
channels blocked, strips open        +0.442    +0.620    0          -0.071    47       10,553
==================================== ========= ========= ========== ========= ======== =============

Times are in ns. The RTL changed between the third and the last run (9,146
and 9,168 cells from synthesis). In the last run global routing reads 3.7% of
the resources used, its tightest area 99% between the two coefficient SRAMs,
and channel C at 45% of its tracks, the fullest channel.

Open
----

* Hold at the fast corner misses by up to 0.07 ns with ideal clocks, mostly
  into the inputs of the coefficient and gain SRAMs. It is left to the clock-tree step.
* ``scan_en`` and ``test_mode`` are held constant by the functional SDC, so
  repair leaves them unbuffered (slews of 6 ns against 2.5 ns). The flow
  needs an SDC that leaves them free, as the slice's flow does.
* The paths into and out of the slices use timing views from the slice's
  placement with ideal clocks. Clock tree, routing and extraction of the
  slice and the top are not run.
