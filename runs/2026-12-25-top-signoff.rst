Top: sign-off of the routed top
===============================

The sign-off command ran on the routed top (``build/chn_top/final``), first by
groups while the slice's own run was busy, then whole. The slice is read
through the views that the top's flow writes from the routed slice
(``build/chn_top/slice_views``, from ``build/chn_slice/final/chn_slice.odb``)
and its GDS from the slice's flow.

Runs by groups
--------------

The first groups failed on the scan latches' tie cells, which repair had
merged into one net with no wire of its own (see the routing record)::

    ERROR structure    0 of 1 items passed, 10 s
            error run: yosys exited with 1: .../layout/final.v:41403: ERROR: Cannot add cell `\scan_tie_1'
            because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 133 s
            fail slow_1p08V_125C: 1 of 12010 loaded nets have no or partial parasitics (unrouted or open?): scan_tie_2

The drop analysis refused feed points on the slices' own stripes::

    ERROR ir           0 of 2 items passed, 152 s
            error drop/VDD: power.sources: ['TopMetal1', 86.04, 189] lies on no wire of VDD

With the points on the top's own stripes alone it passed at 0.24%, but the
slices then drew no current, because their own run gives no power figure
yet. With 80 mW for each slice it failed on VSS at 39%. The top now covers
each slice column with its own TopMetal1, and each slice counts with 80 mW
(``[power]`` in the configuration).

Whole run
---------

::

    PASS  lvs          12 of 12 items passed, 1095 s
    PASS  ir           2 of 2 items passed, 1299 s
    PASS  drc          3 of 3 items passed, 1425 s
    PASS  mutants      2 of 2 items passed, 1740 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail chn_slice: build/signoff/chn_slice_fix/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for chn_top: run once with --record, and commit it
    SIGNOFF FAIL chn_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

Every other check passed: design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions. DRC ran the main rules only (``extra_rules =
false``). The figures were then written with ``--record`` from a run of the
checks that give them, with the same values. ``levels`` stands in
``signoff/pending`` until the slice's own run passes.

=========== ========= ============ ========= ============ =========
mode        corner    setup WNS    hold WNS  TNS          worst setup path
=========== ========= ============ ========= ============ =========
func        slow      +1.059       +0.314    0            ``u_core_reset`` to ``u_slice0/rst_n``
func        typical   +1.474       +0.187    0            ``scan_lockup_1`` to ``scan_out[1]``
func        fast      +1.647       +0.086    0            ``scan_lockup_1`` to ``scan_out[1]``
shift       slow      +8.698       +0.314    0            ``scan_lockup_4`` to ``scan_out[4]``
shift       typical   +9.047       +0.187    0            ``scan_lockup_4`` to ``scan_out[4]``
shift       fast      +9.319       +0.086    0            ``scan_lockup_4`` to ``scan_out[4]``
=========== ========= ============ ========= ============ =========

Times are in ns. The thinnest hold is into the address of a coefficient SRAM.
Port registers lie within 0.146 ns of the mean arrival (limit 0.5), and the
largest clock slew at typical is 74.5 ps.

======================== =================================
figure                   value
======================== =================================
cell area (top's own)    204,274 um2
die area                 10.18 mm2 (bounding box; the L 7.635 mm2)
wire length              1,095,600 um
power (workload, typ)    334.5 mW, 322.7 mW of it macros (estimate)
IR drop VDD, VSS         0.281%, 0.070% (limit 1.0%)
router violations, DRC   0, 0
LVS                      287,445 instances, 12,227 nets, clean
======================== =================================

Not checked
-----------

* The slice's part of the power and the drop is an estimate (80 mW each).
* The top is timed through the slice's Liberty views. Flat timing across the
  hierarchy was not run here.
* The kit's extra DRC rules were not run on the top.
