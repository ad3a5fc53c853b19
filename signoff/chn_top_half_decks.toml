# Study configuration: the kit's extra DRC rules, latch-up included, on
# the derivative's top layout, with the slices as black boxes. Their insides are
# covered by the slice's own run (chn_slice_half_decks); the command keeps each
# black box's metal and well shapes near the rest of the layout, so spacing to
# them is checked. Run with --only drc (make decks-half-top).
include = ["signoff/chn_top_half.limits.toml", "signoff/eco_corners.toml"]
name = "chn_top_half_decks"
design = "designs/chn_top_half.json"
patience = 2

[vars]
views = "build/half/chn_top/slice_views"

[files]
synth = "build/half/chn_top/synth/chn_top.v"
def = "build/half/chn_top/final/chn_top.def"
gds = "build/half/chn_top/final/chn_top.gds"

[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
gds = "build/half/chn_slice/final/chn_slice.gds"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }
report = "build/signoff/chn_slice_half/report.json"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/chn_top_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
