#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Turn each port's declaration into a wire and take it off the port list
    for port in args.port:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match[1]}wire{match[2] or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {port} in {args.netlist}")
        header_end = text.index(");")
        header = text[:header_end]
        header, count = re.subn(rf",\s*{re.escape(port)}\b(?=\s*(,|$))|\b{re.escape(port)}\s*,", "", header, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: {port} is not in the port list of {args.netlist}")
        text = header + text[header_end:]
        print(f"drop_outputs: {port} is a wire now")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
