#!/usr/bin/env python3
# Routed layout check

import argparse
import json
import os
import re
import sys

from open_items import Checks

checks = Checks("check_route", "route")
say = checks.say
expect = checks.expect


def read_metric(metrics, name, source):
    if name not in metrics:
        checks.fail(f"{source} has no {name}")
        return None
    return float(metrics[name])


def main():
    parser = argparse.ArgumentParser(description="Hold the routed layout to zero router violations and no negative slack")
    parser.add_argument("logs", help="the flow's log folder of the design")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--route-log", action="append",
                        help="log of a routing step, each of which must end clean; default the flow's detailed route")
    arguments = parser.parse_args()
    checks.read_pending(arguments.pending)

    # Read the router's last count of each routing step, after the repair of the routed layout
    for route_log in arguments.route_log or [os.path.join(arguments.logs, "5_2_route.log")]:
        say(f"reading {route_log}")
        counts = []
        if os.path.exists(route_log):
            counts = re.findall(r"Number of violations = (\d+)", open(route_log).read())
        if not counts:
            checks.fail(f"no violation count in {route_log}")
        else:
            violations = int(counts[-1])
            expect(violations == 0, f"router violations {violations} in {os.path.basename(route_log)}", "drc")

    # Read the final report's slack, worst over both corners
    report = os.path.join(arguments.logs, "6_report.json")
    say(f"reading {report}")
    metrics = json.load(open(report)) if os.path.exists(report) else {}
    if not metrics:
        checks.fail("no final report metrics")
    else:
        setup = read_metric(metrics, "finish__timing__setup__ws", report)
        tns = read_metric(metrics, "finish__timing__setup__tns", report)
        hold = read_metric(metrics, "finish__timing__hold__ws", report)
        if setup is not None and tns is not None:
            expect(setup >= 0, f"setup worst slack {setup:.2f} ps, total {tns:.2f} ps", "setup")
        if hold is not None:
            expect(hold >= 0, f"hold worst slack {hold:.2f} ps", "hold")

    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
