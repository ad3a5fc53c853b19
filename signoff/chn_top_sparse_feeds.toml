include = ["signoff/chn_top.limits.toml", "signoff/chn_top_quarter_feeds.toml", "signoff/chn_top.common.toml",
  "signoff/chn_top_eco.common.toml", "signoff/eco_corners.toml"]

# Static drop of the top after the kit update, fed by a chip grid with every
# other strap of each net and a via array on every other stripe along it.
# Only power and ir are run on it (make ir-sparse).
