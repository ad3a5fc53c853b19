# Study configuration: the kit's extra DRC rules, latch-up included, on
# release 1.3.1's top layout, with the slices as black boxes. Their insides are
# covered by the run of release 1.3's base slice (chn_slice_130sp_decks), which
# is the same slice; the command keeps each black box's metal and well shapes
# near the rest of the layout, so spacing to them is checked. Run with
# --only drc (make decks-130rs-top).
include = ["signoff/chn_top_130lp.limits.toml", "signoff/eco_corners.toml"]
name = "chn_top_130rs_decks"
design = "designs/chn_top_130rs.json"
patience = 2

[vars]
views = "build/130rs/chn_top/slice_views"

[files]
synth = "build/130rs/chn_top/synth/chn_top.v"
def = "build/130rs/chn_top/final/chn_top.def"
gds = "build/130rs/chn_top/final/chn_top.gds"

[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
gds = "build/130rs/chn_slice/final/chn_slice.gds"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }
report = "build/signoff/chn_slice_130rs/report.json"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/chn_top_130_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
