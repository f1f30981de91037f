#!/usr/bin/env python3
"""Hold the floorplan and the placed design of gelada_tmu to their targets.

Reads the floorplan DEF, the placed DEF and the flow settings, and exits
non-zero on any target that is missed or any input that cannot be read.
"""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01     # absolute, so 52% to 54% passes
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01          # relative
HALO = 1.0                       # least keep-out round a macro, um
BANK_CHANNEL = 12.0              # between the pins of a bank pair, um
CHAINS = 8
PASS_REACH = 25.0                # pass-through stages from their edges, um
M6_FREE_TRACKS = 420             # over the bank row, for the pass-through
M6_SPACING = 0.072               # um, beside a strap wider than 0.032 um (technology LEF)
M6_WIDTH = 0.032
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
BANK, TAG = "fakeram_256x64", "fakeram7_64x28"
ORIENT_MY, ORIENT_R0 = "FN", "N"


class CheckError(Exception):
    pass


# DEF
def sections(text, path):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
        if match:
            body = match.group(2)
            items = [item.strip() for item in re.split(r";\s*$", body, flags=re.M) if item.strip()]
            if len(items) != int(match.group(1)):
                raise CheckError(f"{path}: {name} declares {match.group(1)} items and holds {len(items)}")
            found[name] = items
    return found


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA, not a DEF that can be read")
    scale = float(units.group(1))
    design = {"path": path, "die": [int(v) / scale for v in die.groups()], "scale": scale}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise CheckError(f"{path}: no ROW")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(nx) * int(sx) / scale) for x, y, nx, ny, sx, sy in rows]
    design["tracks"] = [(axis, int(start) / scale, int(count), int(step) / scale, layer) for axis, start, count, step, layer in
                        re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M)]

    parts = sections(text, path)
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if name not in parts:
            raise CheckError(f"{path}: no {name} section")

    components = {}
    for item in parts["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not match:
            raise CheckError(f"{path}: unreadable component: {item[:80]}")
        components[match.group(1)] = {
            "master": match.group(2),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in parts["PINS"]:
        name = re.match(r"- (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        layers = re.findall(r"\+ LAYER (\S+) \(", item)
        if not name:
            raise CheckError(f"{path}: unreadable pin: {item[:80]}")
        pins[name.group(1)] = {
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layers": set(layers),
            "special": "+ SPECIAL" in item,
        }
    design["pins"] = pins

    design["blockages"] = []
    for item in parts["BLOCKAGES"]:
        match = re.match(r"- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            design["blockages"].append([int(v) / scale for v in match.groups()])

    specials = defaultdict(list)
    for item in parts["SPECIALNETS"]:
        net = re.match(r"- (\S+)", item).group(1)
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", item):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            specials[net].append((layer, int(width) / scale, int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE \S+ \( -?\d+ -?\d+ \) [A-Za-z]\S*", item):
            specials[net].append((layer, 0.0, 0, 0, 0, 0))
    design["specials"] = specials

    nets = {}
    wired_layers = set()
    for item in parts.get("NETS", []):
        name = re.match(r"- (\S+)", item)
        if not name:
            raise CheckError(f"{path}: unreadable net: {item[:80]}")
        nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        wired_layers |= set(re.findall(r"(?:ROUTED|NEW) (\S+) ", item))
    design["nets"] = nets
    design["wired_layers"] = wired_layers
    return design


def lef_sizes(lef_dir):
    sizes = {}
    paths = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")) + [
        os.path.join(lef_dir, name + ".lef") for name in (BANK, TAG)]
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if BANK not in sizes or TAG not in sizes:
        raise CheckError(f"{lef_dir}: no LEF of the SRAMs")
    return sizes


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# CHECKS
def check_outline(floorplan, sizes, faults, notes):
    x1, y1, x2, y2 = floorplan["die"]
    aspect = (x2 - x1) / (y2 - y1)
    notes.append(f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, aspect {aspect:.3f}")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        faults.append(f"aspect {aspect:.3f}, target {ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%")

    core_x1 = min(x for x, _, _ in floorplan["rows"])
    core_y1 = min(y for _, y, _ in floorplan["rows"])
    core_x2 = max(x + width for x, _, width in floorplan["rows"])
    core_y2 = max(y for _, y, _ in floorplan["rows"]) + 0.27
    core = (core_x2 - core_x1) * (core_y2 - core_y1)
    used = 0.0
    for name, component in floorplan["components"].items():
        if component["master"] not in sizes:
            raise CheckError(f"{floorplan['path']}: no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        used += width * height
    utilization = used / core
    notes.append(f"starting utilization {100 * utilization:.2f}% of a core of {core:.0f} um2")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"starting utilization {100 * utilization:.2f}%, target {100 * UTILIZATION:.0f}% "
                      f"within {100 * UTILIZATION_TOLERANCE:.0f} points")


def macros_of(design, master, sizes):
    width, height = sizes[master]
    found = []
    for name, component in design["components"].items():
        if component["master"] == master:
            if component["x"] is None:
                raise CheckError(f"macro {name} is not placed")
            found.append({"name": name, "x1": component["x"], "y1": component["y"], "x2": component["x"] + width,
                          "y2": component["y"] + height, "orient": component["orient"]})
    return sorted(found, key=lambda macro: macro["x1"])


def check_macros(design, sizes, faults, notes):
    banks = macros_of(design, BANK, sizes)
    tags = macros_of(design, TAG, sizes)
    if len(banks) != 4 or len(tags) != 4:
        faults.append(f"{len(banks)} banks and {len(tags)} tag macros, expected 4 of each")
        return None
    for row, kind in ((banks, "bank"), (tags, "tag")):
        orients = [macro["orient"] for macro in row]
        if orients != [ORIENT_MY, ORIENT_R0, ORIENT_MY, ORIENT_R0]:
            faults.append(f"{kind} orientations west to east are {orients}, expected mirrored pairs MY R0 MY R0 "
                          f"(DEF {ORIENT_MY} {ORIENT_R0})")
        if len({macro["y1"] for macro in row}) != 1:
            faults.append(f"the {kind} macros are not in one row")
    for left, right in ((banks[0], banks[1]), (banks[2], banks[3])):
        channel = right["x1"] - left["x2"]
        if abs(channel - BANK_CHANNEL) > 0.1:
            faults.append(f"channel between {left['name']} and {right['name']} is {channel:.2f} um, expected {BANK_CHANNEL}")
    if not (banks[1]["x2"] < tags[0]["x1"] and tags[3]["x2"] < banks[2]["x1"]):
        faults.append("the tag row is not in the column between the bank pairs")
    if abs(tags[0]["y2"] - banks[0]["y2"]) > 0.5:
        faults.append("the tag row does not lie along the top of the central column")
    notes.append(f"bank row y {banks[0]['y1']:.3f} to {banks[0]['y2']:.3f} um, central column "
                 f"{banks[2]['x1'] - banks[1]['x2']:.2f} um wide")

    for macro in banks + tags:
        halo = [macro["x1"] - HALO, macro["y1"] - HALO, macro["x2"] + HALO, macro["y2"] + HALO]
        if not any(b[0] <= halo[0] + 1e-3 and b[1] <= halo[1] + 1e-3 and b[2] >= halo[2] - 1e-3 and b[3] >= halo[3] - 1e-3
                   for b in design["blockages"]):
            faults.append(f"no placement keep-out of {HALO} um round {macro['name']}")
    row_box = [tags[0]["x1"], tags[0]["y1"], tags[3]["x2"], tags[0]["y2"]]
    if not any(b[0] <= row_box[0] + 1e-3 and b[1] <= row_box[1] + 1e-3 and b[2] >= row_box[2] - 1e-3
               and b[3] >= row_box[3] - 1e-3 for b in design["blockages"]):
        faults.append("no keep-out over the gaps of the tag row")
    return banks


def edge_of(design, pin):
    x1, y1, x2, y2 = design["die"]
    if pin["x"] is None:
        return "unplaced"
    distances = {"left": pin["x"] - x1, "right": x2 - pin["x"], "bottom": pin["y"] - y1, "top": y2 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, banks, faults, notes):
    pins = {name.replace("\\", ""): pin for name, pin in design["pins"].items() if not pin["special"]}
    expected = [
        (r"(req|ret)\d_", "top"),
        (r"fill_", "bottom"),
        (r"pt_in\[", "left"),
        (r"pt_out\[", "right"),
        (r"(clk|rst_n|scan_en|test_mode|scan_in\[|scan_out\[)", "bottom"),
    ]
    sides = defaultdict(int)
    for name, pin in pins.items():
        for pattern, side in expected:
            if re.match(pattern, name):
                edge = edge_of(design, pin)
                if edge != side:
                    faults.append(f"pin {name} is on the {edge} edge, expected {side}")
                sides[side] += 1
                break
        else:
            faults.append(f"pin {name} belongs to no interface")
        if not pin["layers"] <= SIGNAL_LAYERS:
            faults.append(f"pin {name} is on {sorted(pin['layers'])}, outside M1 to M7")
    notes.append("pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    def span(pattern):
        xs = [pin["x"] for name, pin in pins.items() if re.match(pattern, name) and pin["x"] is not None]
        return (min(xs), max(xs)) if xs else None

    cores = [span(rf"(req|ret){n}_") for n in range(4)]
    if None in cores:
        faults.append("a core has no request or return pins")
    else:
        for n in range(3):
            if cores[n][1] >= cores[n + 1][0]:
                faults.append(f"pins of core {n} reach east of those of core {n + 1}")
        for n in range(4):
            request, result = span(rf"req{n}_"), span(rf"ret{n}_")
            if request[1] >= result[0]:
                faults.append(f"request pins of core {n} reach east of its return pins")
    width = design["die"][2] - design["die"][0]
    fill = span(r"fill_")
    if fill and (fill[0] < 0.25 * width or fill[1] > 0.75 * width):
        faults.append(f"fill pins span {fill[0]:.1f} to {fill[1]:.1f} um, not near the middle of the south edge")
    if banks:
        for pattern in (r"pt_in\[", r"pt_out\["):
            ys = [pin["y"] for name, pin in pins.items() if re.match(pattern, name)]
            if ys and (min(ys) < banks[0]["y1"] or max(ys) > banks[0]["y2"]):
                faults.append(f"pass-through pins {pattern[:-2]} leave the height of the bank row")


def check_layers(floorplan, placed, settings, banks, faults, notes):
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected M7")
    if settings.get("MIN_ROUTING_LAYER") not in {"M1", "M2"}:
        faults.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    above = placed["wired_layers"] - SIGNAL_LAYERS
    if above:
        faults.append(f"signal wires on {sorted(above)}")
    for net in ("VDD", "VSS"):
        pin = [p for name, p in placed["pins"].items() if name == net]
        if not pin or pin[0]["layers"] != {"M9"}:
            faults.append(f"the {net} pin is not on M9 alone")
        layers = {shape[0] for shape in floorplan["specials"].get(net, [])}
        if not SUPPLY_LAYERS <= layers:
            faults.append(f"{net} has no M8 and M9 mesh (layers {sorted(layers)})")

    if not banks:
        return
    y1, y2 = banks[0]["y1"], banks[0]["y2"]
    x1, x2 = banks[0]["x1"], banks[3]["x2"]
    tracks = [t for t in floorplan["tracks"] if t[0] == "Y" and t[4] == "M6"]
    if not tracks:
        faults.append("no M6 tracks")
        return
    straps = [shape for net in ("VDD", "VSS") for shape in floorplan["specials"].get(net, [])
              if shape[0] == "M6" and shape[1] > 0 and shape[3] == shape[5] and min(shape[2], shape[4]) < x2 and max(shape[2], shape[4]) > x1]
    free = 0
    for _, start, count, step, _ in tracks:
        for index in range(count):
            y = start + index * step
            if y1 <= y <= y2 and all(abs(y - strap[3]) >= strap[1] / 2 + M6_SPACING + M6_WIDTH / 2 for strap in straps):
                free += 1
    notes.append(f"M6 tracks over the bank row free of straps: {free}")
    if free < M6_FREE_TRACKS:
        faults.append(f"{free} M6 tracks over the bank row are free of straps, at least {M6_FREE_TRACKS} needed")


def check_chains(placed, faults, notes):
    components = placed["components"]
    nets = placed["nets"]
    if not nets:
        faults.append("the placed DEF has no NETS")
        return
    loads = defaultdict(list)
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
            driven[(inst, pin)] = net
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    # Spare flops stay off the chains until an ECO stitches one in.
    idle_spares = {name for name in flops
                   if re.match(r"spare_\d+_flop$", name) and re.match(r"spare_\d+_lo$", driven.get((name, "SI"), ""))}
    flops -= idle_spares
    notes.append(f"{len(idle_spares)} idle spare flops left out of the chains")

    def next_hops(net):
        """Scan inputs and scan-out ports reached from a net through buffers and inverters."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif inst in flops and pin == "SI":
                    found.append((inst, pin))
                elif re.match(r"(CK)?(BUF|INV)|HB", components.get(inst, {}).get("master", "")) and pin == "A":
                    output = driven.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    lengths = []
    stitched = set()
    for chain in range(CHAINS):
        start = driven.get(("PIN", f"scan_in[{chain}]")) or driven.get(("PIN", f"scan_in\\[{chain}\\]"))
        if start is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            continue
        net, length = start, 0
        while True:
            hops = next_hops(net)
            if len(hops) != 1:
                faults.append(f"chain {chain} forks or breaks after {length} flops ({len(hops)} scan inputs or outputs follow)")
                break
            inst, pin = hops[0]
            if inst == "PIN":
                if pin.replace("\\", "") != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if inst in stitched:
                faults.append(f"chain {chain} meets {inst} twice")
                break
            stitched.add(inst)
            length += 1
            net = driven.get((inst, "QN"))
            if net is None:
                faults.append(f"chain {chain} stops at {inst}, whose QN drives nothing")
                break
        lengths.append(length)
    notes.append(f"scan chains: {lengths}, {len(stitched)} of {len(flops)} scan flops")
    if len(lengths) == CHAINS and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths} differ by more than one flop")
    if len(stitched) != len(flops):
        faults.append(f"{len(flops) - len(stitched)} scan flops are on no chain")


def check_pass_through(placed, faults, notes):
    components = placed["components"]
    by_pin = {}
    on_net = defaultdict(list)
    for net, pins in placed["nets"].items():
        for inst, pin in pins:
            by_pin[(inst, pin.replace("\\", ""))] = net
            on_net[net].append((inst, pin))

    def flop_at(net, forward):
        """The flop behind a port net, through buffers and inverters."""
        seen, queue = set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in on_net[current]:
                master = components.get(inst, {}).get("master", "")
                if master.startswith("SDFH") and pin == ("D" if forward else "QN"):
                    return inst
                if re.match(r"(CK)?(BUF|INV)|HB", master) and pin == ("A" if forward else "Y"):
                    other = by_pin.get((inst, "Y" if forward else "A"))
                    if other:
                        queue.append(other)
        return None

    x1, _, x2, _ = placed["die"]
    for prefix, forward, edge, label in (("pt_in", True, x1, "west"), ("pt_out", False, x2, "east")):
        worst = 0.0
        for bit in range(288):
            net = by_pin.get(("PIN", f"{prefix}[{bit}]"))
            flop = flop_at(net, forward) if net else None
            if flop is None or components[flop]["x"] is None:
                faults.append(f"{prefix}[{bit}] reaches no placed pass-through flop")
                return
            worst = max(worst, abs(components[flop]["x"] - edge))
        notes.append(f"pass-through stage at the {label} edge lies within {worst:.1f} um of it")
        if worst > PASS_REACH:
            faults.append(f"a pass-through flop of {prefix} lies {worst:.1f} um from the {label} edge, "
                          f"more than {PASS_REACH} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written after the power grid")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    parser.add_argument("--settings", default="flow/config.mk", help="the flow's settings")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    faults, notes = [], []
    try:
        sizes = lef_sizes(args.lef_dir)
        settings = read_settings(args.settings)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_outline(floorplan, sizes, faults, notes)
        banks = check_macros(placed, sizes, faults, notes)
        check_pins(placed, banks, faults, notes)
        check_layers(floorplan, placed, settings, banks, faults, notes)
        check_chains(placed, faults, notes)
        check_pass_through(placed, faults, notes)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    for note in notes:
        print(f"check_floorplan: {note}")
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}", file=sys.stderr)
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
