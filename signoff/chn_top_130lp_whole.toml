include = ["signoff/chn_top_130.limits.toml", "signoff/chn_top.feeds.toml", "signoff/eco_corners.toml", "signoff/chn_top_130lp.common.toml"]
# Study: power of release 1.2 over the whole workload, beside the window's.

# The slice's power comes from its own whole-run study.
[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
gds = "build/130lp/chn_slice/final/chn_slice.gds"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }
report = "build/signoff/chn_slice_130lp_whole/report.json"
