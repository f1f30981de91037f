#!/usr/bin/env python3
"""Depth and fan-out of the buffer tree behind a port or a cell output in a
placed DEF, level by level."""
import argparse
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"(CK)?(BUF|INV)|HB")


def read(path):
    try:
        with open(path) as def_file:
            text = def_file.read()
    except OSError as error:
        sys.exit(f"buffer_tree: {error}")
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"buffer_tree: {path} has no COMPONENTS or NETS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", components.group(1), re.M))
    on_net = defaultdict(list)
    net_of = {}
    for item in re.split(r";\s*$", nets.group(1), flags=re.M):
        name = re.match(r"\s*- (\S+)", item)
        if not name:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0]):
            on_net[name.group(1)].append((inst, pin))
            net_of[(inst, pin)] = name.group(1)
    return masters, on_net, net_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("driver", help="a port name, or INSTANCE/PIN of the driving cell")
    args = parser.parse_args()
    masters, on_net, net_of = read(args.def_file)
    inst, _, pin = args.driver.rpartition("/")
    key = ("PIN", args.driver) if not inst else (inst.replace("[", "\\[").replace("]", "\\]"), pin)
    start = net_of.get(key) or net_of.get((inst, pin))
    if start is None:
        sys.exit(f"buffer_tree: {args.driver} drives no net in {args.def_file}")

    level, depth, sinks = [start], 0, 0
    print(f"{'level':>5s} {'nets':>5s} {'max fanout':>10s} {'sinks':>6s}")
    while level:
        following, fanouts, reached = [], [], 0
        for net in level:
            loads = [(i, p) for i, p in on_net[net] if net_of.get((i, "Y")) != net and (i, p) != key]
            fanouts.append(len(loads))
            for load_inst, load_pin in loads:
                if REPEATER.match(masters.get(load_inst, "")) and load_pin == "A" and (load_inst, "Y") in net_of:
                    following.append(net_of[(load_inst, "Y")])
                else:
                    reached += 1
        print(f"{depth:5d} {len(level):5d} {max(fanouts):10d} {reached:6d}")
        sinks += reached
        level, depth = following, depth + 1
    print(f"{args.driver}: {depth - 1} repeater levels, {sinks} sinks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
