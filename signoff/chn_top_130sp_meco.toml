include = ["signoff/chn_top_130lp.limits.toml", "signoff/chn_top.feeds.toml", "signoff/eco_corners.toml", "signoff/chn_top_130sp_meco.common.toml"]
design = "designs/chn_top_130sp_meco.json"

# POWER WINDOW
# The workload's steady-state frames 12 to 28, as in the base top's run.
[power]
from_ns = 95253.882
to_ns = 142513.530

# The base slice, unchanged by the metal-only change.
[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
gds = "build/130sp/chn_slice/final/chn_slice.gds"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }
report = "build/signoff/chn_slice_130sp/report.json"

[files]
synth = "build/130sp_meco/chn_top/synth/chn_top.v"
def = "build/130sp_meco/chn_top/final/chn_top.def"
gds = "build/130sp_meco/chn_top/final/chn_top.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/130sp/chn_top/final/chn_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "IRQ_MASK is wired from spare cells in metal alone, so every cell of the base layers, the ports, the pins and the L outline stay as the base top has them"

[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0
