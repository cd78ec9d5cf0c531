#!/usr/bin/env python3
# Kit update derivation
import argparse
import glob
import gzip
import os
import re
import shutil
import sys
from collections import defaultdict

CAP_SCALE = 1.12
CAP_LAYERS = [f"M{index}" for index in range(1, 8)]
CORNERS = ("SS", "TT", "FF")
VTS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
REQUIRED_VTS = ("L", "SL")
TECH_LEF = "asap7_tech_1x_201209.lef"
MACROS = ("fakeram_256x128",)

# Liberty groups read by the flow, with their release tags
LIB_GROUPS = (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
              ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib"))
SEQUENTIAL_NAME = re.compile(r"^(DFF|DFH|DHL|DLL|ICG|SDF)\w*_ASAP7_75t_SL$")
SEQUENTIAL_BODY = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\b")
XOR_NAME = re.compile(r"^(XN?OR2)x(\w+?)_ASAP7_75t_(\w+)$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    if path.endswith(".gz"):
        # Fixed header time, so that the same input gives the same bytes
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", compresslevel=6, mtime=0) as handle:
            handle.write(text.encode())
    else:
        with open(path, "w") as handle:
            handle.write(text)


def scaled(value):
    return f"{float(value) * CAP_SCALE:.6g}"


# Liberty cell groups

def liberty_cells(path):
    """Cell groups of a Liberty file as (name, start, end, sequential), start at the line's start."""
    text = read_text(path)
    token = re.compile(r'"[^"\\]*(?:\\.[^"\\]*)*"|/\*[^*]*\*+(?:[^/*][^*]*\*+)*/|//[^\n]*|[{}]', re.S)
    header = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$')
    depth = 0
    boundary = 0
    open_cell = None
    cells = []
    for found in token.finditer(text):
        mark = found.group()
        if mark == "{":
            if depth == 1:
                group = header.search(text, boundary, found.start())
                if group is None:
                    line = text.count("\n", 0, found.start()) + 1
                    fail(f"{path}: line {line}: a group without a readable header")
                if group.group(1) == "cell":
                    start = text.rfind("\n", 0, group.start()) + 1
                    open_cell = (group.group(2), start)
            depth += 1
            boundary = found.end()
        elif mark == "}":
            depth -= 1
            if depth < 0:
                fail(f"{path}: unbalanced braces at line {text.count(chr(10), 0, found.start()) + 1}")
            if depth == 1 and open_cell is not None:
                name, start = open_cell
                end = found.end()
                if text.startswith("\n", end):
                    end += 1
                sequential = name.endswith("_ASAP7_75t_SL") and bool(SEQUENTIAL_BODY.search(text, start, end))
                cells.append((name, start, end, sequential))
                open_cell = None
            boundary = found.end()
    if depth != 0:
        fail(f"{path}: {depth} groups left open at the end")
    if not cells:
        fail(f"{path}: no cell groups read")
    return cells


def without_cells(path, cells, banned):
    text = read_text(path)
    pieces = []
    position = 0
    removed = []
    for name, start, end, _ in cells:
        if name in banned:
            pieces.append(text[position:start])
            position = end
            removed.append(name)
    pieces.append(text[position:])
    return "".join(pieces), removed


def drive_size(drive):
    return float(drive.replace("p", "."))


# LEF statements, layers and macros

def lef_statements(text, start, end):
    """Spans of the statements between start and end, quotes and comments passed over."""
    spans = []
    position = start
    statement_start = None
    quoted = False
    while position < end:
        char = text[position]
        if quoted:
            if char == '"':
                quoted = False
        elif char == "#":
            newline = text.find("\n", position, end)
            position = end if newline < 0 else newline
            continue
        elif statement_start is None:
            if not char.isspace():
                statement_start = position
                continue
        elif char == '"':
            quoted = True
        elif char == ";":
            spans.append((statement_start, position + 1))
            statement_start = None
        position += 1
    return spans


def statement_words(text):
    plain = re.sub(r"#[^\n]*", " ", text)
    return plain.replace(";", " ").split()


def lef_layers(text, path):
    layers = []
    for found in re.finditer(r"(?m)^[ \t]*LAYER[ \t]+(\S+)[ \t]*(?:#.*)?$", text):
        name = found.group(1)
        end = re.compile(rf"(?m)^[ \t]*END[ \t]+{re.escape(name)}\b").search(text, found.end())
        if end is None:
            fail(f"{path}: layer {name} has no END")
        layers.append((name, found.end(), end.start()))
    return layers


def scale_capacitance_statement(words, path, layer):
    """New text of a capacitance statement and a summary, or a failure when it is not read."""
    keyword = words[0].upper()
    if keyword == "EDGECAPACITANCE" and len(words) == 2 and re.fullmatch(NUMBER, words[1]):
        return f"EDGECAPACITANCE {scaled(words[1])} ;", f"EDGECAPACITANCE {words[1]} -> {scaled(words[1])}"
    if keyword == "CAPACITANCE" and len(words) == 3 and words[1].upper() == "CPERSQDIST" \
            and re.fullmatch(NUMBER, words[2]):
        return f"CAPACITANCE CPERSQDIST {scaled(words[2])} ;", f"CPERSQDIST {words[2]} -> {scaled(words[2])}"
    if keyword == "CAPACITANCE" and len(words) > 3 and words[1].upper() == "CPERSQDIST" \
            and words[2].upper() == "PWL":
        body = " ".join(words[3:])
        pair = rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)"
        pairs = re.findall(pair, body)
        if not pairs or re.sub(pair, "", body).replace("(", "").replace(")", "").strip():
            fail(f"{path}: layer {layer}: capacitance table not read: {' '.join(words)}")
        before = " ".join(f"( {width} {value} )" for width, value in pairs)
        after = " ".join(f"( {width} {scaled(value)} )" for width, value in pairs)
        return f"CAPACITANCE CPERSQDIST PWL ( {after} ) ;", f"CPERSQDIST PWL {before} -> {after}"
    fail(f"{path}: layer {layer}: capacitance statement not read: {' '.join(words)}")


def derive_tech_lef(path, allow_no_capacitance):
    text = read_text(path)
    layers = lef_layers(text, path)
    routing = {}
    for name, start, end in layers:
        spans = lef_statements(text, start, end)
        kinds = [statement_words(text[a:b]) for a, b in spans]
        if any(words[:2] == ["TYPE", "ROUTING"] for words in kinds):
            routing[name] = (start, end, spans, kinds)
    missing = [layer for layer in CAP_LAYERS if layer not in routing]
    if missing:
        fail(f"{path}: no routing layer {', '.join(missing)}")

    capacitance = {}
    for name, (start, end, spans, kinds) in routing.items():
        found = [(span, words) for span, words in zip(spans, kinds)
                 if words and words[0].upper() in ("CAPACITANCE", "EDGECAPACITANCE")]
        capacitance[name] = found
    carrying = [name for name, found in capacitance.items() if found]

    report = []
    if not carrying and allow_no_capacitance:
        report.append("tech lef: no routing layer carries a capacitance statement, so none is raised "
                      "(the flow takes wire capacitance from setRC.tcl and the extraction rules)")
        for layer in CAP_LAYERS:
            report.append(f"tech lef: {layer} no capacitance statement, left as it is")
        return text, report
    for layer in CAP_LAYERS:
        if not capacitance[layer]:
            fail(f"technology LEF layer {layer} has no capacitance value ({path})")

    edits = []
    for layer in CAP_LAYERS:
        for (a, b), words in capacitance[layer]:
            new, summary = scale_capacitance_statement(words, path, layer)
            edits.append((a, b, new))
            report.append(f"tech lef: {layer} {summary}")
    for layer in sorted(set(carrying) - set(CAP_LAYERS)):
        report.append(f"tech lef: {layer} capacitance kept")
    for a, b, new in sorted(edits, reverse=True):
        text = text[:a] + new + text[b:]
    return text, report


def without_macros(path, banned):
    text = read_text(path)
    macros = list(re.finditer(r"(?m)^[ \t]*MACRO[ \t]+(\S+)[ \t]*$", text))
    if not macros:
        fail(f"{path}: no MACRO read")
    pieces = []
    position = 0
    removed = []
    names = []
    for found in macros:
        name = found.group(1)
        names.append(name)
        end = re.compile(rf"(?m)^[ \t]*END[ \t]+{re.escape(name)}[ \t]*$").search(text, found.end())
        if end is None:
            fail(f"{path}: macro {name} has no END")
        if name in banned:
            finish = end.end() + 1 if text.startswith("\n", end.end()) else end.end()
            pieces.append(text[position:found.start()])
            position = finish
            removed.append(name)
    pieces.append(text[position:])
    return "".join(pieces), removed, names


# Extraction rules and placement wire values

def derive_rules(path):
    lines = read_text(path).split("\n")
    metal = None
    kind = None
    family = None
    rows_left = 0
    expected = 0
    scaled_rows = defaultdict(int)
    sums = defaultdict(lambda: [0.0, 0.0])
    first_over = {}
    output = []
    table_header = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b(.*)$")
    dist_header = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+(" + NUMBER + r")\s*$")
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if rows_left:
            fields = stripped.split()
            if len(fields) != 4 or not all(re.fullmatch(NUMBER, field) for field in fields):
                fail(f"{path}: line {number}: expected 4 numbers in a DIST table, read '{stripped}'")
            rows_left -= 1
            layer = f"M{metal}"
            if kind != "RESOVER" and layer in CAP_LAYERS:
                coupling, fringe = float(fields[1]), float(fields[2])
                sums[layer][0] += coupling + fringe
                fields[1] = fields[1] if coupling == 0 else scaled(fields[1])
                fields[2] = fields[2] if fringe == 0 else scaled(fields[2])
                sums[layer][1] += float(fields[1]) + float(fields[2])
                scaled_rows[layer] += 1
                if family == "OVER 0" and layer not in first_over:
                    first_over[layer] = (coupling + fringe, float(fields[1]) + float(fields[2]))
                line = " ".join(fields)
            output.append(line)
            continue
        if stripped.startswith("Metal"):
            found = table_header.match(stripped)
            if not found:
                fail(f"{path}: line {number}: table header not read: '{stripped}'")
            metal = int(found.group(1))
            kind = found.group(2)
            family = f"{kind} {found.group(3).strip()}".strip()
        elif stripped.startswith("DIST"):
            found = dist_header.match(stripped)
            if not found or metal is None:
                fail(f"{path}: line {number}: DIST header not read: '{stripped}'")
            rows_left = expected = int(found.group(1))
        elif stripped == "END DIST":
            if expected and rows_left:
                fail(f"{path}: line {number}: table ended {rows_left} rows short")
            expected = 0
        elif re.match(r"^" + NUMBER + r"(\s|$)", stripped):
            fail(f"{path}: line {number}: numbers outside a DIST table: '{stripped}'")
        output.append(line)
    if rows_left:
        fail(f"{path}: the file ends inside a DIST table")
    missing = [layer for layer in CAP_LAYERS if scaled_rows[layer] == 0 or sums[layer][0] == 0]
    if missing:
        fail(f"{path}: no capacitance entries for {', '.join(missing)}")
    report = []
    for layer in CAP_LAYERS:
        before, after = sums[layer]
        line = (f"rules: {layer} {scaled_rows[layer]} rows, coupling and fringe summed "
                f"{before:.6g} -> {after:.6g} (x{after / before:.4f})")
        if layer in first_over:
            line += f", first row over substrate {first_over[layer][0]:.6g} -> {first_over[layer][1]:.6g}"
        report.append(line)
    return "\n".join(output), report


def derive_set_rc(path):
    lines = read_text(path).split("\n")
    seen = {}
    report = []
    output = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith(("set_layer_rc", "set_wire_rc")):
            words = stripped.split()
            options = {}
            position = 1
            while position < len(words):
                if not words[position].startswith("-"):
                    fail(f"{path}: line {number}: not read: '{stripped}'")
                key = words[position]
                if key in ("-signal", "-clock"):
                    options[key] = True
                    position += 1
                    continue
                if position + 1 >= len(words):
                    fail(f"{path}: line {number}: {key} without a value")
                options[key] = words[position + 1]
                position += 2
            for key in ("-resistance", "-capacitance"):
                if key in options and not re.fullmatch(NUMBER, options[key]):
                    fail(f"{path}: line {number}: {key} '{options[key]}' is not a number")
            layer = options.get("-layer")
            wire = "signal" if "-signal" in options else "clock" if "-clock" in options else None
            if (layer in CAP_LAYERS or (words[0] == "set_wire_rc" and wire)) and "-capacitance" in options:
                old = options["-capacitance"]
                new = scaled(old)
                line, count = re.subn(rf"(-capacitance\s+){re.escape(old)}(?![\w.])", lambda m: m.group(1) + new, line)
                if count != 1:
                    fail(f"{path}: line {number}: could not rewrite '{stripped}'")
                name = layer if layer else f"{wire} wires"
                seen[name] = (old, new)
            elif layer in CAP_LAYERS:
                fail(f"{path}: line {number}: layer {layer} has no capacitance")
        output.append(line)
    missing = [layer for layer in CAP_LAYERS if layer not in seen]
    if missing:
        fail(f"{path}: no set_layer_rc capacitance for {', '.join(missing)}")
    for name, (old, new) in seen.items():
        report.append(f"setRC: {name} capacitance {old} -> {new}")
    return "\n".join(output), report


# Banned cells

def find_banned(kit, derived_libs):
    lib_dir = os.path.join(kit, "lib", "NLDM")
    reasons = {}
    cell_tables = {}

    # Every cell of the SLVT sequential library
    seq_files = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_SEQ_SLVT_*.lib*")))
    if not seq_files:
        fail(f"no SLVT sequential Liberty (asap7sc7p5t_SEQ_SLVT_*) in {lib_dir}")
    for path in seq_files:
        cells = liberty_cells(path)
        cell_tables[path] = cells
        for name, _, _, _ in cells:
            reasons.setdefault(name, "SLVT sequential library")
    if not reasons:
        fail("no SLVT sequential cell found")

    # SLVT flops, latches and clock gates anywhere else in the kit
    for path in sorted(glob.glob(os.path.join(lib_dir, "*.lib*"))):
        if path in cell_tables:
            continue
        if path in derived_libs or "SLVT" in os.path.basename(path):
            cells = liberty_cells(path)
            cell_tables[path] = cells
            for name, _, _, sequential in cells:
                if name.endswith("_ASAP7_75t_SL") and (sequential or SEQUENTIAL_NAME.match(name)):
                    reasons.setdefault(name, f"SLVT sequential cell in {os.path.basename(path)}")
    for path in sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_*.lef"))):
        for name in re.findall(r"(?m)^[ \t]*MACRO[ \t]+(\S+)", read_text(path)):
            if SEQUENTIAL_NAME.match(name):
                reasons.setdefault(name, f"SLVT sequential cell in {os.path.basename(path)}")

    # Smallest XOR2 and XNOR2 of every threshold, the same in every corner
    drives = defaultdict(lambda: defaultdict(set))
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_SIMPLE_*.lib*"))):
        corner = next((tag for tag in CORNERS if f"_{tag}_" in os.path.basename(path)), None)
        if corner is None:
            fail(f"{path}: no corner in the name")
        cells = cell_tables.get(path) or liberty_cells(path)
        cell_tables[path] = cells
        for name, _, _, _ in cells:
            found = XOR_NAME.match(name)
            if found:
                kind, drive, vt = found.groups()
                drives[(kind, vt)][corner].add(drive)
    smallest = {}
    vts_found = sorted({vt for _, vt in drives})
    for vt in sorted(set(vts_found) | set(REQUIRED_VTS)):
        for kind in ("XOR2", "XNOR2"):
            by_corner = drives.get((kind, vt))
            if not by_corner:
                fail(f"no {kind} drive found for Vt {vt}")
            sets = {corner: frozenset(found) for corner, found in by_corner.items()}
            if len(set(sets.values())) != 1:
                fail(f"{kind} drives of Vt {vt} differ between corners: {sets}")
            sizes = sorted(next(iter(sets.values())), key=drive_size)
            if len(sizes) < 2:
                fail(f"{kind} of Vt {vt} has only the drive {sizes[0]}, so no larger twin is left")
            name = f"{kind}x{sizes[0]}_ASAP7_75t_{vt}"
            smallest[(kind, vt)] = (sizes, name)
            reasons.setdefault(name, f"smallest {kind} of Vt {vt} (drives {' '.join('x' + size for size in sizes)})")
    return reasons, smallest, cell_tables


def derived_lib_paths(kit, vts):
    paths = []
    for vt in vts:
        for corner in CORNERS:
            for group, tag, suffix in LIB_GROUPS:
                paths.append(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{group}_{VTS[vt]}_{corner}_nldm_{tag}{suffix}"))
    return paths


def main():
    parser = argparse.ArgumentParser(description="Derive the updated ASAP7 kit")
    parser.add_argument("--kit", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="folder for the derived kit")
    parser.add_argument("--tech-lef", help="technology LEF in place of the kit's own")
    parser.add_argument("--lef-without-capacitance", action="store_true",
                        help="accept a technology LEF whose routing layers carry no capacitance at all")
    options = parser.parse_args()
    kit = os.path.abspath(options.kit)
    out = options.out
    print(f"kit: {kit}")
    print(f"kit: derived into {out}, wire capacitance of {' '.join(CAP_LAYERS)} x{CAP_SCALE}")

    # Read and check every input before writing
    tech_lef = options.tech_lef or os.path.join(kit, "lef", TECH_LEF)
    print(f"kit: technology LEF {tech_lef}")
    for path in (tech_lef, os.path.join(kit, "rcx_patterns.rules"), os.path.join(kit, "setRC.tcl")):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    tech_text, tech_report = derive_tech_lef(tech_lef, options.lef_without_capacitance)
    rules_text, rules_report = derive_rules(os.path.join(kit, "rcx_patterns.rules"))
    rc_text, rc_report = derive_set_rc(os.path.join(kit, "setRC.tcl"))

    vts = [vt for vt in VTS if vt in REQUIRED_VTS or os.path.isfile(
        os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))]
    libs = derived_lib_paths(kit, vts)
    cell_lefs = [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    macro_views = [os.path.join(kit, "lib", "NLDM", f"{name}.lib") for name in MACROS] + \
                  [os.path.join(kit, "lef", f"{name}.lef") for name in MACROS]
    for path in libs + cell_lefs + macro_views:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    print(f"kit: Vts {' '.join(VTS[vt] for vt in vts)}, {len(libs)} Liberty files, {len(cell_lefs)} cell LEFs")

    reasons, smallest, cell_tables = find_banned(kit, set(libs))
    banned = set(reasons)
    for (kind, vt), (sizes, name) in sorted(smallest.items()):
        print(f"banned: {name}, next drive {kind}x{sizes[1]}_ASAP7_75t_{vt}")
    by_reason = defaultdict(list)
    for name, reason in reasons.items():
        by_reason[reason].append(name)
    for reason, names in sorted(by_reason.items()):
        print(f"banned: {len(names)} cell{'s' if len(names) > 1 else ''}, {reason}")
    for name in sorted(banned):
        print(f"banned: {name}")
    print(f"banned: {len(banned)} cells in all")

    # Write the derived kit
    for item in ("lef", "lib", "rcx_patterns.rules", "setRC.tcl", "banned_cells.txt"):
        target = os.path.join(out, item)
        if os.path.isdir(target):
            shutil.rmtree(target)
        elif os.path.exists(target):
            os.remove(target)
    write_text(os.path.join(out, "lef", os.path.basename(TECH_LEF)), tech_text)
    for line in tech_report:
        print(line)
    write_text(os.path.join(out, "rcx_patterns.rules"), rules_text)
    for line in rules_report:
        print(line)
    write_text(os.path.join(out, "setRC.tcl"), rc_text)
    for line in rc_report:
        print(line)

    removed_anywhere = set()
    for path in libs:
        cells = cell_tables.get(path) or liberty_cells(path)
        text, removed = without_cells(path, cells, banned)
        removed_anywhere.update(removed)
        target = os.path.join(out, "lib", "NLDM", os.path.basename(path))
        write_text(target, text)
        left = re.findall(r'(?m)^\s*cell\s*\(\s*"?(\w+)', text)
        if len(left) != len(cells) - len(removed) or banned & set(left):
            fail(f"{target}: {len(left)} cells left, expected {len(cells) - len(removed)}")
        print(f"lib: {os.path.basename(path)} {len(removed)} of {len(cells)} cells removed")
    for path in cell_lefs:
        text, removed, names = without_macros(path, banned)
        removed_anywhere.update(removed)
        write_text(os.path.join(out, "lef", os.path.basename(path)), text)
        print(f"lef: {os.path.basename(path)} {len(removed)} of {len(names)} macros removed")
    for path in macro_views:
        folder = "lef" if path.endswith(".lef") else os.path.join("lib", "NLDM")
        shutil.copyfile(path, os.path.join(out, folder, os.path.basename(path)))
        print(f"kit: {os.path.basename(path)} carried unchanged")

    # Banned cells that no derived file holds lie in views the flow does not read
    elsewhere = sorted(banned - removed_anywhere)
    if elsewhere:
        print(f"banned: {len(elsewhere)} cells lie only in views outside the derived kit: {' '.join(elsewhere)}")
    with open(os.path.join(out, "banned_cells.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(banned)))
    print(f"kit: {len(banned)} banned cells listed in {os.path.join(out, 'banned_cells.txt')}")
    print("KIT UPDATE DONE")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"kit_update: FAIL {error}")
        sys.exit(1)
