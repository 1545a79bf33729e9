#!/usr/bin/env python3
# ECO change count

"""Count the instances that an ECO layout adds, moves, resizes and removes against the base
layout, both as DEF, and fail when more than the allowed share of the base's instances were
added or moved. Fill and decap cells are counted with the rest and also shown apart."""

import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPACER = re.compile(r"^(FILLER|DECAP)")


def read_components(path):
    components = {}
    with open(path) as source:
        inside = False
        statement = ""
        for line in source:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if not match:
                continue
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            where = placement.groups()[1:] if placement else None
            components[name] = (master, where)
    if not components:
        sys.exit(f"count_changes: no components in {path}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--limit", type=float, default=1.0, help="largest share of added and moved instances, in percent")
    arguments = parser.parse_args()

    base = read_components(arguments.base)
    eco = read_components(arguments.eco)
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    kept = [name for name in eco if name in base]
    moved = [name for name in kept if eco[name][1] != base[name][1]]
    resized = [name for name in kept if eco[name][0] != base[name][0] and eco[name][1] == base[name][1]]

    def spacers(names, layout):
        return sum(1 for name in names if SPACER.match(layout[name][0]))

    share = 100.0 * (len(added) + len(moved)) / len(base)
    print(f"count_changes: base {len(base)} instances, ECO {len(eco)}")
    for label, names, layout in (("added", added, eco), ("moved", moved, eco), ("resized", resized, eco), ("removed", removed, base)):
        print(f"count_changes: {label:8s} {len(names):6d} ({spacers(names, layout)} of them fill or decap cells)")
    print(f"count_changes: added and moved {len(added) + len(moved)}, {share:.3f}% of the base's instances (limit {arguments.limit}%)")
    if share > arguments.limit:
        print("count_changes: FAIL, over the limit")
        return 1
    print("count_changes: ok")
    return 0


if __name__ == "__main__":
    sys.exit(main())
