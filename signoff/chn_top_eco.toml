include = ["signoff/chn_top.limits.toml", "signoff/chn_top.feeds.toml", "signoff/chn_top.common.toml"]

# The ECO slice's abstract and timing views, which the top's ECO read too.
[vars]
views = "build/chn_top_eco/slice_views"

[files]
synth = "build/chn_top/synth/chn_top.v"
def = "build/chn_top_eco/final/chn_top.def"
gds = "build/chn_top_eco/final/chn_top.gds"

[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
gds = "build/chn_slice_eco/final/chn_slice.gds"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }
report = "build/signoff/chn_slice_eco/report.json"

# KIT UPDATE
# The kit update raises the wire capacitance of Metal1 to Metal5 by 10%, in
# the extraction rules that eco/kit_update.py writes, one set a corner with
# the spread of the kit's maximum and minimum RC built in.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
rcx = "build/kit/ihp-sg13g2/rcx_patterns.max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
rcx = "build/kit/ihp-sg13g2/rcx_patterns.nom.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
rcx = "build/kit/ihp-sg13g2/rcx_patterns.min.rules"

# The ECO resizes cells and moves only those, and routes the signal nets
# again. Logic, ports, pins and outline stay as they were signed off.
[frozen]
start = "build/chn_top/final/chn_top.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update may change cell sizes and wiring, never the function, the pins or the L outline"


[[goal]]
figure = "cells_removed"
max = 0.0
