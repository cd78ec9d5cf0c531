# Engine top level
# The bumps' feed points come from the floorplan step (make floorplan-top), which writes them
# from the grid that it builds; the Tiznit-PME power supply page describes the bumps. The
# committed copy must equal the built file, which the rebuilt check holds it to.
include = ["signoff/pme_top.limits.toml", "signoff/pme_top.power.toml", "signoff/pme_top.common.toml"]

[files]
synth = "build/pme_top/synth.v"
def = "build/pme_top/final/pme_top.def"
gds = "build/pme_top/final/pme_top.gds"

[[macro]]
name = "pme_slice"
lef = "build/pme_slice/views/pme_slice.lef"
gds = "build/pme_slice/final/pme_slice.gds"
lib = { slow = "build/pme_slice/views/pme_slice_slow.lib", typical = "build/pme_slice/views/pme_slice_typical.lib", fast = "build/pme_slice/views/pme_slice_fast.lib" }
