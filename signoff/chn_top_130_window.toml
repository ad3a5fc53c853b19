include = ["signoff/chn_top_130.toml"]

# POWER WINDOW
# Frames 12 to 28 of the workload at 7.692 ns, from the cycles that it prints
# ("steady state from cycle 12384 to 18528"). Cycle n begins at the rising
# edge at (n - 0.5) x 7.692 ns, so the window is 6,144 cycles.
[power]
from_ns = 95253.882
to_ns = 142513.53
# The released configuration points the slice macro at the slice's whole-run
# report, so each slice would count with its whole-run power. Each slice takes
# instead power_mw of the slice's window run (signoff/chn_slice_130_window.toml,
# out folder build/study/chn_slice_130_window), which must run first. The power
# split of this run fails if the number and that run's figure disagree.
macro_mw.chn_slice = 38.2908
