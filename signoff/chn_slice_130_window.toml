include = ["signoff/chn_slice_130.toml"]

# POWER WINDOW
# Frames 12 to 28 of the workload at 7.692 ns, from the cycles that it prints
# ("steady state from cycle 12384 to 18528"). Cycle n begins at the rising
# edge at (n - 0.5) x 7.692 ns, so the window is 6,144 cycles.
[power]
from_ns = 95253.882
to_ns = 142513.53
