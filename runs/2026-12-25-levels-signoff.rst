Both levels: sign-off on one build
==================================

The top's last whole run had read slice views and a slice GDS from before
the slice's final rebuild, so ``levels`` failed. The build now always reads
the routed slice's own hand-off views (one script writes them, a corner a
session), and the top's synthesis reads the same slow view. Stages depend on
checksums of their sources, and both GDS files are written without dates, so
a rebuild of unchanged sources gives the same GDS hash that a sign-off run
recorded. The whole build, slice and top to GDS, took 2 minutes 21 seconds
from synthesis; a second build changed nothing.

The slice's DEF and netlist came out identical to those of its earlier
recorded run (DEF hash ``ea238272...``); its GDS hash changed once, with the
dates taken out, so the slice was signed off again.

Slice
-----

::

    SIGNOFF PASS chn_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures equal the earlier run's: setup +1.120 ns (func, slow), hold
+0.061 ns (fast), 21.48 mW on the workload, IR drop 0.054%.

Top, first run
--------------

The top now counts each slice with its own run's power (21.48 mW), in place
of the 80 mW allowance. The run failed on one item only::

    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/chn_slice: nothing fails under the pending row chn_top:levels:chn_slice: remove the row
    SIGNOFF FAIL chn_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

The row was removed and the run repeated.

Top, second run
---------------

::

    PASS  ir           2 of 2 items passed, 676 s
    PASS  lvs          12 of 12 items passed, 822 s
    PASS  mutants      2 of 2 items passed, 881 s
    PASS  drc          3 of 3 items passed, 968 s
    SIGNOFF PASS chn_top: 30 passed; not applicable: frozen, rebuilt, faults, record

DRC ran the kit's main rules only (``extra_rules = false``), at both levels.

=========== ========= ============= ============= ============= =============
mode        corner    slice setup   slice hold    top setup     top hold
=========== ========= ============= ============= ============= =============
func        slow      +1.120        +0.245        +1.183        +0.309
func        typical   +1.587        +0.140        +1.503        +0.216
func        fast      +1.707        +0.061        +1.684        +0.061
shift       slow      +9.194        +0.245        +8.411        +0.309
shift       typical   +9.413        +0.140        +8.907        +0.216
shift       fast      +9.534        +0.061        +9.220        +0.061
=========== ========= ============= ============= ============= =============

Times are in ns. The top times each slice by its Liberty view.

====================== ====================== ======================
figure                 slice                  top (its own cells)
====================== ====================== ======================
cell area              311,117 um2            201,150 um2
wire length            870,910 um             1,085,228 um
power, workload        21.48 mW               100.10 mW, 88.6 of it macros
IR drop                0.054% (0.64 mV)       0.224% (2.69 mV)
clock skew, port skew  76 ps, 43 ps           274 ps, 171 ps
clock slew at typical  58.6 ps                64.0 ps
====================== ====================== ======================

Compared with the top's earlier run, setup rose from +1.059 to +1.183 ns and
fast hold fell from +0.086 to +0.061 ns; the thinnest hold is now the same
as inside the slice.

Own checks
----------

Every own check ran on the files of these two runs (``make own-checks``
target by target)::

    10638 of 10638 scan flip-flops on a chain
    PASS scan_shift chn_top
    rail       slice       top       sum     limit
    VDD      0.56 mV   2.69 mV   3.25 mV  36.00 mV
    VSS      0.64 mV   0.92 mV   1.56 mV  36.00 mV
    PASS ir_split
    Metal1 pins      0.1029  mA/um      1  mA/um   10.3%  VDD (1288.95, 770.38) to (1288.99, 771.62)
    PASS current_density chn_slice
    TopMetal1        0.2751  mA/um     15  mA/um    1.8%  VSS (2996.64, 553.35) to (2996.64, 565.0)
    PASS current_density chn_top
    build/chn_top/final/chn_top.gds: 0 shapes on TopMetal2 (layer 134), top cells chn_top
    PASS topmetal2
    mode   corner              setup     hold  setup TNS   hold TNS  no RC
    func   slow_1p08V_125C     0.993    0.240      0.000      0.000      0
    shift  slow_1p08V_125C     8.353    0.240      0.000      0.000      0
    func   fast_1p32V_m40C     1.595    0.061      0.000      0.000      0
    shift  fast_1p32V_m40C     9.193    0.061      0.000      0.000      0
    PASS flat_timing

The four-state run, the butterfly loop, the coefficient broadcast and the
slice's scan shift passed as before; the clock-path slew check is not
applicable, since no SDC sets such a limit. Flat setup (+0.993 ns) is below
either level's own, because the paths that cross a slice's edge are timed
end to end only there.

The runs above were started one by one on the same build. ``make signoff``
later repeated them as one command on a clean checkout, with the same
figures (run ``2026-12-25-make-signoff``).
