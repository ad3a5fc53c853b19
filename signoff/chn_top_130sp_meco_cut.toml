include = ["signoff/chn_top_130lp.limits.toml", "signoff/chn_top.feeds.toml", "signoff/eco_corners.toml", "signoff/chn_top_130sp_meco.common.toml"]
design = "designs/chn_top_130sp_meco_cut.json"

# A copy of the change with one part cut (eco/cut), on which the change's
# bench must fail. Only the lock, design and bench checks run on it.
[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
gds = "build/130sp/chn_slice/final/chn_slice.gds"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }
report = "build/signoff/chn_slice_130sp/report.json"
