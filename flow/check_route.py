#!/usr/bin/env python3
# Routed layout check

import argparse
import json
import os
import re
import sys

failures = []
listed = set()
checked = set()
opened = set()


def say(message):
    print(f"check_route: {message}", flush=True)


def expect(condition, message, key):
    checked.add(key)
    if condition:
        say(f"ok    {message}")
    elif key in listed:
        say(f"OPEN  {message} ({key} in signoff/pending)")
        opened.add(key)
    else:
        say(f"MISS  {message}")
        failures.append(message)


def read_pending(path):
    """Keys of this check's open items: rows 'route_KEY reason' of the pending list."""
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            match = re.match(r"^(route_\w+)\s+\S", line)
            if match:
                keys.add(match.group(1))
    return keys


def read_metric(metrics, name, source):
    if name not in metrics:
        say(f"MISS  {source} has no {name}")
        failures.append(f"{name} missing")
        return None
    return float(metrics[name])


def main():
    parser = argparse.ArgumentParser(description="Hold the routed layout to zero router violations and no negative slack")
    parser.add_argument("logs", help="the flow's log folder of the design")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    arguments = parser.parse_args()
    listed.update(read_pending(arguments.pending))

    # Read the router's last count, after the repair of the routed layout
    route_log = os.path.join(arguments.logs, "5_2_route.log")
    say(f"reading {route_log}")
    counts = []
    if os.path.exists(route_log):
        counts = re.findall(r"Number of violations = (\d+)", open(route_log).read())
    if not counts:
        say("MISS  no violation count in the router's log")
        failures.append("router violation count missing")
    else:
        violations = int(counts[-1])
        expect(violations == 0, f"router violations {violations}", "route_drc")

    # Read the final report's slack, worst over both corners
    report = os.path.join(arguments.logs, "6_report.json")
    say(f"reading {report}")
    metrics = json.load(open(report)) if os.path.exists(report) else {}
    if not metrics:
        say("MISS  no final report metrics")
        failures.append("final report metrics missing")
    else:
        setup = read_metric(metrics, "finish__timing__setup__ws", report)
        tns = read_metric(metrics, "finish__timing__setup__tns", report)
        hold = read_metric(metrics, "finish__timing__hold__ws", report)
        if setup is not None and tns is not None:
            expect(setup >= 0, f"setup worst slack {setup:.2f} ps, total {tns:.2f} ps", "route_setup")
        if hold is not None:
            expect(hold >= 0, f"hold worst slack {hold:.2f} ps", "route_hold")

    # A listed item that no longer fails must leave the list
    for key in sorted((listed & checked) - opened):
        failures.append(f"{key} is listed in signoff/pending but passes")
        say(f"MISS  {key} is listed in signoff/pending but passes")
    for key in sorted(listed - checked):
        failures.append(f"{key} is listed in signoff/pending but not checked")
        say(f"MISS  {key} is listed in signoff/pending but not checked")
    if failures:
        say(f"FAIL, {len(failures)} misses")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
