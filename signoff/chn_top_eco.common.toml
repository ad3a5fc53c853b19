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
