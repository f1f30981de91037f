#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import struct
import sys

TOP = "gelada_tmu"
CLOCK = "clk"
CORNERS = {"SS": (0.63, 100.0), "FF": (0.77, 0.0)}     # volts, degrees C
SUPPLY_LAYER = "M9"
CLOSED_LAYERS = [f"M{n}" for n in range(1, 10)]
EDGES = {"north", "east", "south", "west", "over"}
SUPPLIES = {"VDD": "power", "VSS": "ground"}
SCAN_INPUTS = ("scan_in", "scan_en", "test_mode")
SCAN_OUTPUTS = ("scan_out",)
STAMP = re.compile(r"built from commit ([0-9a-f]{40}) \((clean|with local changes)\), layout (\S+) sha256 ([0-9a-f]{64})")


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise CheckError(f"{path}: empty file")
    return text


def bit_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_bits(path, view, bits):
    """Ports by name, as {name: (direction, indices or None)} from {bit: direction}."""
    ports = {}
    for bit, direction in bits.items():
        base, index = bit_name(bit)
        entry = ports.setdefault(base, [direction, set() if index is not None else None])
        if (index is None) != (entry[1] is None):
            raise CheckError(f"{path}: {base} is both a scalar and a bus in the {view}")
        if entry[0] != direction:
            raise CheckError(f"{path}: the bits of {base} differ in direction in the {view}")
        if index is not None:
            entry[1].add(index)
    return {name: (direction, indices) for name, (direction, indices) in ports.items()}


