# Study configuration: the kit's extra DRC rules, latch-up included, on
# the derivative's slice layout; its own configuration leaves them out, as a
# release of over 10,000 cells does. Run with --only drc (make decks-half).
include = ["signoff/chn_slice_half.limits.toml", "signoff/eco_corners.toml"]
name = "chn_slice_half_decks"
design = "designs/chn_slice_half.json"
# The latch-up deck (LU.c, LU.c1) was stopped at 100 minutes on release 1.0's
# slice. The command's deck time-out on a die over 1 mm2 is 180 minutes, and
# patience 2 makes it 360.
patience = 2

[files]
synth = "build/half/chn_slice/synth/chn_slice.v"
def = "build/half/chn_slice/final/chn_slice.def"
gds = "build/half/chn_slice/final/chn_slice.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/chn_slice_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
