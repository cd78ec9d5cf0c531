# Engine top after the kit-update ECO
include = ["signoff/pme_top.limits.toml", "signoff/pme_top.power.toml", "signoff/pme_top.common.toml"]

# The RTL and its synthesized netlist are those of the first closure
[files]
synth = "build/pme_top/synth.v"
def = "build/eco/pme_top/final/pme_top.def"
gds = "build/eco/pme_top/final/pme_top.gds"

# The ECO'd slice, whose own ECO sign-off the levels check reads
[[macro]]
name = "pme_slice"
lef = "build/eco/pme_slice/views/pme_slice.lef"
gds = "build/eco/pme_slice/final/pme_slice.gds"
lib = { slow = "build/eco/pme_slice/views/pme_slice_slow.lib", typical = "build/eco/pme_slice/views/pme_slice_typical.lib", fast = "build/eco/pme_slice/views/pme_slice_fast.lib" }
report = "build/signoff/pme_slice_eco/report.json"

# The updated kit, derived by make kit-update from the installed one: the banned cells are gone from
# its LEF and Liberty, and its extraction rules carry 12% more capacitance on M1 to M7
[platform]
lef = [
    "build/kit_update/lef/asap7_tech_1x_201209.lef",
    "build/kit_update/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/kit_update/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
role = "slow"
lib = [
    "build/kit_update/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/kit_update/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = [
    "build/kit_update/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/kit_update/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = [
    "build/kit_update/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/kit_update/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]
rcx = "build/kit_update/rcx_patterns.rules"

# Kept from the frozen top of the first closure
# The chip places the top by its outline and pins; the slices stay where they are, and the
# logic changes only by sizes, buffers and threshold swaps.
[frozen]
start = "build/pme_top/final/pme_top.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit-update ECO may resize, buffer, swap thresholds and reroute, on the frozen outline, pins and slice places"

# The ECO's own targets: setup and hold with 5 ps and 3 ps in hand at sign-off
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.003
