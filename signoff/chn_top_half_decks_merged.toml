# Study configuration: the kit's extra DRC rules on the derivative's merged top,
# the slices' insides included. The command takes a macro with a gds as a
# black box wherever it finds a passing run of that GDS under build/signoff,
# so the slice macro names no gds here and the slices are checked as drawn in
# the top's GDS. Run with --only drc (make decks-half-merged).
include = ["signoff/chn_top_half.limits.toml", "signoff/eco_corners.toml"]
name = "chn_top_half_decks_merged"
design = "designs/chn_top_half.json"
# Release 1.2's merged top did not end in 5 h 26 min; the command's deck
# time-out on a die over 1 mm2 is 180 minutes, and patience 3 makes it 540.
patience = 3

[vars]
views = "build/half/chn_top/slice_views"

[files]
synth = "build/half/chn_top/synth/chn_top.v"
def = "build/half/chn_top/final/chn_top.def"
gds = "build/half/chn_top/final/chn_top.gds"

[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }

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
