#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF."""

import argparse
import glob
import math
import os
import re
import sys

from open_items import Checks

WEST = ("s_axis_", "tile_req_", "m_status_", "clk", "rst_n", "scan_en", "scan_in", "scan_out")
EAST = ("m_core",)
SOUTH = ("l2_in_", "fabric_clk", "fabric_rst_n")
NORTH = ("l2_out_",)
PASS_BITS = [f"data[{bit}]" for bit in range(512)] + [f"tag[{bit}]" for bit in range(64)] + ["valid"]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
# Macro obstructions cover M1 to M4 to their edges, so two macros abut or keep the M4 spacing to wide metal
MACRO_GAP = 0.072
# Wire from a scan pin to the end of its chain, beyond the way in from the west edge to the chain's
# westmost flop. A chain whose flops all lie east of the macros may start and end out there.
SCAN_PIN_REACH = 60.0
SLVT_SHARE = 28.0
# The second ECO places about 100 gates beside the bank arbiters, so their bins keep room
DENSITY_BIN = 10.0
ARBITER_DENSITY = 70.0
ARBITER = re.compile(r"^u_block_store\.g_bank\[\d\]\.u_arbiter\.")
EAST_SLICES = 40.0
PIN_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")

checks = Checks("check_floorplan", "floorplan")
say = checks.say
expect = checks.expect


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pin directions and shapes of each master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "shapes": []}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin and masters[name]["pins"][pin]["use"] == "SIGNAL":
                    masters[name]["shapes"].append(float(words[1]))
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(step_x)))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        components[words[1]] = {"master": words[2], "location": location}
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        orientation = re.search(r"\+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (\S+)", statement)
        box = None
        if placed and shape:
            turn = PIN_TURNS[orientation.group(1) if orientation else "N"]
            corners = [turn(int(shape.group(1 + 2 * corner)), int(shape.group(2 + 2 * corner))) for corner in range(2)]
            x, y = int(placed.group(1)), int(placed.group(2))
            box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                   max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "box": box,
            "direction": direction.group(1) if direction else "INPUT",
        }
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        body = statement.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    design["nets"] = nets
    return design


def check_settings(settings):
    say("settings")
    expect(settings.get("MIN_ROUTING_LAYER") == "M2", f"lowest signal layer is M2 ({settings.get('MIN_ROUTING_LAYER')})")
    expect(settings.get("MAX_ROUTING_LAYER") == "M7", f"highest signal layer is M7 ({settings.get('MAX_ROUTING_LAYER')})")


def netlist_area(path, masters):
    """Area of the synthesized netlist's cells and macros, each flop at the size of its scan twin."""
    cell_area = 0.0
    macro_area = 0.0
    text = open(path).read()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        cell = match.group(1)
        if cell == "module":
            continue
        cell = re.sub(r"^DFFHQNx", "SDFHx", cell)
        master = masters.get(cell)
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    return cell_area, macro_area


