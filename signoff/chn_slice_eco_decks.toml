# Study configuration: the kit's extra DRC rules, latch-up included, on
# release 1.0's slice after the kit-update ECO, which is the layout the chip
# takes for release 1.0. Release 1.0's own configuration is unchanged and
# leaves the extra rules out, as a release of over 10,000 cells does. Run with
# --only drc (make decks-eco).
include = ["signoff/chn_slice.limits.toml", "signoff/eco_corners.toml"]
name = "chn_slice_eco_decks"
design = "designs/chn_slice.json"
# The command's deck time-out on a die over 1 mm2 is 180 minutes, and
# patience 2 makes it 360.
patience = 2

[files]
synth = "build/chn_slice/synth/chn_slice.v"
def = "build/chn_slice_eco/final/chn_slice.def"
gds = "build/chn_slice_eco/final/chn_slice.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/chn_slice_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
