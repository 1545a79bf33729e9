#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to turn into a wire")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    for port in args.port:
        name = re.escape(port)

        # Take the port out of the module header
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit(f"remove_ports: no module header in {args.netlist}")
        names = [item.strip() for item in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of the top")
        kept = ",\n    ".join(item for item in names if item != port)
        text = text[: header.start(1)] + "\n    " + kept + text[header.end(1) :]

        # Declare it as a wire, so that its drivers stay and nothing outside sees it
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;)", r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: found {count} declarations of {port}")
        print(f"remove_ports: {port} is a wire in {args.output}")

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
