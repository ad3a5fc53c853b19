include = ["signoff/chn_top_half.limits.toml"]
name = "chn_top_half"
design = "build/half/unscaled/design.json"

# A copy of the derivative's bench without the watchdog scale, on which the
# bench must fail (make half-bench-bad). Only the lock, design and bench
# checks run on it. Its design file is the derivative's with that copy as the
# bench, written by the target.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
