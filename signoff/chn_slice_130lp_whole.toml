include = ["signoff/chn_slice_130.limits.toml", "signoff/eco_corners.toml", "signoff/chn_slice_130lp.common.toml"]
# Study: power of release 1.2 over the whole workload, beside the window's.
