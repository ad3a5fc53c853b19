include = ["signoff/chn_top.limits.toml", "signoff/chn_top.feeds.toml", "signoff/chn_top.common.toml",
  "signoff/chn_top_eco.common.toml", "signoff/eco_corners.toml"]

# The ECO resizes cells and moves only those, and routes the signal nets
# again. Logic, ports, pins and outline stay as they were signed off.
[frozen]
start = "build/chn_top/final/chn_top.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update may change cell sizes and wiring, never the function, the pins or the L outline"

[[goal]]
figure = "cells_removed"
max = 0.0
