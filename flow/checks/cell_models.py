#!/usr/bin/env python3
# Cell models from Liberty
import glob
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*)$")


def used_cells(netlists):
    cells = {}
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                found = INSTANCE.match(line)
                if found:
                    master, _, rest = found.groups()
                    connected = not rest.startswith(")")
                    cells[master] = cells.get(master, False) or connected
    return cells


def read_liberty(names):
    """Return {cell: (pins, sequential groups)} for the named cells."""
    wanted = set(names)
    found = {}
    for path in sorted(glob.glob(os.path.join(LIB_DIR, "*_TT_*.lib*"))):
        if "_SRAM_" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            name = match.group(1)
            if name in wanted and name not in found:
                found[name] = parse_cell(text, match.end())
    return found


def group_end(text, start):
    depth = 1
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise SystemExit("models: FAIL unbalanced Liberty group")


def parse_cell(text, start):
    body = text[start:group_end(text, start)]
    pins = []
    for match in re.finditer(r"\n\s*pin \((\w+)\) \{", body):
        pin_body = body[match.end():group_end(body, match.end())]
        direction = re.search(r"direction : (\w+);", pin_body).group(1)
        if direction == "internal":
            continue
        function = re.search(r'\n\s*function : "([^"]*)";', pin_body)
        pins.append((match.group(1), direction, function.group(1) if function else None))
    sequential = []
    for match in re.finditer(r"\n\s*(ff|latch) \((\w+),\s*(\w+)\) \{", body):
        group_body = body[match.end():group_end(body, match.end())]
        attributes = dict(re.findall(r'(\w+) : "([^"]*)";', group_body))
        sequential.append((match.group(1), match.group(2), match.group(3), attributes))
    gating = re.search(r"clock_gating_integrated_cell : (\w+);", body)
    return pins, sequential, gating.group(1) if gating else None


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def model(name, pins, sequential, gating):
    ports = ", ".join(pin for pin, _, _ in pins)
    lines = [f"module {name} ({ports});"]
    lines += [f"  {direction} {pin};" for pin, direction, _ in pins]

    # Integrated clock gate, latch open while the clock is low
    if gating:
        if gating != "latch_posedge_precontrol":
            raise SystemExit(f"models: FAIL {name} has clock gating kind {gating}")
        lines += ["  reg enable;", "  always @(CLK or ENA or SE)", "    if (!CLK) enable <= ENA | SE;",
                  "  assign GCLK = CLK & enable;", "endmodule", ""]
        return lines

    for kind, state, complement, attributes in sequential:
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
        if kind == "ff":
            clock = attributes["clocked_on"]
            edge = "negedge" if clock.startswith("!") else "posedge"
            if set(attributes) - {"clocked_on", "next_state", "power_down_function"}:
                raise SystemExit(f"models: FAIL {name} has a flop with set or clear")
            lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression(attributes['next_state'])};")
        else:
            lines.append(f"  always @* if ({expression(attributes['enable'])}) {state} <= {expression(attributes['data_in'])};")
    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise SystemExit(f"models: FAIL {name} output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines += ["endmodule", ""]
    return lines


# The kit's own Verilog covers RVT alone, and its flops move data only through
# their timing checks, so every model is written from the Liberty function.
# Cells without Liberty (taps, decaps, fillers) become empty modules, which is
# allowed only where no instance connects a pin.
def write_models(output, netlists):
    for path in netlists:
        if not os.path.isfile(path):
            raise SystemExit(f"models: FAIL no netlist {path}")
    cells = used_cells(netlists)
    liberty = read_liberty(cells)
    text = ["// Zero-delay cell models written from the kit's Liberty", "`timescale 1ns/1ps", ""]
    empty = 0
    for name in sorted(cells):
        if name in liberty:
            text += model(name, *liberty[name])
        elif cells[name]:
            raise SystemExit(f"models: FAIL {name} is connected but has no Liberty function")
        else:
            text += [f"module {name} ();", "endmodule", ""]
            empty += 1
    with open(output, "w") as out:
        out.write("\n".join(text))
    print(f"models: {len(cells) - empty} cells from Liberty, {empty} without pins, in {output}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        raise SystemExit("usage: cell_models.py OUTPUT.v NETLIST...")
    write_models(sys.argv[1], sys.argv[2:])
