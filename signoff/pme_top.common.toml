# Engine top, shared by the sign-off of the first closure and of the kit-update ECO
design = "design.json"
# The top reads eight slices flat, and its decks ran for over two hours in an earlier whole run,
# so every tool gets three times its usual time
patience = 3
related_clocks = [["clk_core", "clk_axi"]]

[[mode]]
name = "func"
sdc = ["sdc/pme_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pme_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, so the synthesized netlist has the scan ports unconnected"

# Bench coverage: code that no run reaches, and why
[[coverage.exclude]]
module = "pme_axi_slave"
text = ["if (!write_handshake) begin", "if (!read_handshake) begin"]
reason = "the readys rise only while the valids are high, and an AXI4-Lite master holds a valid until its handshake, so the accept states always see the handshake"

[[coverage.exclude]]
module = "pme_axi_slave"
text = ["default: begin"]
reason = "no input leads to one of the two unused state codes"

# The text matches only points that the runs leave unreached, so the command decoder's default
# item, which reads the same and which every CLEAR_TABLES reaches, stays counted
[[coverage.exclude]]
module = "pme_registers"
text = ["default: begin"]
reason = "no input leads to the unused access state code"

[[coverage.exclude]]
module = "pme_gearbox"
text = ["length_wide[24] ? LengthLimit"]
reason = "the length saturates only in a packet of 16 MiB, over two million beats, far beyond the 40 s that all runs together may take"

[[coverage.exclude]]
module = "pme_merge"
text = ["if (head_index[s][21]) begin", "count_sum[21] ? IndexLimit"]
reason = "an offset saturates only 16 MiB into a packet, over two million beats, far beyond the 40 s that all runs together may take"

# Scan inputs in the functional mode
# The functional constraints keep no setup check from the scan inputs, so the crossing check takes
# them as asynchronous there
[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "no scan input is read while scan_en is 0, which the functional mode holds (the Tiznit-PME constraints, section Exceptions, with the equivalence checks as its proof); the shift mode times every scan input against the tester clock"

[[rebuilt]]
committed = "signoff/pme_top.power.toml"
built = "build/pme_top/power_sources.toml"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the register port ignores the two byte-address bits, as the Tiznit-PME interface, section Register port, states"
