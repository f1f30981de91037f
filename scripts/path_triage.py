#!/usr/bin/env python3
"""Group the failing setup paths of a timing report (OpenSTA's JSON form)
by the units that they start and end in, and tell logic depth from distance.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

PS = 1e12
UM = 1e6


def unit_of(pin):
    """The first level of an instance path, or the interface of a port."""
    name = pin.replace("\\", "")
    if "/" not in name:
        port = re.match(r"([a-z_]+?)(\d*)_", name)
        return f"port {port.group(1)}{'N' if port.group(2) else ''}" if port else f"port {name}"
    instance = name.rsplit("/", 1)[0]
    first = re.split(r"\.", instance)[0]
    if first.startswith("_") or first.startswith(("rebuffer", "input", "output", "split", "place", "clone", "wire")):
        return "glue"
    return re.sub(r"\[\d+\]", "[*]", first)


def summarize(check):
    path = check.get("source_path", [])
    if not path:
        raise ValueError("a path without source_path")
    cells = 0
    wire_delay = 0.0
    distance = 0.0
    previous = None
    for point in path:
        if previous is not None:
            if point.get("instance") != previous.get("instance"):
                wire_delay += point["arrival"] - previous["arrival"]
                distance += abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])
            elif point["pin"].endswith(("/Y", "/QN", "/Q", "/CON", "/SN", "/GCLK")) or point["pin"].split("/")[-1].startswith("rd_out"):
                cells += 1
        previous = point
    start_arrival = path[0]["arrival"]
    total = path[-1]["arrival"] - start_arrival
    return {
        "start": check["startpoint"],
        "end": check["endpoint"],
        "slack_ps": check["slack"] * PS,
        "cells": cells,
        "distance_um": distance * UM,
        "wire_share": wire_delay / total if total > 0 else 0.0,
        "from_port": "/" not in check["startpoint"],
        "to_port": "/" not in check["endpoint"],
    }


def cause(path):
    if path["from_port"] or path["to_port"]:
        kind = "port budget"
    elif path["distance_um"] > 150 or path["wire_share"] > 0.3:
        kind = "distance"
    else:
        kind = "logic depth"
    return f"{kind}: {path['cells']} cells, {path['distance_um']:.0f} um, {100 * path['wire_share']:.0f}% in wires"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format json of the failing paths")
    parser.add_argument("--worst", type=int, default=10, help="paths to list one by one")
    args = parser.parse_args()
    try:
        with open(args.report) as report:
            checks = json.load(report)["checks"]
        paths = [summarize(check) for check in checks if check.get("path_type") == "max"]
    except (OSError, ValueError, KeyError) as error:
        print(f"path_triage: cannot read {args.report}: {error}", file=sys.stderr)
        return 2
    failing = [path for path in paths if path["slack_ps"] < 0]
    print(f"{len(failing)} failing setup endpoints of {len(paths)} reported")

    groups = defaultdict(list)
    for path in failing:
        groups[(unit_of(path["start"]), unit_of(path["end"]))].append(path)
    print(f"\n{'from':22s} {'to':22s} {'paths':>6s} {'worst ps':>9s} {'cells':>6s} {'um':>6s} {'wires':>6s}")
    for (start, end), members in sorted(groups.items(), key=lambda item: min(p["slack_ps"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack_ps"])
        print(f"{start:22s} {end:22s} {len(members):6d} {worst['slack_ps']:9.1f} {worst['cells']:6d} "
              f"{worst['distance_um']:6.0f} {100 * worst['wire_share']:5.0f}%")

    print("\nworst paths")
    for path in sorted(failing, key=lambda p: p["slack_ps"])[:args.worst]:
        print(f"{path['slack_ps']:8.1f}  {path['start']} -> {path['end']}\n          {cause(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
