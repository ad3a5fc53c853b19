include = ["signoff/chn_slice.limits.toml", "signoff/chn_slice.common.toml"]

[files]
synth = "build/chn_slice/synth/chn_slice.v"
def = "build/chn_slice/final/chn_slice.def"
gds = "build/chn_slice/final/chn_slice.gds"
