#!/usr/bin/env python3
"""Turn the layout's scan chain description into the include file of the shift testbench."""

import argparse
import re
import sys

BENCH_PORTS = {"clk", "fabric_clk", "scan_en", "scan_in", "scan_out"}


def read_chains(path):
    chains = []
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            header = re.match(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)", line)
            if header:
                number, clock, scan_in, scan_out, length = header.groups()
                if int(number) != len(chains):
                    sys.exit(f"scan chains: chain {number} is out of order in {path}")
                chains.append({"clock": clock, "in": scan_in, "out": scan_out, "length": int(length), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                sys.exit(f"scan chains: cannot read line '{line.rstrip()}' of {path}")
    for number, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan chains: chain {number} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def read_ports(path):
    """Ports of the netlist's top module, as direction, range and name."""
    ports = []
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif line.startswith("endmodule"):
                break
    if not ports:
        sys.exit(f"scan chains: no ports found in {path}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain description written by the stitch step")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--out", required=True, help="include file to write")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    ports = read_ports(args.netlist)
    longest = max(chain["length"] for chain in chains)
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        if clock not in BENCH_PORTS:
            sys.exit(f"scan chains: the bench has no clock {clock}")

    lines = [f"localparam int CHAINS = {len(chains)};", f"localparam int LONGEST = {longest};"]
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};")
    lines.append("localparam string CLOCK [CHAINS] = '{" + ", ".join(f'"{chain["clock"]}"' for chain in chains) + "};")

    # Hold every functional input low and leave the outputs open
    for direction, width, name in ports:
        if name in BENCH_PORTS:
            continue
        if direction == "input":
            lines.append(f"logic {width} {name} = '0;".replace("  ", " "))
        else:
            lines.append(f"wire {width} {name};".replace("  ", " "))

    # Probe the stored bit of each flop in chain order
    lines.append("wire [LONGEST-1:0] state [CHAINS];")
    for number, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"assign state[{number}][{position}] = dut.\\{flop} .QN;")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    total = sum(chain["length"] for chain in chains)
    print(f"scan chains: {len(chains)} chains, {total} flops, longest {longest}, written to {args.out}")


if __name__ == "__main__":
    main()
