Power of release 1.1 over the workload's steady state
=====================================================

Release 1.2 is judged on power over the steady-state frames of the
workload, frames 12 to 28, which is the window from which the bench takes
its throughput figure. Release 1.1's layouts were measured over that window
with the sign-off's power check, in study runs of its released
configurations, and split the power by cell class, by unit and by register
group. The whole-run figures beside them come from the release run's own
sign-off reports.

Over the window a slice draws 38.29 mW and the top with its four slices
174.84 mW, against 24.90 mW and 116.50 mW over the whole workload. Streaming
costs about half as much again as the whole-run average, because the whole
run carries full-rate samples for only about 64% of its time. Most of the
rise is in the SRAMs and in the registers behind release 1.1's own clock
gates. The ungated register groups draw nearly the same power in both runs
(the FFT load queue 1.473 and 1.475 mW), since they take every clock edge
whether data moves or not.

The window
----------

The bench (``tb/chn_top_tb.sv``) waits half a period, counts ``cycle`` up
and raises ``clk``, then waits half a period and lowers it. Cycle n
therefore begins at the rising edge at (n - 0.5) x T. The frame times that
the workload prints are taken at a falling edge as ``cycle + 1``, that is
the number of the rising edge at which a frame's last word is taken. At
T = 7.692 ns, half a period is 3.846 ns, which the bench's 1 ps precision
holds exactly.

