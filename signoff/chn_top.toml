include = ["signoff/chn_top.limits.toml", "signoff/chn_top.feeds.toml", "signoff/chn_top.common.toml"]

# The slice's abstract and timing views, which the layout flow read too.
[vars]
views = "build/chn_top/slice_views"

[files]
synth = "build/chn_top/synth/chn_top.v"
def = "build/chn_top/final/chn_top.def"
gds = "build/chn_top/final/chn_top.gds"

[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
gds = "build/chn_slice/final/chn_slice.gds"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }
