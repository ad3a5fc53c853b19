include = ["signoff/chn_top_130lp.limits.toml"]
name = "chn_top_130rs"
design = "build/130rs/unmended/design.json"

# Release 1.3.1's RTL without the reset-crossing mend, with the grade's
# bench, on which the resets run must fail (make rs-bench-bad). Only the
# lock, design and bench checks run on it. Its design file is the grade's
# with that RTL and the resets run alone, written by the target.
[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
gds = "build/130rs/chn_slice/final/chn_slice.gds"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }
report = "build/signoff/chn_slice_130rs/report.json"

[vars]
views = "build/130rs/chn_top/slice_views"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