The RTL bench of the grade ran through the sign-off's bench check, as
``make GRADE=130 bench-top`` does without coverage and mutants. The check
adds ``+period_ns=7.692`` (the design file's first clock) after each run's
plusargs::

    signoff run signoff/chn_top_130.toml --only bench -j 4 --out build/study/chn_top_130_bench
    PASS  bench        16 of 16 items passed, 16 s

Its workload run (``+test=workload +period_ns=7.692``) printed::

    test workload, seed 1, clk period 7.692 ns, 2 lanes
    steady state from cycle 12384 to 18528: 384.00 cycles per 256 words
    FIGURE frame_cycles 384
    frames checked 36 36 36 36, flagged 0 0 0 0, dropped 0 0 0 0
    words checked 9216, irq rises 4, cycles 21584
    BENCH PASS

The same bench on the simulator of ``tools/`` (RTL with the kit's SRAM
models, the same plusargs) printed the same steady-state line, and so did
the workload runs on the final netlists inside both window runs. The window
is:

============ ====== ============================== ===============
edge         cycle  time                           ns
============ ====== ============================== ===============
start        12384  (12384 - 0.5) x 7.692          95,253.882
end          18528  (18528 - 0.5) x 7.692          142,513.530
length       6144   16 frames of 384 cycles        47,259.648
============ ====== ============================== ===============

Both window runs report ``workload_ns`` 47,259.648, which is the window's
length. The whole run ends at the falling edge of cycle 21,584, at
21,584 x 7.692 = 166,024.128 ns, which is the release reports'
``workload_ns`` and confirms the edge numbering.

The bench injects a residue error at stream frames 12, 20 and 28. The last
two fall inside the window and the first just before it, so the window
holds two recomputes in 16 frames. That is the rate (one in eight frames)
at which the specification requires that a recompute costs no sample.

Study runs
----------

``signoff/chn_slice_130_window.toml`` and ``signoff/chn_top_130_window.toml``
include the released configurations and add ``[power] from_ns = 95253.882``
and ``to_ns = 142513.53``. The released top configuration points its slice
macro at the slice's whole-run report, and an included file cannot be
overridden, so the top's window run would have counted each slice at
24.90 mW. The top's window configuration therefore sets
``macro_mw.chn_slice = 38.2908``, the ``power_mw`` of the slice's window
run. The split script checks that number against that run (below).

::

    signoff validate signoff/chn_slice_130_window.toml
    signoff validate signoff/chn_top_130_window.toml
    signoff run signoff/chn_slice_130_window.toml --only power -j 4 --out build/study/chn_slice_130_window
    signoff run signoff/chn_top_130_window.toml --only power -j 4 --out build/study/chn_top_130_window

Report lines of the slice's window run::

    PASS  power        3 of 3 items passed, 122 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 95253.9 to 142514 ns of the run's 166024
    figures: power_mw=38.291

and of the top's window run::

    PASS  power        4 of 4 items passed, 64 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 95253.9 to 142514 ns of the run's 166024
            note: the power of chn_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=174.84

The release run's power items for the whole workload::

    chn_slice_130  total  24.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
    chn_top_130    total  116.5 mW on the run test=workload, mode func, corner typ_1p20V_25C
    chn_top_130    note   each chn_slice counts with the 24.9 mW of its own run

``make power-window-130`` (``power/rules.mk``) repeats both study runs, stops
if the workload prints another window, and writes the four splits to
``build/study/power_window_130/``. A second run of the target gave the same
figures.

Power by class
--------------

``power/power_split.py`` reads ``power/instances.tsv`` of a run, takes
registers (flip-flops and lockup latches) and clock cells from the
``GROUP sequential`` and ``GROUP clock`` lines that the power check writes
beside it, SRAMs by their cell name, and a hardened block at its own run's
``power_mw``. Its classes equal the report's sequential, clock, macro and
combinational figures in all four runs. Leakage is inside each figure and
is 0.005 mW per slice and 0.003 mW for the top's own cells. Fill and
antenna cells draw nothing.

============== ============ =========== ============ ===========
class (mW)     slice window slice whole top window   top whole
============== ============ =========== ============ ===========
register       14.662       11.613      9.880        7.587
clock network  4.776        4.208       3.953        3.485
SRAM           12.623       5.136       4.241        3.071
logic          6.230        3.947       3.607        2.739
four slices                             153.163      99.616
total          38.291       24.904      174.844      116.497
============== ============ =========== ============ ===========

The window figures come from the study runs and the whole-run figures from
the release run. The top's own cells draw 21.68 mW over the window and
16.88 mW over the whole run.

Power by unit
-------------

The flattened netlists name registers, clock gates and SRAMs by hierarchy,
but not the logic, the buffers or the clock tree. The script charges each
such cell to the units that its fanout reaches, each load an equal part,
so these columns are estimates. Registers and SRAMs are measured.

=========== ============ =========== ====================
slice (mW)  window       whole run   of which SRAM, window
=========== ============ =========== ====================
u_fft       18.377       11.556      6.940
u_filter    9.818        6.902       0
u_store     6.384        2.984       5.683
u_input     1.138        1.125       0
u_sequencer 1.109        1.092       0
u_output    0.657        0.629       0
own cells   0.800        0.610       0
=========== ============ =========== ====================

============== ============ ===========
top (mW)       window       whole run
============== ============ ===========
u_slice0..3    38.32..38.36 24.93..24.97
u_merger       11.012       7.242
u_coef_store   8.004        7.002
own cells      0.988        0.952
u_core_regs    0.911        0.901
u_axi_regs     0.537        0.565
u_core_reset   0.023        0.023
u_axi_reset    0.010        0.010
============== ============ ===========

Each slice row at the top holds the slice's 38.291 mW (24.904 mW) and the
top's buffers and clock cells that load it.

Power by register group
-----------------------

``power/groups_130.toml`` names the groups by register name patterns, with
the number of registers each pattern matches in the final netlists
(``build/130/chn_slice/final/chn_slice.v`` and
``build/130/chn_top/final/chn_top.v``, the same registers as the power
runs). Every register is in exactly one group. The instance table gives no
clock-pin power of its own: a flip-flop's clock-pin energy is in its
internal power, and the clock net's switching is charged to its driver. The
"leaf clock" column shares each last clock driver's power evenly among the
pins of its net, which is an estimate of the tree that stops with a group.

Slice, 2,255 registers:

================================ ===== ============= ======== ======== ===========
group                            regs  clock         window   whole    leaf clock
                                                     mW       mW       window mW
================================ ===== ============= ======== ======== ===========
MAC lanes                        530   lane gates    3.915    2.452    0.439
butterfly datapath               446   FFT gate      3.135    1.979    0.383
filter join and rounding         260   free          1.744    1.634    0.467
FFT load queue                   328   free          1.473    1.475    0.506
checker and recompute sequencer  150   free          0.777    0.761    0.246
FFT bank word registers          64    free          0.664    0.522    0.119
FFT control                      103   free          0.639    0.594    0.182
FFT unload slots                 128   free          0.582    0.580    0.216
input stage sample state         73    free          0.529    0.520    0.111
branch-state capture registers   56    free          0.479    0.390    0.100
slice output                     86    free          0.439    0.424    0.135
input stage pin registers        26    free          0.259    0.257    0.038
other (sts_saturate, 4 latches)  5     free (**)     0.027    0.025    0.014
================================ ===== ============= ======== ======== ===========

Top, 1,707 registers:

================================== ===== ================ ======== ======== ===========
group                              regs  clock            window   whole    leaf clock
                                                          mW       mW       window mW
================================== ===== ================ ======== ======== ===========
merger pipeline                    635   merger gate (*)  4.817    3.216    0.553
coefficient store                  263   free             2.785    2.580    0.473
merger frame buffer                320   merger gate      1.319    0.867    0.277
core registers                     352   status gate (*)  0.446    0.430    0.151
AXI registers                      98    free             0.275    0.267    0.086
merger control                     23    free             0.158    0.149    0.044
reset synchronisers and handshake  11    free             0.055    0.054    0.045
other (5 lockup latches)           5     free             0.025    0.025    0.012
================================== ===== ================ ======== ======== ===========

(*) 624 of the 635 pipeline registers are behind the merger's gate, and its
9 valid flags, ``gain_error`` and ``gain_fresh`` are not. 277 of the 352
core registers (``beam_count``, ``gain_error_count``, ``irq_status``) are
behind the status gate.

(**) One of the latches, ``scan_lockup_2``, is behind the MAC lane 0 gate.

The five largest groups over the window are the MAC lanes, the butterfly
datapath, the filter join and rounding, the FFT load queue and the
sequencer at the slice, and the merger pipeline, the coefficient store, the
merger frame buffer, the core registers and the AXI registers at the top.

Release 1.1's clock gates
-------------------------

The gates' duty is the toggle rate of each gate's ``GCLK`` over that of
``clk`` (2.6001e8 per second), both from the activity of the same runs:

================================= ========= ======== ==========
gate                              registers window   whole run
================================= ========= ======== ==========
slice ``u_fft.u_datapath_gate``   446       79.6%    48.5%
slice MAC lane gate, each         265       75.3%    46.5%
top ``u_merger.u_datapath_gate``  944       83.7%    54.3%
top ``u_core_regs.u_status_gate`` 277       0.16%    0.06%
================================= ========= ======== ==========

The estimates from counts for release 1.2 took the butterfly gate to hold
394 flip-flops, open about half the time, and the MAC lanes to be open
about 67% of the time. In release 1.1 the butterfly gate also
clocks the 36 twiddle registers of ``u_fft`` (446 in all), so 1,275 of the
slice's 2,251 flip-flops take every edge, not 1,311. The other counts of
those estimates (328, 64, 260, 99, 150, 86, 530) hold. The merger's frame
buffer and the core's counters, which the estimates count as mostly ungated,
already stand behind gates, but the merger's gate is open 84% of the
window. The sample input (``smp_valid``) has a duty of 1/6 in the window
and 0.107 over the whole run.

Checks of the split
-------------------

The script fails with a message and exit 1 on a bad input. Each case below
was run once, on inputs under ``build/study/power_split_bad/``::

    $ python3 power/power_split.py build/study/power_split_bad/missing_column --groups power/groups_130.toml
    power_split: error: build/study/power_split_bad/missing_column/power/instances.tsv: missing column leakage_w (header: instance cell internal_w switching_w leak_w total_w)

    $ python3 power/power_split.py build/study/chn_slice_130_window --groups build/study/power_split_bad/no_match.toml
    power_split: error: build/study/power_split_bad/no_match.toml: pattern 'u_fft.queue_head[*' of group 'FFT load queue' matches no register

    $ python3 power/power_split.py build/study/chn_slice_130_window --groups build/study/power_split_bad/two_groups.toml
    power_split: error: build/study/power_split_bad/two_groups.toml: 41 registers are in group 'FFT load queue' and in 'FFT control', for example u_fft.queue_entry[0][0]$_DFFE_PN0P_

    $ python3 power/power_split.py build/study/chn_slice_130_window --groups build/study/power_split_bad/count.toml
    power_split: error: build/study/power_split_bad/count.toml: pattern 'u_fft.queue_entry[*' of group 'FFT load queue' matches 328 registers, the file gives 320

    $ python3 power/power_split.py build/study/power_split_bad/total_off --groups power/groups_130.toml
    power_split: error: the instances add up to 38.291 mW, the report gives power_mw 38.600 mW (more than 0.5% apart)

    $ python3 power/power_split.py build/study/chn_top_130_window --groups power/groups_130.toml --block chn_slice=build/study/power_split_bad/slice_off
    power_split: error: SRAMs and blocks add up to 157.6408 mW, the report gives macro_power_mw 157.4040 mW, so the run counted chn_slice with another figure than the block run's

    $ python3 power/power_split.py build/study/chn_top_130_window --groups power/groups_130.toml
    power_split: error: no --block for the hardened cell chn_slice, which instances.tsv leaves at zero

The bad inputs are a copy of the slice's window run with ``leakage_w``
renamed, the groups file with a pattern added (``u_fft.queue_head[*``, and
``u_fft.queue_entry[0]*`` in the FFT control), the groups file with a wrong
count, the slice's window report with ``power_mw`` set to 38.6, and a slice
report with ``power_mw`` set to 38.35 against the top's 38.2908. The last
but one case guards the number typed into the top's window configuration.

What was not checked
--------------------

- Glitches are not counted, as the command notes, and power is at the
  typical corner that the command uses.
- The top counts every slice at the power of ``u_slice0``, the instance
  that the slice's design file names. The four beams' slices differ in
  phase, and their own power was not measured.
- The top's window figure rests on a typed number for the slices. The
  command calls it an estimate, and the split checks it to 0.05%.
- The units of the logic and clock tree and the leaf clock share are
  estimates from the netlist's connections, not from the power report.
- The load duty of each ungated register group, which release 1.2 needs
  before a gate goes in, was not measured here. Only the duties of the
  existing gates were read from the activity.
- The whole-run figures were not run again. They are the release run's,
  and the working build's ``build/signoff/chn_slice_130`` and
  ``chn_top_130`` hold the same instance tables, which is what
  ``make power-window-130`` reads.

Weaknesses found
----------------

- The slice's lockup latch ``scan_lockup_2`` hangs on a leaf net behind
  the MAC lane 0 gate (``clknet_leaf_41__00258_``), because the slice's
  scan stitch puts each latch on its chain's last flip-flop's clock net.
  Release 1.2 must hang the slice's latches on the root clock net before
  it adds gates.
- The goals on ``power_mw`` for release 1.2 must be set from the window
  figures. Release 1.1 draws 38.29 mW per slice over the window, not
  24.90 mW, and 12.62 mW of that is in the SRAMs, which gating does not
  reach.
