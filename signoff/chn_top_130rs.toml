include = ["signoff/chn_top_130lp.limits.toml", "signoff/chn_top.feeds.toml", "signoff/eco_corners.toml", "signoff/chn_top_130rs.common.toml"]

# POWER WINDOW
# Power is judged over the workload's steady-state frames 12 to 28, from the
# cycles that the workload prints at 7.692 ns: cycle n starts at the edge at
# (n - 0.5) x 7.692 ns, and the window runs from cycle 12384 to 18528.
[power]
from_ns = 95253.882
to_ns = 142513.530

# The slice's power comes from its own run over the window.
[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
gds = "build/130rs/chn_slice/final/chn_slice.gds"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }
report = "build/signoff/chn_slice_130rs/report.json"
