include = ["signoff/chn_slice_130lp.limits.toml", "signoff/eco_corners.toml", "signoff/chn_slice_130rs.common.toml"]

# POWER WINDOW
# Power is judged over the workload's steady-state frames 12 to 28, from the
# cycles that the workload prints at 7.692 ns: cycle n starts at the edge at
# (n - 0.5) x 7.692 ns, and the window runs from cycle 12384 to 18528.
[power]
from_ns = 95253.882
to_ns = 142513.530
