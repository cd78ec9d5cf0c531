# Engine top level
include = "signoff/pme_top.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/pme_top/synth.v"
def = "build/pme_top/final/pme_top.def"
gds = "build/pme_top/final/pme_top.gds"

[[mode]]
name = "func"
sdc = ["sdc/pme_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pme_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "pme_slice"
lef = "build/pme_slice/views/pme_slice.lef"
gds = "build/pme_slice/final/pme_slice.gds"
lib = { slow = "build/pme_slice/views/pme_slice_slow.lib", typical = "build/pme_slice/views/pme_slice_typical.lib", fast = "build/pme_slice/views/pme_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, so the synthesized netlist has the scan ports unconnected"
