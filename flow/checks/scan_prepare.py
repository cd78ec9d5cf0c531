#!/usr/bin/env python3
# Scan shift run set-up
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
SCAN_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;")


# Count scan flops under a module, with every copy of a submodule
def scan_flops(modules, name):
    own, children = modules[name]["flops"], modules[name]["children"]
    return own + sum(scan_flops(modules, child) for child in children if child in modules)


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: scan_prepare.py OUTPUT_DIR TOP LEVEL NETLIST...")
    output, top, level, netlists = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    for path in netlists:
        if not os.path.isfile(path):
            raise SystemExit(f"scan: FAIL no netlist {path}")

    # Read modules, their scan flops and submodules
    modules = {}
    current = None
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                found = MODULE.match(line)
                if found:
                    current = modules.setdefault(found.group(1), {"flops": 0, "children": [], "chains": 0})
                    continue
                found = SCAN_PORT.match(line)
                if found and current is not None:
                    current["chains"] = int(found.group(1)) + 1
                    continue
                found = INSTANCE.match(line)
                if found and current is not None and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                    if re.match(r"SDF[HL]x", found.group(1)):
                        current["flops"] += 1
                    elif "_ASAP7_" not in found.group(1):
                        current["children"].append(found.group(1))
    if top not in modules:
        raise SystemExit(f"scan: FAIL no module {top} in {' '.join(netlists)}")
    chains = modules[top]["chains"]
    if chains == 0:
        raise SystemExit(f"scan: FAIL {top} has no scan_in port")
    for name, module in modules.items():
        copies = module["children"]
        if copies:
            print(f"scan: {name} holds {module['flops']} scan flops and {len(copies)} blocks ({', '.join(sorted(set(copies)))})")
        else:
            print(f"scan: {name} holds {module['flops']} scan flops")
    flops = scan_flops(modules, top)
    print(f"scan: {top} has {chains} chains and {flops} scan flops in all")

    # Models, then the file list for the simulator
    os.makedirs(output, exist_ok=True)
    models = os.path.abspath(os.path.join(output, "cells.v"))
    cell_models.write_models(models, netlists)
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    files = [models, os.path.join(root, "tb/models/fakeram_256x128.sv")] + [os.path.abspath(path) for path in netlists]
    files.append(os.path.join(root, "tests/scan/scan_shift_tb.sv"))
    defines = [f"+define+SCAN_CHAINS={chains}"] + (["+define+SCAN_TOP"] if top == "pme_top" else [])
    with open(os.path.join(output, "files.f"), "w") as listing:
        listing.write("\n".join(defines + files + [f"+flops={flops}", f"+level={level}"]) + "\n")


if __name__ == "__main__":
    main()