# NETLIST
def read_netlist(path):
    text = read_text(path)
    header = re.search(rf"^module {TOP}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise CheckError(f"{path}: no module {TOP}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        raise CheckError(f"{path}: no endmodule, the netlist is cut short")
    names = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;",
                             text[header.end():body_end], re.M):
        direction, msb, lsb, name = match.groups()
        indices = None if msb is None else set(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
        ports[name] = (direction, indices)
    if sorted(names) != sorted(ports):
        raise CheckError(f"{path}: the port list of {TOP} and its declarations differ")
    return ports


# LEF
def read_lef(path):
    lines = read_text(path).splitlines()
    if not lines or lines[-1].strip() != "END LIBRARY":
        raise CheckError(f"{path}: no END LIBRARY, the LEF is cut short")
    bits, supplies, obstructions = {}, {}, {}
    size, in_macro, pin, section, layer = None, False, None, None, None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = words[1] == TOP
        elif not in_macro:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "PORT":
            section = "port"
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin:
            pin["use"] = words[1].lower()
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                box = [float(value) for value in words[1:5]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable RECT")
            if len(box) != 4:
                raise CheckError(f"{path}:{number}: unreadable RECT")
            if section == "port" and pin:
                pin["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise CheckError(f"{path}:{number}: RECT outside a port or obstruction")
        elif keyword == "END":
            if pin and len(words) > 1 and words[1] == pin["name"]:
                if pin["direction"] is None or not pin["shapes"]:
                    raise CheckError(f"{path}: pin {pin['name']} has no direction or no shape")
                if pin["use"] in ("power", "ground"):
                    supplies[pin["name"]] = pin
                else:
                    bits[pin["name"]] = pin
                pin = None
            elif len(words) > 1 and words[1] == TOP:
                in_macro = False
            section = None if len(words) == 1 and section == "obs" else section
        elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE"):
            raise CheckError(f"{path}:{number}: unexpected {keyword} in macro {TOP}")
    if size is None:
        raise CheckError(f"{path}: no macro {TOP} with a SIZE")
    return {"size": size, "bits": bits, "supplies": supplies, "obstructions": obstructions}


# LIBERTY
TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^)]*)\)\s*\{
    | (?P<attr>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;
    | (?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>(?:[^;"()]|"[^"]*")*)\)\s*;
    | (?P<close>\})
    )""", re.X)


class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.attrs, self.complex, self.children = kind, name, {}, {}, []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    root = Group("file", "")
    stack, position = [root], 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path}:{line}: unparsed content: {text[position:].strip()[:60]!r}")
            break
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("group_args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("attr"):
            stack[-1].attrs[match.group("attr")] = match.group("value").strip('"')
        elif match.group("complex"):
            stack[-1].complex.setdefault(match.group("complex"), []).append(match.group("complex_args"))
        else:
            if len(stack) == 1:
                raise CheckError(f"{path}: a closing brace with no group open")
            stack.pop()
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open, the file is cut short")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def table_least(group):
    numbers = []
    for kind in ("cell_rise", "cell_fall"):
        for table in group.find(kind):
            for row in table.complex.get("values", []):
                numbers += [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", row)]
    return min(numbers) if numbers else None


def read_liberty(path):
    library = parse_liberty(path)
    try:
        voltage = float(library.attrs["nom_voltage"])
        temperature = float(library.attrs["nom_temperature"])
    except (KeyError, ValueError):
        raise CheckError(f"{path}: no nom_voltage or nom_temperature")
    types = {}
    for group in library.find("type"):
        try:
            types[group.name] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]), int(group.attrs["bit_width"]))
        except (KeyError, ValueError):
            raise CheckError(f"{path}: bus type {group.name} has no bit_from, bit_to or bit_width")
    cells = [cell for cell in library.find("cell") if cell.name == TOP]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {TOP}")
    cell = cells[0]

    pins, ports = {}, {}
    for pin in cell.find("pin"):
        pins[pin.name] = pin
        ports[pin.name] = (pin.attrs.get("direction"), None)
    for bus in cell.find("bus"):
        if bus.attrs.get("bus_type") not in types:
            raise CheckError(f"{path}: bus {bus.name} names no known bus type")
        first, last, width = types[bus.attrs["bus_type"]]
        indices = set(range(min(first, last), max(first, last) + 1))
        if len(indices) != width:
            raise CheckError(f"{path}: bus type of {bus.name} gives {width} bits for {first} to {last}")
        for pin in bus.find("pin"):
            base, index = bit_name(pin.name)
            if base != bus.name or index not in indices:
                raise CheckError(f"{path}: pin {pin.name} does not belong to bus {bus.name}")
            pins[pin.name] = pin
        ports[bus.name] = (bus.attrs.get("direction"), indices)

    # Early arcs carry an sdf_cond, late ones none.
    clock_to_output = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            if timing.attrs.get("related_pin") != CLOCK or timing.attrs.get("timing_type") != "rising_edge":
                continue
            side = "early" if "sdf_cond" in timing.attrs else "late"
            least = table_least(timing)
            if least is not None:
                clock_to_output.setdefault(name, {})[side] = least
    clock = pins.get(CLOCK)
    insertion = None
    if clock is not None:
        for timing in clock.find("timing"):
            if timing.attrs.get("timing_type") == "max_clock_tree_path":
                insertion = table_least(timing)
    return {"path": path, "voltage": voltage, "temperature": temperature, "ports": ports, "pins": pins,
            "clock_to_output": clock_to_output, "insertion": insertion}


# PIN ORDER
def read_pin_order(path):
    lines = read_text(path).rstrip("\n").split("\n")
    if lines[0].startswith("#"):
        lines = lines[1:]
    if not lines or lines[0].split("\t") != ["pin", "direction", "edge", "layer", "offset_um"]:
        raise CheckError(f"{path}: unexpected header {lines[0]!r}")
    last = lines[-1].split("\t")
    if len(last) != 2 or last[0] != "end" or not last[1].isdigit() or int(last[1]) != len(lines) - 2:
        raise CheckError(f"{path}: no closing count that matches the rows, the table is cut short")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in EDGES:
            raise CheckError(f"{path}:{number}: unreadable row {line!r}")
        try:
            offset = float(fields[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable offset {fields[4]!r}")
        rows.setdefault(fields[0], []).append({"direction": fields[1], "edge": fields[2], "layer": fields[3],
                                               "offset": offset})
    return rows


# STAMPS
def first_line(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        return handle.readline()


def gds_libname(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path, "rb") as handle:
        for _ in range(4):
            head = handle.read(4)
            if len(head) < 4:
                break
            length, kind = struct.unpack(">HH", head)
            body = handle.read(max(length - 4, 0))
            if kind == 0x0206:
                return body.rstrip(b"\0").decode(errors="replace")
    raise CheckError(f"{path}: no LIBNAME record at the head of the GDS")


def read_manifest(path):
    lines = read_text(path).rstrip("\n").split("\n")
    stamp = STAMP.search(lines[0])
    if not stamp or len(lines) < 3 or lines[1] != "view\tsha256":
        raise CheckError(f"{path}: no stamp line and header, the manifest is unreadable")
    digests = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            raise CheckError(f"{path}:{number}: unreadable row {line!r}")
        digests[fields[0]] = fields[1]
    return stamp.groups(), digests


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_stamps(args, faults):
    """Each view names the commit and layout of the manifest, and the manifest's files are unchanged."""
    (commit, source, layout_name, layout), digests = read_manifest(args.manifest)
    folder = os.path.dirname(args.manifest)
    given = {"netlist": args.netlist, "LEF": args.lef, "SS Liberty": args.slow, "FF Liberty": args.fast,
             "pin order": args.pins}
    paths = dict(given)
    for name in digests:
        path = os.path.join(folder, name)
        if path not in given.values():
            paths[name] = path
    gds = [path for path in paths.values() if path.endswith(".gds")]
    if len(gds) != 1:
        faults.append(f"the manifest lists {len(gds)} GDS files, expected one")

    # Each Liberty model comes with the extraction of its own corner.
    for corner in ("SS", "FF"):
        if f"{TOP}_{corner}.spef" not in digests:
            faults.append(f"the manifest lists no {TOP}_{corner}.spef for the {corner} Liberty model")
    for view, path in paths.items():
        if path.endswith(".gds"):
            libname = gds_libname(path)
            if commit[:12] not in libname or layout[:12] not in libname:
                faults.append(f"{path}: library name {libname} names another commit or layout than the manifest")
            continue
        stamp = STAMP.search(first_line(path))
        if not stamp:
            faults.append(f"{path}: names no commit and layout")
        elif stamp.groups() != (commit, source, layout_name, layout):
            faults.append(f"{path}: built from commit {stamp.group(1)[:12]} layout {stamp.group(4)[:12]}, "
                          f"the manifest gives {commit[:12]} layout {layout[:12]}")
    for name, digest in digests.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append(f"{path}: listed in the manifest and missing")
        elif sha256(path) != digest:
            faults.append(f"{path}: differs from its sha256 in the manifest")
    return f"built from commit {commit} ({source}), layout {layout_name} sha256 {layout[:16]}"


def union_area(boxes):
    """Area covered by a set of boxes, by sweeping along x."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


# CHECKS
def compare_ports(netlist, view, ports, faults):
    for name, (direction, indices) in sorted(netlist.items()):
        if name not in ports:
            faults.append(f"port {name} is missing from the {view}")
            continue
        other_direction, other_indices = ports[name]
        if other_direction != direction:
            faults.append(f"port {name} is {other_direction} in the {view}, {direction} in the netlist")
        if (indices is None) != (other_indices is None) or (indices is not None and indices != other_indices):
            width = 1 if indices is None else len(indices)
            other_width = 1 if other_indices is None else len(other_indices)
            faults.append(f"port {name} has {other_width} bits in the {view}, {width} in the netlist")
    for name in sorted(set(ports) - set(netlist)):
        faults.append(f"port {name} of the {view} is not in the netlist")


def check(args):
    netlist = read_netlist(args.netlist)
    lef = read_lef(args.lef)
    slow = read_liberty(args.slow)
    fast = read_liberty(args.fast)
    pin_rows = read_pin_order(args.pins)
    faults = []
    stamp = check_stamps(args, faults)

    compare_ports(netlist, "LEF", group_bits(args.lef, "LEF", {name: pin["direction"] for name, pin in lef["bits"].items()}),
                  faults)
    for corner, liberty in (("SS", slow), ("FF", fast)):
        compare_ports(netlist, f"{corner} Liberty", liberty["ports"], faults)
    signal_rows = {name: rows for name, rows in pin_rows.items() if name not in SUPPLIES}
    for name, rows in signal_rows.items():
        if len(rows) != 1:
            faults.append(f"pin {name} has {len(rows)} rows in the pin order")
    compare_ports(netlist, "pin order", group_bits(args.pins, "pin order",
                                                   {name: rows[0]["direction"] for name, rows in signal_rows.items()}),
                  faults)
    for name, rows in signal_rows.items():
        pin = lef["bits"].get(name)
        if pin and {layer for layer, box in pin["shapes"]} != {row["layer"] for row in rows}:
            faults.append(f"pin {name} is on {rows[0]['layer']} in the pin order and not so in the LEF")

    # Supply pins and obstructions
    width, height = lef["size"]
    for name, use in SUPPLIES.items():
        pin = lef["supplies"].get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"the LEF has no {use} pin {name}")
            continue
        layers = {layer for layer, box in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"supply pin {name} is on {', '.join(sorted(layers))} in the LEF, not {SUPPLY_LAYER} alone")
        if name not in pin_rows:
            faults.append(f"supply pin {name} is missing from the pin order")
    # Each layer is closed over the block apart from a cut-out of at most
    # 0.05 um around each of its pins (0.08 um on M4 and M5, where the ends of
    # a pin run need 0.072), and no obstruction covers a pin. The supply pins'
    # columns on M9 are open from edge to edge, 1 um to each side at most, so
    # that the cluster can draw its straps onto them.
    pin_boxes = {}
    for pin in list(lef["bits"].values()) + list(lef["supplies"].values()):
        for layer, box in pin["shapes"]:
            pin_boxes.setdefault(layer, []).append(box)

    def cut_out(layer, box):
        x0, y0, x1, y1 = box
        if layer == SUPPLY_LAYER:
            return (max(x0 - 1.0, 0), 0, min(x1 + 1.0, width), height)
        margin = 0.08 if layer in ("M4", "M5") else 0.05
        return (max(x0 - margin, 0), max(y0 - margin, 0), min(x1 + margin, width), min(y1 + margin, height))

    for name in SUPPLIES:
        for layer, (x0, y0, x1, y1) in lef["supplies"].get(name, {"shapes": []})["shapes"]:
            column = (x0, 0, x1, height)
            if any(box[0] < column[2] and column[0] < box[2] and box[1] < column[3] and column[1] < box[3]
                   for box in lef["obstructions"].get(layer, [])):
                faults.append(f"the column of supply pin {name} at x = {x0} um is not open on {layer} to the block's edges")
    for layer in CLOSED_LAYERS:
        boxes = lef["obstructions"].get(layer, [])
        pins = pin_boxes.get(layer, [])
        covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        # Cut-outs of neighbouring pins overlap, so the allowance is the area of their union.
        allowed = union_area([cut_out(layer, box) for box in pins])
        if covered < width * height - allowed - 1e-6:
            faults.append(f"the LEF does not close {layer} over the block ({covered:.3f} of {width * height:.3f} um2)")
        for pin in pins:
            if any(box[0] < pin[2] and pin[0] < box[2] and box[1] < pin[3] and pin[1] < box[3] for box in boxes):
                faults.append(f"an obstruction on {layer} covers a pin at {pin}")
                break

    # Corners
    for corner, liberty in (("SS", slow), ("FF", fast)):
        voltage, temperature = CORNERS[corner]
        if abs(liberty["voltage"] - voltage) > 1e-3 or abs(liberty["temperature"] - temperature) > 1e-3:
            faults.append(f"{liberty['path']}: {liberty['voltage']} V {liberty['temperature']} C, "
                          f"expected {voltage} V {temperature} C for {corner}")
        clock = liberty["pins"].get(CLOCK)
        if clock is None or clock.attrs.get("clock") != "true":
            faults.append(f"{liberty['path']}: no clock pin {CLOCK}")
        if liberty["insertion"] is None:
            faults.append(f"{liberty['path']}: no clock insertion delay on {CLOCK}")

    # Every input but the clock reaches a flop or an SRAM, so each has a setup
    # and a hold arc at both corners. The scan inputs are named apart, because
    # a model timed with the test inputs held constant has no arcs from them.
    for corner, liberty in (("SS", slow), ("FF", fast)):
        lacking = []
        for name, pin in sorted(liberty["pins"].items()):
            if pin.attrs.get("direction") != "input" or name == CLOCK:
                continue
            kinds = {(timing.attrs.get("related_pin"), timing.attrs.get("timing_type")) for timing in pin.find("timing")}
            if not {(CLOCK, "setup_rising"), (CLOCK, "hold_rising")} <= kinds:
                lacking.append(name)
        scan = [name for name in lacking if bit_name(name)[0] in SCAN_INPUTS]
        if scan:
            faults.append(f"{liberty['path']}: {len(scan)} scan inputs lack a setup or hold arc from {CLOCK}, "
                          f"first {', '.join(scan[:3])}")
        other = [name for name in lacking if name not in scan]
        if other:
            faults.append(f"{liberty['path']}: {len(other)} inputs lack a setup or hold arc from {CLOCK}, "
                          f"first {', '.join(other[:3])}")
        scan_ports = [name for name in liberty["ports"] if name in SCAN_INPUTS + SCAN_OUTPUTS]
        if sorted(scan_ports) != sorted(SCAN_INPUTS + SCAN_OUTPUTS):
            faults.append(f"{liberty['path']}: scan ports {', '.join(sorted(scan_ports))}, expected all of "
                          f"{', '.join(SCAN_INPUTS + SCAN_OUTPUTS)}")

    # Every output comes from a flop or is tied, so each has both arcs from
    # the clock at both corners or is a constant at both, and the fast
    # corner's arcs must be the faster.
    outputs = [name for name, pin in slow["pins"].items() if pin.attrs.get("direction") == "output"]
    tied = [name for name in outputs if slow["pins"][name].attrs.get("same_signal") in ("0", "1")]
    slower = []
    for name in outputs:
        if name in tied:
            fast_pin = fast["pins"].get(name)
            if fast_pin is None or fast_pin.attrs.get("same_signal") != slow["pins"][name].attrs["same_signal"]:
                faults.append(f"output {name} is tied in the SS Liberty and not so in the FF one")
            continue
        for corner, liberty in (("SS", slow), ("FF", fast)):
            arcs = liberty["clock_to_output"].get(name, {})
            if set(arcs) != {"early", "late"}:
                faults.append(f"{liberty['path']}: output {name} lacks an early or late arc from {CLOCK}")
        fast_arcs, slow_arcs = fast["clock_to_output"].get(name, {}), slow["clock_to_output"].get(name, {})
        for side in ("early", "late"):
            if side in fast_arcs and side in slow_arcs and fast_arcs[side] >= slow_arcs[side]:
                slower.append(f"{name} {side} {fast_arcs[side]:.1f} ps at FF, {slow_arcs[side]:.1f} ps at SS")
    if slower:
        faults.append(f"{len(slower)} clock-to-output arcs are not faster at FF than at SS, first {slower[0]}")
    if slow["insertion"] is not None and fast["insertion"] is not None and fast["insertion"] >= slow["insertion"]:
        faults.append(f"clock insertion delay {fast['insertion']:.1f} ps at FF, not below {slow['insertion']:.1f} ps at SS")

    bits = sum(1 if indices is None else len(indices) for direction, indices in netlist.values())
    scan_pins = [name for name in slow["pins"] if bit_name(name)[0] in SCAN_INPUTS + SCAN_OUTPUTS]
    summary = [stamp,
               f"{len(netlist)} ports ({bits} pins) in the netlist",
               f"{len(scan_pins)} scan pins with their arcs checked in both models",
               f"{len(lef['bits'])} signal pins and {len(lef['supplies'])} supply pins in the LEF",
               f"{sum(len(rows) for rows in pin_rows.values())} rows in the pin order",
               f"{len(outputs) - len(tied)} outputs timed from {CLOCK}, {len(tied)} tied"]
    for corner, liberty in (("SS", slow), ("FF", fast)):
        late = [arcs["late"] for arcs in liberty["clock_to_output"].values() if "late" in arcs]
        summary.append(f"{corner}: {liberty['voltage']} V {liberty['temperature']:.0f} C, insertion "
                       f"{liberty['insertion']} ps, least late clock-to-output {min(late) if late else None} ps")
    return summary, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="Liberty view at SS")
    parser.add_argument("--fast", required=True, help="Liberty view at FF")
    parser.add_argument("--pins", required=True, help="pin order table")
    parser.add_argument("--manifest", required=True, help="manifest with the commit, the layout and each view's sha256")
    args = parser.parse_args()

    try:
        summary, faults = check(args)
    except CheckError as error:
        print(f"check_views: cannot check: {error}")
        return 2

    for line in summary:
        print(line)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"VIEWS CHECK FAIL: {len(faults)} faults")
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
