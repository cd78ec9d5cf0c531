#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import sys

# Kinds of findings after which an x of the reference must be taken as free to choose
X_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--findings")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--report", default="report.json")
    args = parser.parse_args()

    # Read the findings of the reference
    kinds = set()
    if args.findings:
        with open(args.findings) as findings:
            for line in findings:
                if line.strip() and not line.startswith("#"):
                    kinds.add(line.split()[0])
    x_kinds = sorted(kinds & X_KINDS)
    golden_x = "dont_care" if x_kinds else "free"
    if x_kinds:
        print(f"eqcheck_job: reference has {', '.join(x_kinds)}, so golden_x is dont_care", file=sys.stderr)

    # Write the job
    lines = [
        "input_paths:",
        f"  - {quoted([args.golden, args.boxes])}",
        f"  - {quoted([args.candidate, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
        lines.append(f"constants: {{{pairs}}}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: {args.report}",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
