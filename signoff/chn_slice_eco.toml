include = ["signoff/chn_slice.limits.toml", "signoff/chn_slice.common.toml", "signoff/eco_corners.toml"]

[files]
synth = "build/chn_slice/synth/chn_slice.v"
def = "build/chn_slice_eco/final/chn_slice.def"
gds = "build/chn_slice_eco/final/chn_slice.gds"

# The ECO resizes cells and moves only those, and routes the signal nets
# again. Logic, ports, pins and outline stay as they were signed off.
[frozen]
start = "build/chn_slice/final/chn_slice.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update may change cell sizes and wiring, never the function or the slice's abstract"

[[goal]]
figure = "cells_removed"
max = 0.0
