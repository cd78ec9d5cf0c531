# Pattern slice, shared by the sign-off of the first closure and of the kit-update ECO
design = "designs/pme_slice.json"

[[mode]]
name = "func"
sdc = ["sdc/pme_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pme_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, so the synthesized netlist has the scan ports unconnected"

# Port budgets
# One cycle from flop to flop between the top and a slice, of which the slice takes at most
# 150 ps between a pin and its flop. The outside gets the rest of the cycle less the setup
# uncertainty, 941 - 28.3 - 150 = 762.7 ps. The scan enable is held by case analysis in each
# mode.
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.7627]

# Every functional input comes from a register of the top through the top's broadcast tree or
# channel wire, and changes no earlier than 40 ps after the clock (66.5 ps on pnr-top-09 in flat
# timing at FF); every scan input passes at least two of the top's repeaters, so it changes no
# earlier than 20 ps after the clock. The top's timing holds each slice pin to that.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.04, 0.7627]
output_ns = [0.0, 0.7627]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.7627]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.04, 4.0]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.02, 4.0]

[[timing.port]]
name = ["clk_*"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
