Kit update: ECO of both levels
==============================

The late kit release bans the two longer delay gates, the drive-1 buffer and
inverter and the drive-1 scan flip-flop with reset, and raises the wire
capacitance of Metal1 to Metal5 by 10%. The ECO ran on the frozen databases
of the build of commit ``48d1f53`` (``make eco``), as the specification's
section Kit update describes: swap, legalise the swapped cells alone, then
repair and route again under the updated kit.

First sign-off attempt
----------------------

The first ECO configuration gave every corner the same raised rule set. The
slice's run then printed::

    PASS  corners      15 of 15 items passed, 342 s
            note: one set of RC rules serves the slow and the fast corner

With the kit's own rules, sign-off reads the slow corner at 1.12 and the
fast one at 0.88 times the nominal capacitance (130.78, 116.77 and 102.76 pF
of wire in the frozen slice). One raised set would have timed setup below
the frozen run's own maximum RC and hold above its minimum, so the update
would have looked easier than it is. The run was stopped, and the kit script
now writes a rule set for each corner with that spread and the 10% rise.

Swap and legalisation
---------------------

::

    swapped 1939 sg13g2_inv_1 for sg13g2_inv_2
    swapped 2125 sg13g2_sdfrbpq_1 for sg13g2_sdfrbpq_2
    swapped 1590 sg13g2_buf_1 for sg13g2_buf_2
    swapped 18 sg13g2_dlygate4sd3_1 for sg13g2_dlygate4sd1_1
    swapped 24 sg13g2_dlygate4sd2_1 for sg13g2_dlygate4sd1_1
    kit update: 5696 cells swapped, 20609 instances, 20787 nets to route again

The top swapped 4,415 cells (1,332, 1,693, 1,365, 20 and 5). Legalisation
moved the swapped cells by 0.3 um on average and 27 um at most, at both
levels. Global routing's repair added 58 hold cells in the slice, where the
shorter delay gates had left 87 endpoints short of the 0.1 ns margin, and 64
at the top, with 13 and 15 buffers for slew and capacitance.

The routed top after the ECO is ``img/chn_top_eco_route.png`` (``make
eco-top-route-image``).

Sign-off
--------

::

    SIGNOFF PASS chn_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS chn_top_eco: 31 passed; not applicable: rebuilt, faults, record

``frozen`` passed at both levels (ports, logic, pins, pin order and outline
unchanged), as did the goals of the frozen die area and no removed cell, and
``levels`` at the top against the slice's ECO run. Both runs were recorded.

================================= ============ ============ ============ ============
figure                            slice frozen slice ECO    top frozen   top ECO
================================= ============ ============ ============ ============
setup, func, slow                 +1.120 ns    +0.839 ns    +1.183 ns    +1.111 ns
hold, fast                        +0.061 ns    +0.060 ns    +0.061 ns    +0.084 ns
wire capacitance, slow            130.8 pF     146.7 pF     not read     203.3 pF
cell area                         311,117 um2  322,374 um2  201,150 um2  210,352 um2
power, workload                   21.48 mW     22.07 mW     100.10 mW    103.04 mW
IR drop                           0.054%       0.057%       0.224%       0.213%
clock skew                        76 ps        147 ps       274 ps       418 ps
cells resized, added, moved       n/a          5,707, 71,   n/a          4,439, 79,
                                               3,386                     2,592
nets routed again                 n/a          10,655       n/a          7,574
================================= ============ ============ ============ ============

The slice's setup margin fell by 0.28 ns, most of it from the capacitance
(the flow's nominal timing fell from +1.133 to +0.875 ns). The tree was left
as it was built, and its 21 drive-1 buffers and 9 inverters in the slice
became drive-2 cells in place. Port registers stay within 0.086 ns (slice)
and 0.214 ns (top) of their mean arrival, against 0.5 ns with macros. A
later study (run ``2026-12-25-release``, Clock skew) traces the rise on the
release build, whose slice is this one and whose top was rebuilt on new
slice views: in the slice the late end moved with the wire capacitance on a
branch without swaps, and at the top the early end moved with a swapped
delay chain of the tree.

Own checks
----------

``make eco-checks`` on the ECO's sign-off files::

    rail       slice       top       sum     limit
    VDD      0.68 mV   2.56 mV   3.24 mV  36.00 mV
    VSS      0.56 mV   0.78 mV   1.34 mV  36.00 mV
    PASS ir_split
    Metal1 pins      0.2001  mA/um      1  mA/um   20.0%  VDD (2330.115, 1240.172) to (2330.225, 1239.84)
    PASS current_density chn_top
    mode   corner              setup     hold  setup TNS   hold TNS  no RC
    func   slow_1p08V_125C     0.838    0.217      0.000      0.000      0
    shift  slow_1p08V_125C     8.349    0.217      0.000      0.000      0
    func   fast_1p32V_m40C     1.567    0.060      0.000      0.000      0
    shift  fast_1p32V_m40C     9.221    0.060      0.000      0.000      0
    PASS flat_timing
    build/signoff/chn_slice_eco/layout/final.v: 20682 instances, banned: none
    build/signoff/chn_top_eco/layout/final.v: 12065 instances, banned: none
    PASS banned_cells

The top's worst current density of 20.0% is not new. The check reads
18.2% on the frozen top's files, on a Metal1 rail at (2,350.56 to 2,353.44,
1,111.32), and 18.0% on Metal1 pins at the same place. The 3.7% that
``doc/checks.rst`` first gave for the frozen top was the row of Via2 to Via4,
not the worst row. Both figures lie in the 30 um channel between the
coefficient SRAMs ``u_coef_store.u_sram_set0`` and ``u_sram_set1`` (x =
2,304.5 to 2,334.7 um). Its rows end at the SRAMs, so its cells (216 uW
before and after the ECO) draw VDD from a TopMetal1 piece at x = 2,309.0 um
that joins them only through the Metal1 rails at y = 1,239.84 um (103.1 uA
frozen, 104.4 uA after the ECO) and y = 1,111.32 um (86.4 and 85.2 uA).
The flagged segment lies on the upper rail 21 um east of that stack, where
the drop solver passes the rail's current through the 0.26 um VDD finger of
a cell pin: ``hold3298`` (``sg13g2_buf_1``) with 46.7 uA in the frozen top,
``hold3283`` (``sg13g2_buf_1``, now ``sg13g2_buf_2``) with 52.0 uA after the
ECO, 0.180 and 0.200 mA/um. The ECO resized, moved and added hold cells
along that rail (``hold3298`` became a delay cell 1.92 um further east,
``hold3408`` and ``hold3380`` are new), and the rail's feed shifted from its
west half (56.7 to 52.6 uA) to its east half (46.7 to 52.0 uA), while the
channel's total stayed at 190 uA. The same current on the 0.44 um rail
itself is 0.118 mA/um, 11.8% of the Metal1 limit. Which single cell change
moved the split was not isolated.

Scan shift at both levels, the four-state run, the butterfly loop, the
coefficient broadcast, the slice's current density and TopMetal2 passed as
well; the clock-path slew check is not applicable. The ban check failed on
the frozen netlists before the ECO, as ``doc/checks.rst`` records.

Not checked: the clock tree was not rebuilt, so its skew is what the swaps
left. The ECO's timing at the slow and fast corners rests on the project's own spread
of 1.12 and 0.88, read from the frozen run's wire capacitance, and not on
rules from the kit's release.
