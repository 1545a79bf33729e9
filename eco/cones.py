#!/usr/bin/env python3
# Logic cones of the reference synthesis

"""Take the fan-in cones of given register pins from the synthesis of the changed RTL, up to
registers, macros and ports, and write them as a Tcl file for an ECO script. Registers that the
layout lacks are listed as new. Buffers straight behind a register are left out, because the
ECO script connects to the layout's own buffers of that register."""

import argparse
import re
import sys

from gates import Library, Netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="netlist of the changed RTL or of a patch module")
    parser.add_argument("--layout", help="netlist written from the layout, to tell new registers from old ones")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of one corner")
    parser.add_argument("--ends", nargs="+", required=True,
                        help="REGISTER:PIN, or an output port of a patch module, * matching any text")
    parser.add_argument("--registers-only", action="store_true", help="write only the new registers of the ends")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    library = Library(arguments.libs)
    reference = Netlist(arguments.reference)
    reference.index(library)
    layout_cells = Netlist(arguments.layout).cells if arguments.layout else {}
    print(f"cones: {len(reference.cells)} reference cells, {len(layout_cells)} layout cells")

    def is_source(name):
        return name is None or not library.is_combinational(reference.cells[name][0])

    def source_of(net):
        """The register, macro or port pin behind a net and its buffers, or None."""
        while True:
            if net not in reference.driver:
                sys.exit(f"cones: net {net} has no driver")
            name, pin = reference.driver[net]
            if is_source(name):
                return (name, pin)
            master, connections = reference.cells[name]
            if not master.startswith("BUF"):
                return None
            net = connections["A"]

    def matcher(pattern):
        return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")

    # Gather the cones
    ends = []
    for spec in arguments.ends:
        if ":" in spec:
            pattern, pin = spec.rsplit(":", 1)
            expression = matcher(pattern)
            matched = [name for name in reference.cells
                       if expression.match(name.split("$")[0]) and not library.is_combinational(reference.cells[name][0])]
            ends += [("register", name, pin, reference.cells[name][1][pin]) for name in sorted(matched)]
        else:
            expression = matcher(spec)
            matched = [name for name, direction in reference.ports.items() if direction == "output" and expression.match(name)]
            ends += [("port", name, "", name) for name in sorted(matched)]
        if not matched:
            sys.exit(f"cones: nothing matches {spec}")

    cells = []
    sources = {}
    seen = set()
    stack = [end[3] for end in ends]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = source_of(net)
        if source is not None:
            sources[net] = source
            continue
        name, pin = reference.driver[net]
        if name in cells:
            continue
        cells.append(name)
        master, connections = reference.cells[name]
        for key, input_net in connections.items():
            if key.split("[")[0] not in library.outputs(master):
                stack.append(input_net)

    new_registers = [end[1] for end in ends if end[0] == "register" and end[1] not in layout_cells]
    for net, (name, pin) in sources.items():
        if name is not None and name not in layout_cells and name not in new_registers:
            sys.exit(f"cones: the cones read {name}, which neither the layout nor the ends hold")

    def clean(name):
        return re.sub(r"\W", "", name)

    lines = [f"# Cones of {len(ends)} ends of {arguments.reference}, written by cones.py", ""]
    lines.append("set eco_registers {")
    for name in new_registers:
        master, connections = reference.cells[name]
        clock = reference.driver.get(connections["CLK"], (None, connections["CLK"]))
        clock_source = clock[1] if clock[0] is None else clock[0]
        lines.append(f"  {{{{{name}}} {master} {{{clock_source}}}}}")
    lines.append("}")
    if arguments.registers_only:
        cells = []
        sources = {}
        ends = []

    lines.append("set eco_cells {")
    for name in cells:
        master, connections = reference.cells[name]
        pins = " ".join(f"{pin} n{clean(net)}" for pin, net in connections.items())
        lines.append(f"  {{{clean(name)} {master} {{{pins}}}}}")
    lines.append("}")

    lines.append("set eco_sources {")
    for net, (name, pin) in sorted(sources.items()):
        kind = "port" if name is None else "register"
        lines.append(f"  {{n{clean(net)} {kind} {{{pin if name is None else name}}} {'' if name is None else pin}}}")
    lines.append("}")

    lines.append("set eco_ends {")
    for kind, name, pin, net in ends:
        lines.append(f"  {{{kind} {{{name}}} {{{pin}}} n{clean(net)}}}")
    lines.append("}")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cones: {len(ends)} ends, {len(cells)} cells, {len(sources)} sources, "
          f"{len(new_registers)} new registers, written to {arguments.out}")


if __name__ == "__main__":
    main()
