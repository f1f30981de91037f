#!/usr/bin/env python3
"""Hold buffers of a routed netlist, by the kind of endpoint that they serve.

Reads a flat structural netlist and the kit's LEF files (for pin directions).
A hold buffer is an instance whose name starts with 'hold' (the names that the
layout tool's hold repair gives). Chains of hold buffers are followed from the
cell or port that drives the first one to the pins that the last ones drive.
Each buffer is counted once, in the class of what it serves:

  scan link   every pin behind it is a scan flop's SI, and the chain starts
              at a flop's output (the scan chain's own wiring)
  SRAM input  a macro input lies behind it
  port        the chain starts at an input port or ends at an output port,
              directly or through the flow's port buffer
  functional  anything else (register D pins, logic, clock-gate enables)

Writes one line per class and, with --tsv, one row per chain. Exits 2 when
the netlist or the LEF files cannot be read, or no hold buffer is found.
"""
import argparse
import collections
import glob
import os
import re
import sys

MACROS = ("fakeram_256x64", "fakeram7_64x28")
CLASSES = ("scan link", "SRAM input", "port", "functional")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
# Buffers that the flow puts at every port, named input<N> and output<N>.
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


class CheckError(Exception):
    pass


def pin_directions(lef_dir):
    directions = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    files += [os.path.join(lef_dir, name + ".lef") for name in MACROS]
    macro = pin = None
    for path in files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[(macro, pin)] = words[1].upper()
    if not directions:
        raise CheckError(f"no pin directions in {lef_dir}")
    return directions


def statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror.lower()}")
    text = re.sub(r"//[^\n]*", "", text)
    if "endmodule" not in text:
        raise CheckError(f"{path} has no endmodule (cut short?)")
    # Split on semicolons outside escaped names; escaped names end at white space.
    parts, current, i = [], [], 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            end = i
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[i:end] + " ")
            i = end
            continue
        if char == ";":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        i += 1
    return parts


def read_netlist(path):
    ports = {}
    instances = {}
    for part in statements(path):
        words = part.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            names = part.strip()[len(words[0]):]
            names = re.sub(r"\[\d+:\d+\]", "", names)
            width = re.search(r"\[(\d+):(\d+)\]", part)
            for name in names.replace(",", " ").split():
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if words[0] in ("module", "wire", "assign", "endmodule", "supply0", "supply1"):
            continue
        match = INSTANCE.match(part)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                # A bus in concatenation, most significant bit first.
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.strip()
        instances[name.strip()] = (master, pins)
    if not instances:
        raise CheckError(f"no instance in {path}")
    return ports, instances


def classify(ports, instances, directions):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
        elif direction == "output":
            loads[name].append(("port", name, None))
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                raise CheckError(f"pin {pin} of {master} ({name}) has no direction in the LEF files")
            if direction == "OUTPUT":
                drivers[net] = ("inst", name, pin)
            else:
                loads[net].append(("inst", name, pin))

    def is_hold(name):
        return name.startswith("hold") and instances[name][0].startswith(("BUF", "HB"))

    holds = [name for name in instances if is_hold(name)]
    if not holds:
        raise CheckError("no hold buffer (instance named hold*) in the netlist")
    chains = []
    for name in holds:
        net = instances[name][1].get("A")
        driver = drivers.get(net)
        if driver and driver[0] == "inst" and is_hold(driver[1]):
            continue
        members, sinks, pending = [], [], [name]
        while pending:
            member = pending.pop()
            members.append(member)
            for load in loads.get(instances[member][1].get("Y"), []):
                if load[0] == "inst" and is_hold(load[1]):
                    pending.append(load[1])
                else:
                    sinks.append(load)
        chains.append((driver, members, sinks))
    counted = sum(len(chain[1]) for chain in chains)
    if counted != len(holds):
        raise CheckError(f"chains hold {counted} of {len(holds)} hold buffers (a loop of buffers?)")

    rows = []
    for driver, members, sinks in chains:
        def master_of(end):
            return instances[end[1]][0] if end[0] == "inst" else ""
        def is_port(end):
            if end is None:
                return False
            return end[0] == "port" or PORT_BUFFER.match(end[1]) is not None
        if any(end[0] == "inst" and master_of(end).startswith(MACROS) for end in sinks):
            kind = "SRAM input"
        elif is_port(driver) or any(is_port(end) for end in sinks):
            kind = "port"
        elif sinks and all(end[0] == "inst" and master_of(end).startswith("SDF") and end[2] == "SI"
                           for end in sinks) and driver and master_of(driver).startswith(("SDF", "DFF")):
            kind = "scan link"
        else:
            kind = "functional"
        source = "none" if driver is None else (driver[1] if driver[0] == "port" else f"{driver[1]}/{driver[2]}")
        ends = ",".join(end[1] if end[0] == "port" else f"{end[1]}/{end[2]}" for end in sinks)
        rows.append((kind, len(members), source, ends, members[0]))
    return len(holds), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--tsv", help="one row per chain of hold buffers")
    args = parser.parse_args()
    try:
        directions = pin_directions(args.lef_dir)
        ports, instances = read_netlist(args.netlist)
        total, rows = classify(ports, instances, directions)
    except CheckError as error:
        print(f"hold_classes: cannot classify: {error}")
        return 2
    buffers = collections.Counter()
    chains = collections.Counter()
    for kind, count, *_ in rows:
        buffers[kind] += count
        chains[kind] += 1
    print(f"hold buffers in {args.netlist}: {total}")
    print(f"{'class':<12} {'buffers':>8} {'chains':>7} {'share':>7}")
    for kind in CLASSES:
        print(f"{kind:<12} {buffers[kind]:>8} {chains[kind]:>7} {100.0 * buffers[kind] / total:>6.1f}%")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("class\tbuffers\tsource\tsinks\tfirst\n")
            for row in sorted(rows, key=lambda row: (row[0], -row[1])):
                out.write("\t".join(str(field) for field in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
