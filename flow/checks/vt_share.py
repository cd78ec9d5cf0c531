#!/usr/bin/env python3
# Threshold share and banned cells
import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = ("TAPCELL", "DECAP", "FILLER")
SLVT_LIMIT_PCT = 32.0


def masters_from_verilog(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire"):
                yield found.group(1)


def masters_from_def(path):
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                found = component.match(line)
                if found:
                    yield found.group(1)
    raise SystemExit(f"vt: FAIL no COMPONENTS section in {path}")


# Banned after the kit update: every SLVT flop, latch and clock gate, and the
# smallest XOR2 and XNOR2 of every threshold
def banned_cells():
    banned = set()
    smallest = {}
    for path in glob.glob(os.path.join(LIB_DIR, "*_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            names = set(re.findall(r"\n\s*cell \((\w+)\)", liberty.read()))
        if "_SEQ_SLVT_" in path:
            banned |= names
        for name in names:
            found = re.match(r"(XN?OR2)x(\w+?)_ASAP7_75t_(\w+)$", name)
            if found:
                kind, drive, vt = found.groups()
                size = float(drive.replace("p", "."))
                if (kind, vt) not in smallest or size < smallest[(kind, vt)][0]:
                    smallest[(kind, vt)] = (size, name)
    banned |= {name for _, name in smallest.values()}
    if "SDFHx1_ASAP7_75t_SL" not in banned or len(smallest) < 2:
        raise SystemExit(f"vt: FAIL the kit's Liberty in {LIB_DIR} gave no banned cells")
    return banned


# Banned cells as a list gives them, one a line
def banned_from_list(path):
    if not os.path.isfile(path):
        raise SystemExit(f"vt: FAIL no list of banned cells at {path}")
    with open(path) as listing:
        names = {line.strip() for line in listing if line.strip() and not line.startswith("#")}
    for name in sorted(names):
        if not CELL.match(name):
            raise SystemExit(f"vt: FAIL {path} holds a line that names no cell: {name[:60]}")
    if not names:
        raise SystemExit(f"vt: FAIL {path} lists no banned cell")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--eco", action="store_true", help="fail on banned cells too")
    parser.add_argument("--banned", help="list of banned cells, such as the kit update's, in place of the kit's Liberty")
    parser.add_argument("layout", help="netlist (.v) or DEF")
    options = parser.parse_args()
    if not os.path.isfile(options.layout):
        raise SystemExit(f"vt: FAIL no file {options.layout}")
    print(f"source: {options.layout}")

    # Count standard cells by threshold, without physical cells, macros and blocks
    read = masters_from_def if options.layout.endswith(".def") else masters_from_verilog
    by_vt = Counter()
    used = Counter()
    others = Counter()
    for master in read(options.layout):
        found = CELL.match(master)
        if not found:
            others[master] += 1
        elif not master.startswith(PHYSICAL):
            by_vt[found.group(2)] += 1
            used[master] += 1
    total = sum(by_vt.values())
    if total == 0:
        raise SystemExit(f"vt: FAIL no standard cells read from {options.layout}")
    for name, count in sorted(others.items()):
        print(f"vt: {name} left out, {count} instances")
    share = 100.0 * by_vt["SL"] / total
    print(f"vt: {total} cells, LVT {by_vt['L']}, SLVT {by_vt['SL']}, RVT {by_vt['R']}")
    print(f"vt: SLVT share {share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")

    banned = banned_from_list(options.banned) if options.banned else banned_cells()
    print(f"vt: {len(banned)} banned cells from {options.banned or LIB_DIR}")
    found_banned = {name: count for name, count in used.items() if name in banned}
    for name, count in sorted(found_banned.items()):
        print(f"vt: banned cell {name}, {count} instances")
    print(f"vt: {sum(found_banned.values())} banned cells{'' if options.eco else ', counted only until the kit update'}")
    print(f"figure: vt_slvt_pct {share:.1f} {SLVT_LIMIT_PCT:.0f} {options.level}")
    print(f"figure: vt_banned_cells {sum(found_banned.values())} 0 {options.level}")

    failed = False
    if share > SLVT_LIMIT_PCT:
        print(f"vt: FAIL SLVT share {share:.1f}% above {SLVT_LIMIT_PCT:.0f}%")
        failed = True
    if options.eco and found_banned:
        print(f"vt: FAIL {sum(found_banned.values())} banned cells after the kit update")
        failed = True
    print("VT FAIL" if failed else "VT PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
