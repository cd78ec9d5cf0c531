# Pattern slice, hardened
include = ["signoff/pme_slice.limits.toml", "signoff/pme_slice.common.toml"]

[files]
synth = "build/pme_slice/synth.v"
def = "build/pme_slice/final/pme_slice.def"
gds = "build/pme_slice/final/pme_slice.gds"
