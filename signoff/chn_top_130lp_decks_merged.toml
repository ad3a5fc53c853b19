# Study configuration: the kit's extra DRC rules on release 1.2's merged top,
# the slices' insides included. The command takes a macro with a gds as a
# black box wherever it finds a passing run of that GDS under build/signoff,
# so the slice macro names no gds here and the slices are checked as drawn in
# the top's GDS. Run with --only drc (make decks-130lp-merged).
include = ["signoff/chn_top_130lp.limits.toml", "signoff/eco_corners.toml"]
name = "chn_top_130lp_decks_merged"
design = "designs/chn_top_130lp.json"
# The latch-up deck over the whole L takes about 4.5 hours on one core; the
# command's deck time-out on a die over 1 mm2 is 180 minutes, and patience 3
# makes it 540.
patience = 3

[vars]
views = "build/130lp/chn_top/slice_views"

[files]
synth = "build/130lp/chn_top/synth/chn_top.v"
def = "build/130lp/chn_top/final/chn_top.def"
gds = "build/130lp/chn_top/final/chn_top.gds"

[[macro]]
name = "chn_slice"
lef = "$views/chn_slice.lef"
lib = { slow = "$views/chn_slice_slow.lib", typical = "$views/chn_slice_typ.lib", fast = "$views/chn_slice_fast.lib" }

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
