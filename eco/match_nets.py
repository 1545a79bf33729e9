#!/usr/bin/env python3
# Base bank arbitration nets

"""Find the nets of a routed netlist that carry the base revision's bank arbitration, by
simulating the netlist on random register values and comparing each net with the arbitration
worked out from the same values. Also lists the gates that the synthesized netlist drives from a
grant but that the layout forms from the grant's own terms, so that the ECO can build them on the
grant again. Writes a Tcl file for the bank priority ECO."""

import argparse
import sys

from gates import Library, Netlist, Simulator

ENGINES = 6
BANKS = 4
LANES = 2


# Rounds of simulation: the first on uniform words finds the candidates, and the others, on words
# whose bits are mostly 0 or mostly 1, drop candidates that only look alike. A net that equals a
# grant or a request on uniform words alone can be a neighbouring term of the arbiter: on the layout
# of r16, five such nets passed 256 uniform words, and the ECO stage built on one of them was not
# equivalent to its RTL.
ROUNDS = [(1, 1, 256), (2, 2, 1024), (3, 3, 1024), (4, 4, 1024), (5, 2, 1024), (6, 3, 1024)]


def simulate(netlist, library, seed, bias, width):
    """Simulate the netlist once and work out the base arbitration from the same register values."""
    simulator = Simulator(netlist, library, width=width, seed=seed, bias=bias)
    order, missing = simulator.run()
    if missing:
        sys.exit(f"match_nets: {len(missing)} cells were not evaluated, first {missing[0]}")
    print(f"match_nets: {len(order)} cells evaluated on {simulator.mask.bit_length()} random words of bias {bias}")
    mask = simulator.mask
    values = simulator.values

    registers = {}
    for name, (master, connections) in netlist.cells.items():
        if master in library.sequential and "$" in name:
            registers[name.split("$")[0]] = name

    def stored(register):
        if register not in registers:
            sys.exit(f"match_nets: no register {register}")
        master, connections = netlist.cells[registers[register]]
        return values[connections["QN"]] ^ mask

    # Base arbitration from the register values
    fetch_valid = [[stored(f"g_engine[{e}].u_walk.fetch_valid[{lane}]") for lane in range(LANES)]
                   for e in range(ENGINES)]
    bank_bits = [[[stored(f"g_engine[{e}].u_walk.g_lane[{lane}].version[{bit}]") for bit in range(2)]
                  for lane in range(LANES)] for e in range(ENGINES)]
    read_valid = stored("u_dictionary.s3_valid_q") & stored("u_dictionary.s3_candidate_valid_q")
    candidate = [stored(f"u_dictionary.s3_candidate_q[{bit}]") for bit in range(10)]
    dictionary_bank = [candidate[0] ^ candidate[2] ^ candidate[4] ^ candidate[6] ^ candidate[8],
                       candidate[1] ^ candidate[3] ^ candidate[5] ^ candidate[7] ^ candidate[9]]

    def equals_bank(bits, bank):
        low = bits[0] if bank & 1 else bits[0] ^ mask
        high = bits[1] if bank & 2 else bits[1] ^ mask
        return low & high

    targets = {}
    for bank in range(BANKS):
        first = [stored(f"u_block_store.g_bank[{bank}].u_arbiter.first[{p}]") for p in range(ENGINES)]
        request = []
        for e in range(ENGINES):
            lane_requests = 0
            for lane in range(LANES):
                lane_requests |= fetch_valid[e][lane] & equals_bank(bank_bits[e][lane], bank)
            request.append(lane_requests)
        hold = read_valid & equals_bank(dictionary_bank, bank)
        targets[("hold", bank)] = hold
        for engine in range(ENGINES):
            targets[("request", bank, engine)] = request[engine]
            blocked = 0
            for other in range(ENGINES):
                if other == engine:
                    continue
                ahead = 0
                for p in range(ENGINES):
                    if (other - p) % ENGINES < (engine - p) % ENGINES:
                        ahead |= first[p]
                blocked |= request[other] & ahead
            targets[("grant", bank, engine)] = (hold ^ mask) & request[engine] & (blocked ^ mask)
    return mask, values, targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the layout")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of one corner")
    parser.add_argument("--synth", required=True, help="the base's synthesized netlist, which names the grant nets")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    print("match_nets: reading the libraries and the netlist")
    library = Library(arguments.libs)
    netlist = Netlist(arguments.netlist)
    netlist.index(library)
    synth = Netlist(arguments.synth)
    synth.index(library)
    rounds = [simulate(netlist, library, seed, bias, width) for seed, bias, width in ROUNDS]
    mask, values, targets = rounds[0]

    # Nets by value
    by_value = {}
    for net, value in values.items():
        by_value.setdefault(value, []).append(net)

    def passes_through(name):
        master = netlist.cells[name][0]
        return master.startswith(("BUF", "INV", "HB"))

    lines = ["# Nets of the base bank arbitration, found by match_nets.py", ""]
    failed = []
    for key, value in targets.items():
        found = [(net, 1) for net in by_value.get(value, [])] + [(net, 0) for net in by_value.get(value ^ mask, [])]
        found = [(net, polarity) for net, polarity in found if net in netlist.driver]
        kept = [(net, polarity) for net, polarity in found
                if all((other_values[net] ^ (0 if polarity else other_mask)) == other_targets[key]
                       for other_mask, other_values, other_targets in rounds[1:])]
        if len(kept) < len(found):
            print(f"match_nets: {','.join(map(str, key))}: {len(found) - len(kept)} of {len(found)} nets "
                  f"equal it on uniform words only, dropped: {' '.join(net for net, _ in found if (net, _) not in kept)}")
        found = kept
        if not found:
            failed.append(key)
            continue
        label = ",".join(str(part) for part in key)
        if key[0] != "grant":
            lines.append(f"set eco_match({label}) {{{' '.join('{' + net + ' ' + str(polarity) + '}' for net, polarity in found)}}}")
            continue

        # Roots are driven by logic; the rest hang below them through buffers and inverters
        roots = [(net, polarity) for net, polarity in found
                 if netlist.driver[net][0] is None or not passes_through(netlist.driver[net][0])]
        lines.append(f"set eco_match({label}) {{{' '.join('{' + net + ' ' + str(polarity) + '}' for net, polarity in roots)}}}")
        pointer_pins = classify(netlist, library, found, key[1])
        lines.append(f"set eco_pointer_pins({label}) {{{' '.join('{' + ' '.join(pin) + '}' for pin in pointer_pins)}}}")
        restores = bypasses(netlist, synth, library, found, key, mask, values)
        lines.append(f"set eco_restore({label}) {{{' '.join('{' + ' '.join(item) + '}' for item in restores)}}}")
        print(f"match_nets: grant of engine {key[2]} at bank {key[1]}: {len(roots)} roots, "
              f"{len(found)} nets, {len(pointer_pins)} pointer loads")

    if failed:
        sys.exit(f"match_nets: no net carries {', '.join(':'.join(map(str, key)) for key in failed)}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"match_nets: {len(targets)} functions found, written to {arguments.out}")


def passes_through_master(master):
    return master.startswith(("BUF", "INV", "HB"))


def bypasses(netlist, synth, library, found, key, mask, values):
    """Return the gates that the synthesized netlist drives from a grant and that the layout
    forms from the grant's own terms instead, as (net, master, pins) with the grant's pins written
    grant:POLARITY. The floorplan's repair can remap such a gate together with the gate that forms
    the grant, and a mask on the grant's net then misses it. Each gate is checked against the
    layout's value of its net before it is written."""
    _, bank, engine = key
    grant = f"u_block_store.bank_grant[{bank * ENGINES + engine}]"
    if grant not in synth.driver:
        sys.exit(f"match_nets: the synthesized netlist has no net {grant}")

    # The grant's nets in the synthesized netlist, through buffers and inverters both ways, with
    # their polarity
    chain = {grant: 1}
    driver = synth.driver[grant][0]
    net = grant
    while driver is not None and passes_through_master(synth.cells[driver][0]):
        master, connections = synth.cells[driver]
        above = connections["A"]
        chain[above] = chain[net] ^ (1 if master.startswith("INV") else 0)
        net = above
        driver = synth.driver[above][0]
    stack = list(chain)
    while stack:
        net = stack.pop()
        for name, pin in synth.loads.get(net, []):
            master, connections = synth.cells[name]
            if passes_through_master(master) and connections["Y"] not in chain:
                chain[connections["Y"]] = chain[net] ^ (1 if master.startswith("INV") else 0)
                stack.append(connections["Y"])

    found_nets = {net for net, _ in found}
    grant_value = values[found[0][0]] ^ (0 if found[0][1] else mask)
    restores = []
    built = {}

    def rebuild(name, depth):
        """Add the synthesized gate of that name, and those of its inputs that the layout no
        longer has, and return the value of its output."""
        master, connections = synth.cells[name]
        if not library.is_combinational(master) or depth > 3:
            sys.exit(f"match_nets: {name} of the synthesized netlist cannot be built again below {grant}")
        pins = []
        inputs = {}
        output_pin = None
        for pin_name, pin_net in connections.items():
            if pin_name.split("[")[0] in library.outputs(master):
                output_pin = pin_name
                pins += [pin_name, pin_net]
            elif pin_net in chain:
                pins += [pin_name, f"grant:{chain[pin_net]}"]
                inputs[pin_name] = grant_value ^ (0 if chain[pin_net] else mask)
            elif pin_net in netlist.driver:
                pins += [pin_name, pin_net]
                inputs[pin_name] = values[pin_net]
            elif pin_net in built:
                pins += [pin_name, pin_net]
                inputs[pin_name] = built[pin_net]
            elif synth.driver.get(pin_net, (None, None))[0] is not None:
                pins += [pin_name, pin_net]
                inputs[pin_name] = rebuild(synth.driver[pin_net][0], depth + 1)
            else:
                sys.exit(f"match_nets: {name} drives from {pin_net}, which the layout no longer has")
        output = connections[output_pin]
        value = eval(library.functions[master][output_pin][1], {"M": mask}, {"v": inputs}) & mask
        built[output] = value
        restores.append((output, master, " ".join(pins)))
        print(f"match_nets: grant of engine {engine} at bank {bank}: {output} rebuilt as {master} from {name}")
        return value

    for net in chain:
        for name, pin in synth.loads.get(net, []):
            master, connections = synth.cells[name]
            if passes_through_master(master) or not library.is_combinational(master):
                continue
            outputs = [value for key_, value in connections.items() if key_.split("[")[0] in library.outputs(master)]
            if len(outputs) != 1 or outputs[0] not in netlist.driver or netlist.driver[outputs[0]][0] is None:
                continue
            if reads_any(netlist, library, outputs[0], found_nets):
                continue
            # The layout forms this net from the grant's terms: build the synthesized gate again
            # and check that it gives the layout's value
            if rebuild(name, 0) != values[outputs[0]]:
                sys.exit(f"match_nets: {name} of the synthesized netlist does not give the layout's {outputs[0]}")
    return [(output, master, "{" + pins + "}") for output, master, pins in restores]


def reads_any(netlist, library, net, targets):
    """Tell whether a net's combinational fan-in holds one of the target nets."""
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in targets:
            return True
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net, (None, None))[0]
        if driver is None:
            continue
        master, connections = netlist.cells[driver]
        if not library.is_combinational(master):
            continue
        stack.extend(value for key, value in connections.items() if key.split("[")[0] not in library.outputs(master))
    return False


