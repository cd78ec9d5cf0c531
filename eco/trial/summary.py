#!/usr/bin/env python3
# Kit update trial table
import argparse
import csv
import os
import re
import sys

VARIANTS = ("before", "swap", "wire", "after")
RESULT = re.compile(r"^result: (\w+) (before|swap|wire|after) (\w+) (slow|fast) (setup|hold) (\w+) (\S+) (\d+)(?: (\S+))?$")


def read_log(path):
    if not os.path.isfile(path):
        raise SystemExit(f"summary: FAIL no log {path}")
    rows = []
    finished = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("trial: FAIL"):
                raise SystemExit(f"summary: FAIL {path}: {line}")
            if re.match(r"^trial: .* timed in \d+ s$", line):
                finished = True
            if line.startswith("result:"):
                found = RESULT.match(line)
                if not found:
                    raise SystemExit(f"summary: FAIL {path}: result line not read: '{line}'")
                rows.append(found.groups())
    if not finished:
        raise SystemExit(f"summary: FAIL {path}: the session did not finish")
    checks = {(row[4], row[5]) for row in rows}
    if ("setup", "all") not in checks or ("hold", "all") not in checks:
        raise SystemExit(f"summary: FAIL {path}: no whole-design slack")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("logs", nargs="+")
    options = parser.parse_args()

    table = {}
    for path in options.logs:
        for level, variant, mode, corner, check, name, worst, failing, total in read_log(path):
            table[(level, mode, corner, check, name, variant)] = (worst, int(failing), total or "")
    keys = sorted({key[:5] for key in table})
    variants = [variant for variant in VARIANTS if any(key[5] == variant for key in table)]
    if variants[0] != "before" or variants[-1] != "after":
        raise SystemExit(f"summary: FAIL the trial needs both before and after, read {' '.join(variants)}")
    missing = [key + (variant,) for key in keys for variant in variants if key + (variant,) not in table]
    if missing:
        raise SystemExit(f"summary: FAIL no result for {' '.join(missing[0])}")

    # Worst slack and failing ends of each variant, a row for each class and check
    with open(options.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "mode", "corner", "check", "class"]
                        + [f"{variant}_{field}" for variant in variants for field in ("ps", "failing", "tns_ps")])
        for key in keys:
            cells = [table[key + (variant,)] for variant in variants]
            writer.writerow(list(key) + [value for cell in cells for value in cell])
            text = "  ".join(f"{variant} {cell[0]} ({cell[1]})" for variant, cell in zip(variants, cells))
            print(f"summary: {' '.join(key)}  {text}")
    print(f"summary: {len(keys)} rows of {' '.join(variants)} written to {options.out}")


if __name__ == "__main__":
    sys.exit(main())
