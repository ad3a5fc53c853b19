# Study configuration: the kit's extra DRC rules, latch-up included, on
# release 1.0's top after the kit-update ECO, with the ECO slices as black
# boxes. Their insides are covered by the slice's own run
# (chn_slice_eco_decks); the command keeps each black box's metal and well
# shapes near the rest of the layout, so spacing to them is checked. Run with
# --only drc (make decks-eco).
include = ["signoff/chn_top.limits.toml", "signoff/eco_corners.toml"]
name = "chn_top_eco_decks"
design = "design.json"
patience = 2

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

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/chn_top_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