def classify(netlist, library, found, bank):
    """Return the load pins below a grant that serve only the base pointer of its bank, as
    (instance, pin, polarity). Fails on a load whose logic reaches the pointer and other ends."""
    pointer = f"u_block_store.g_bank[{bank}].u_arbiter."
    found_nets = dict(found)
    pins = []
    for net, polarity in found:
        for name, pin in netlist.loads.get(net, []):
            output_nets = [value for key, value in netlist.cells[name][1].items()
                           if key.split("[")[0] in library.outputs(netlist.cells[name][0])]
            if any(output in found_nets for output in output_nets):
                continue
            ends = reached(netlist, library, name, pin)
            to_pointer = {end for end in ends if end[0].startswith(pointer) and end[1] in ("D", "ENA")}
            if to_pointer and to_pointer != ends:
                sys.exit(f"match_nets: {name}/{pin} feeds the pointer of bank {bank} and other logic")
            if to_pointer:
                pins.append((name, pin, str(polarity)))
    return pins


def reached(netlist, library, name, pin):
    """Register, clock gate, macro and port pins that a load pin's logic reaches."""
    ends = set()
    stack = [(name, pin)]
    seen = set()
    while stack:
        cell, cell_pin = stack.pop()
        if cell is None:
            ends.add((cell_pin, "port"))
            continue
        master, connections = netlist.cells[cell]
        if not library.is_combinational(master):
            ends.add((cell, cell_pin))
            continue
        if cell in seen:
            continue
        seen.add(cell)
        for key, net in connections.items():
            if key.split("[")[0] in library.outputs(master):
                for load in netlist.loads.get(net, []):
                    stack.append(load)
                if netlist.ports.get(net) == "output":
                    stack.append((None, net))
    return ends


if __name__ == "__main__":
    main()