def check_outline(design, masters, settings, netlist):
    say("outline")
    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + round(ROW_HEIGHT * dbu))
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    aspect = height / width
    target_aspect = float(settings.get("CORE_ASPECT_RATIO", "1.25"))
    expect(abs(aspect - target_aspect) < 0.01 * target_aspect,
           f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f} against {target_aspect}")

    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            checks.fail(f"no LEF for {component['master']}")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not PHYSICAL.match(component["master"]):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    target = float(settings.get("CORE_UTILIZATION", "56"))
    say(f"placed utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

    # Starting utilization of the synthesized netlist, as the floorplan sizes the core
    cell_area, macro_area = netlist_area(netlist, masters)
    expect(macro_area > 0 and cell_area > 0, f"cells of {netlist} found in the LEF files")
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    figure = f"starting utilization {utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)"

    # Hold a frozen outline to its sites and rows, and the netlist to the target in it
    if settings.get("CORE_SITES") and settings.get("CORE_ROWS"):
        sites = int(settings["CORE_SITES"])
        core_rows = int(settings["CORE_ROWS"])
        expect(round(width / SITE_WIDTH) == sites and round(height / ROW_HEIGHT) == core_rows,
               f"core of {round(width / SITE_WIDTH)} sites by {round(height / ROW_HEIGHT)} rows, the outline frozen at {sites} by {core_rows}")
    expect(abs(utilization - target) <= 0.5, f"{figure} within 0.5 points of {target:.0f}%")
    return core


def check_macros(design, masters, settings, core):
    say("macros")
    dbu = design["dbu"]
    die = design["die"]
    keepout = float(settings.get("MACRO_EDGE_KEEPOUT", "10")) * dbu
    channel = float(settings.get("MACRO_CHANNEL", "12")) * dbu
    site_width = design["rows"][0][3]
    boxes = []
    for name, component in sorted(design["components"].items()):
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        if component["location"] is None:
            expect(False, f"{plain(name)} is placed")
            continue
        x, y, orientation = component["location"]
        width = round(master["size"][0] * dbu)
        height = round(master["size"][1] * dbu)
        pins_left = bool(master["shapes"]) and max(master["shapes"]) < 0.1
        turned = ORIENTATIONS.get(orientation, orientation)
        pin_side = ("west" if pins_left else "east") if turned == "R0" else ("east" if pins_left else "west")
        boxes.append((plain(name), x, y, x + width, y + height, turned, pin_side))
    expect(len(boxes) == 25, f"{len(boxes)} macros placed, 25 expected")

    wrong = [box[0] for box in boxes if box[5] not in ("R0", "MY")]
    expect(not wrong, f"every macro in R0 or MY{' (not ' + ', '.join(wrong) + ')' if wrong else ''}")
    close = [box[0] for box in boxes if box[2] - die[1] < keepout or die[3] - box[4] < keepout]
    expect(not close, f"every macro at least {keepout / dbu:.0f} um from the south and north edges"
           f"{' (not ' + ', '.join(close) + ')' if close else ''}")
    outside = [box[0] for box in boxes if box[1] < core[0] or box[3] > core[2] or box[2] < core[1] or box[4] > core[3]]
    expect(not outside, f"every macro inside the core{' (not ' + ', '.join(outside) + ')' if outside else ''}")
    off_grid = [box[0] for box in boxes if (box[1] - core[0]) % site_width or box[2] % (48 * dbu // 1000)]
    expect(not off_grid, f"every macro on a site column, with its pins on M4 tracks"
           f"{' (not ' + ', '.join(off_grid) + ')' if off_grid else ''}")

    overlaps = []
    narrow = []
    for index, box in enumerate(boxes):
        for other in boxes[index + 1:]:
            if box[1] < other[3] and other[1] < box[3] and box[2] < other[4] and other[2] < box[4]:
                overlaps.append(f"{box[0]} and {other[0]}")
        # Free space in front of the pin edge, up to the next macro that faces it or the core edge
        if box[6] == "west":
            limit = core[0]
            for other in boxes:
                if other[3] <= box[1] and other[2] < box[4] and box[2] < other[4]:
                    limit = max(limit, other[3])
            gap = box[1] - limit
        else:
            limit = core[2]
            for other in boxes:
                if other[1] >= box[3] and other[2] < box[4] and box[2] < other[4]:
                    limit = min(limit, other[1])
            gap = limit - box[3]
        if gap < channel - 1:
            narrow.append(f"{box[0]} ({gap / dbu:.2f} um)")
    expect(not overlaps, f"no macros overlap{' (' + '; '.join(overlaps) + ')' if overlaps else ''}")

    tight = []
    for index, box in enumerate(boxes):
        for other in boxes[index + 1:]:
            gap_x = max(other[1] - box[3], box[1] - other[3])
            gap_y = max(other[2] - box[4], box[2] - other[4])
            gap = max(gap_x, gap_y)
            if 0 < gap < MACRO_GAP * dbu:
                tight.append(f"{box[0]} and {other[0]} ({gap / dbu:.3f} um)")
    expect(not tight, f"macros abut or stand at least {MACRO_GAP} um apart{' (not ' + '; '.join(tight[:4]) + ')' if tight else ''}")
    expect(not narrow, f"a channel of at least {channel / dbu:.0f} um at every pin edge"
           f"{' (not ' + ', '.join(narrow) + ')' if narrow else ''}")


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design):
    say("pins")
    die = design["die"]
    dbu = design["dbu"]
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["location"] is None]
    expect(not unplaced, f"every pin placed{' (not ' + ', '.join(unplaced[:5]) + ')' if unplaced else ''}")

    wrong = []
    for name, pin in pins.items():
        if pin["location"] is None:
            continue
        side = pin_side(pin["location"], die)
        base = plain(name)
        for wanted, prefixes in (("west", WEST), ("east", EAST), ("south", SOUTH), ("north", NORTH)):
            if base.startswith(prefixes):
                if side != wanted:
                    wrong.append(f"{base} on the {side}")
                break
        else:
            wrong.append(f"{base} has no side")
    expect(not wrong, f"every pin on its side{' (not ' + ', '.join(wrong[:5]) + ')' if wrong else ''}")

    outside = [plain(name) for name, pin in pins.items()
               if pin["box"] and (pin["box"][0] < die[0] or pin["box"][1] < die[1] or pin["box"][2] > die[2] or pin["box"][3] > die[3])]
    expect(not outside, f"every pin inside the die{' (not ' + ', '.join(outside[:5]) + f', {len(outside)} in all)' if outside else ''}")

    layers = sorted({pin["layer"] for pin in pins.values() if pin["layer"]})
    expect(all(layer in ("M2", "M3", "M4", "M5", "M6", "M7") for layer in layers), f"pin layers {', '.join(layers)} within M2 to M7")

    # Core links stack from the south, core 0 lowest
    spans = []
    for link in range(6):
        ys = [pin["location"][1] for name, pin in pins.items() if plain(name).startswith(f"m_core{link}_") and pin["location"]]
        spans.append((min(ys), max(ys)) if ys else (0, 0))
    ordered = all(spans[link][1] < spans[link + 1][0] for link in range(5))
    expect(ordered, "core links stacked south to north, core 0 at the south")

    # Pass-through columns
    xs = []
    moved = []
    for bit in PASS_BITS:
        south = pins.get(f"l2_in_{bit}")
        north = pins.get(f"l2_out_{bit}")
        if not south or not north or not south["location"] or not north["location"]:
            moved.append(bit)
            continue
        if south["location"][0] != north["location"][0]:
            moved.append(bit)
        xs.append(south["location"][0])
    expect(not moved, f"pass-through bit n at the same x on both edges{' (not ' + ', '.join(moved[:5]) + ')' if moved else ''}")
    if len(xs) == len(PASS_BITS):
        steps = {xs[index + 1] - xs[index] for index in range(len(xs) - 1)}
        expect(len(steps) == 1 and min(steps) > 0, f"pass-through pitch uniform ({', '.join(f'{step / dbu:.3f}' for step in sorted(steps))} um)")
        middle = (xs[0] + xs[-1]) / 2
        centre = (die[0] + die[2]) / 2
        expect(abs(middle - centre) <= 1 * dbu, f"pass-through columns centred ({(middle - centre) / dbu:+.3f} um)")


def check_scan(design, masters, chains, required):
    say("scan")
    components = design["components"]
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain_flops = [name for name, component in components.items() if re.match(r"^DFF[HL]Q", component["master"])]
    expect(not plain_flops, f"every flop is a scan flop ({len(flops)} scan flops, {len(plain_flops)} plain)")

    # Pin to net, and the loads and driver of each net
    net_of = {}
    loads = {}
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters.get(components.get(instance, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    open_inputs = [name for name in flops if (name, "SI") not in net_of]
    if open_inputs and not required:
        say(f"skip  chains not stitched yet ({len(open_inputs)} open scan inputs)")
        return
    expect(not open_inputs, f"every scan input connected ({len(open_inputs)} open)")

    def through_buffers(net):
        """Loads reached from a net, past buffers, delay cells and inverters."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if instance != "PIN" and PASS_THROUGH.match(master):
                    output = net_of.get((instance, "Y"))
                    if output:
                        stack.append(output)
                else:
                    found.append((instance, pin))
        return found

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return plain(pin)
            master = components[source]["master"]
            net = net_of.get((source, "CLK")) if master.startswith("ICG") else net_of.get((source, "A"))
        return None

    def reach(pin_name, instance):
        pin = design["pins"].get(pin_name, {}).get("location")
        cell = components[instance]["location"]
        if pin is None or cell is None:
            return math.inf
        return (abs(pin[0] - cell[0]) + abs(pin[1] - cell[1])) / design["dbu"]

    seen = set()
    good_chains = 0
    far = []
    for chain in range(chains):
        clock_wanted = "clk" if chain < chains - 2 else "fabric_clk"
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        reached_out = False
        net = start
        while net is not None:
            targets = [(instance, pin) for instance, pin in through_buffers(net)
                       if pin == "SI" or (instance == "PIN" and plain(pin) == f"scan_out[{chain}]")]
            if len(targets) != 1:
                break
            instance, pin = targets[0]
            if instance == "PIN":
                reached_out = True
                break
            if instance in seen:
                break
            seen.add(instance)
            members.append(instance)
            net = net_of.get((instance, "QN"))
        clocks = {clock_root(instance) for instance in members}
        whole = reached_out and members
        if whole:
            ends = (reach(f"scan_in[{chain}]", members[0]), reach(f"scan_out[{chain}]", members[-1]))
            way_in = min(components[instance]["location"][0] for instance in members if components[instance]["location"])
            way_in = (way_in - design["die"][0]) / design["dbu"]
            if max(ends) > way_in + SCAN_PIN_REACH:
                far.append(f"{chain} ({ends[0]:.0f} and {ends[1]:.0f} um, westmost flop at {way_in:.0f} um)")
        if whole and clocks == {clock_wanted}:
            good_chains += 1
        else:
            say(f"MISS  chain {chain}: {len(members)} flops, reaches scan_out {reached_out}, clocks {sorted(map(str, clocks))}")
    expect(good_chains == chains, f"{good_chains} of {chains} chains run from scan_in to scan_out on one clock each")
    left_out = len(flops - seen)
    expect(left_out == 0, f"every scan flop in a chain ({left_out} left out)")
    expect(not far, f"every chain starts and ends within {SCAN_PIN_REACH:.0f} um of its scan pins beyond its westmost flop"
           f"{' (not chain ' + ', '.join(far[:4]) + f', {len(far)} in all)' if far else ''}", key="scan_pin_reach")

    bare = []
    for chain in range(chains):
        pin = f"scan_out[{chain}]"
        net = net_of.get(("PIN", pin))
        source = driver.get(net, ("PIN", ""))
        buffered = source[0] != "PIN" and components[source[0]]["master"].startswith(("BUF", "HB"))
        if not buffered or loads.get(net, []) != [("PIN", pin)]:
            bare.append(str(chain))
    expect(not bare, f"every scan output driven by a buffer of its own{' (not chain ' + ', '.join(bare) + ')' if bare else ''}")


def check_density(design, masters, core):
    """Placement density in square bins, the free area being what the macros leave."""
    say("density")
    dbu = design["dbu"]
    step = round(DENSITY_BIN * dbu)
    columns = (core[2] - core[0] + step - 1) // step
    rows = (core[3] - core[1] + step - 1) // step
    cells = [[0.0] * rows for _ in range(columns)]
    free = [[(min(core[2], core[0] + (c + 1) * step) - core[0] - c * step) *
             (min(core[3], core[1] + (r + 1) * step) - core[1] - r * step) / (dbu * dbu)
             for r in range(rows)] for c in range(columns)]
    arbiter_bins = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["location"] is None:
            continue
        x, y = component["location"][:2]
        width, height = (round(size * dbu) for size in master["size"])
        if master["class"] == "BLOCK":
            # Take the macro's footprint out of the free area of every bin it covers
            for c in range(max(0, (x - core[0]) // step), min(columns, (x + width - core[0]) // step + 1)):
                for r in range(max(0, (y - core[1]) // step), min(rows, (y + height - core[1]) // step + 1)):
                    left, bottom = core[0] + c * step, core[1] + r * step
                    overlap_x = max(0, min(x + width, left + step) - max(x, left))
                    overlap_y = max(0, min(y + height, bottom + step) - max(y, bottom))
                    free[c][r] -= overlap_x * overlap_y / (dbu * dbu)
            continue
        if PHYSICAL.match(component["master"]):
            continue
        column = min(columns - 1, max(0, (x + width // 2 - core[0]) // step))
        row = min(rows - 1, max(0, (y + height // 2 - core[1]) // step))
        cells[column][row] += master["size"][0] * master["size"][1]
        if ARBITER.match(plain(name)):
            arbiter_bins.add((column, row))

    def density(column, row):
        return 100.0 * cells[column][row] / free[column][row]

    usable = [(c, r) for c in range(columns) for r in range(rows) if free[c][r] >= 0.25 * DENSITY_BIN ** 2]
    densest = max(usable, key=lambda bin: density(*bin))
    say(f"densest {DENSITY_BIN:.0f} um bin {density(*densest):.0f}% at "
        f"({core[0] / dbu + densest[0] * DENSITY_BIN:.0f}, {core[1] / dbu + densest[1] * DENSITY_BIN:.0f}) um")
    east = [bin for bin in usable if core[2] - (bin[0] + 1) * step < round(EAST_SLICES * dbu)]
    east_cells = sum(cells[c][r] for c, r in east)
    east_free = sum(free[c][r] for c, r in east)
    say(f"output slices, east {EAST_SLICES:.0f} um: density {100.0 * east_cells / east_free:.0f}%")
    expect(bool(arbiter_bins), f"bank arbiter registers found ({len(arbiter_bins)} bins)", key="arbiter_density")
    worst = max((density(*bin) for bin in arbiter_bins if bin in usable), default=0.0)
    expect(worst < ARBITER_DENSITY, f"bins of the bank arbiters at most {worst:.0f}% dense, below {ARBITER_DENSITY:.0f}%",
           key="arbiter_density")


def check_flavours(design):
    say("flavours")
    counts = {"L": 0, "R": 0, "SL": 0}
    off = []
    for name, component in design["components"].items():
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", component["master"])
        if not match or PHYSICAL.match(component["master"]):
            continue
        counts[match.group(1)] += 1
        if match.group(1) != "L" and re.match(r"^(SDF|DFF|ICG)", component["master"]):
            off.append(f"{plain(name)} ({component['master']})")
    expect(not off, f"every flop and clock gate LVT{' (not ' + ', '.join(off[:3]) + f', {len(off)} in all)' if off else ''}")
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 0.0
    expect(share <= SLVT_SHARE, f"SLVT {share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, "
           f"SLVT {counts['SL']}), at most {SLVT_SHARE:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk"))
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files")
    parser.add_argument("--chains", type=int, default=18)
    parser.add_argument("--scan", action="store_true", help="require stitched chains")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, f"{master}.lef") for master in settings.get("SRAM_MASTERS", "").split()]
    say(f"reading {len(lefs) + len(arguments.lef)} LEF files and {arguments.def_file}")
    masters = read_lefs(lefs + arguments.lef)
    design = read_def(arguments.def_file)
    say(f"{len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    checks.read_pending(arguments.pending)
    check_settings(settings)
    core = check_outline(design, masters, settings, arguments.netlist)
    check_macros(design, masters, settings, core)
    check_pins(design)
    check_scan(design, masters, arguments.chains, arguments.scan)
    check_density(design, masters, core)
    check_flavours(design)

    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
