#!/usr/bin/env python3
"""Count the spare cells by kind and measure their reach over the rows."""

import argparse
import math
import re
import sys

KINDS = {
    "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2",
    "xor2": "XOR2x1", "xnor2": "XNOR2x1", "aoi21": "AOI21x1", "oai21": "OAI21x1",
    "ao22": "AO22x1", "inv1": "INVx1", "inv4": "INVx4", "buf2": "BUFx2",
    "buf4": "BUFx4", "flop": "SDFHx1", "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SAMPLE_UM = 0.5
BAND_UM = 25.0
ROW_HEIGHT_UM = 0.27


class CheckError(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror.lower()}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or not re.search(r"^END DESIGN", text, re.M):
        raise CheckError(f"{path}: not a whole DEF (no UNITS or no END DESIGN)")
    scale = 1.0 / int(units.group(1))
    rows = []
    for match in ROW.finditer(text):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
        if int(match.group(5)) != 1:
            raise CheckError(f"{path}: a row of more than one line")
        rows.append((x * scale, (x + count * step) * scale, y * scale + ROW_HEIGHT_UM / 2))
    components = []
    section = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
    for match in COMPONENT.finditer(section):
        components.append((match.group(1), match.group(2), int(match.group(4)) * scale, int(match.group(5)) * scale))
    if not rows or not components:
        raise CheckError(f"{path}: {len(rows)} rows and {len(components)} placed components")
    return rows, components


def reach(rows, points):
    """Largest distance from a row point (sampled) to the nearest of points."""
    worst = (0.0, None)
    for x_low, x_high, y in rows:
        # Points outside the band are at least BAND away, so the band decides
        # wherever it holds a nearer one.
        near = [(px, py) for px, py in points if abs(py - y) < BAND_UM]
        steps = max(1, math.ceil((x_high - x_low) / SAMPLE_UM))
        for step in range(steps + 1):
            x = x_low + (x_high - x_low) * step / steps
            distance = min((math.hypot(x - px, y - py) for px, py in near), default=math.inf)
            if distance >= BAND_UM:
                distance = min(math.hypot(x - px, y - py) for px, py in points)
            if distance > worst[0]:
                worst = (distance, (x, y))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--islands", type=int, required=True, help="islands expected")
    parser.add_argument("--reach", type=float, required=True, help="largest distance allowed, um")
    args = parser.parse_args()

    try:
        rows, components = read_def(args.def_file)
    except CheckError as error:
        print(f"check_spares: cannot check: {error}")
        return 2

    faults = []
    logic = [component for component in components if not PHYSICAL.match(component[1])]
    places = {kind: [] for kind in KINDS}
    cells = 0
    for name, master, x, y in components:
        match = SPARE.match(name.replace("\\", ""))
        if not match:
            continue
        kind = match.group(2)
        if kind not in KINDS:
            faults.append(f"{name} is of no spare kind")
            continue
        if not master.startswith(KINDS[kind] + "_ASAP7_75t_"):
            faults.append(f"{name} is a {master}, expected {KINDS[kind]}")
        places[kind].append((x, y))
        cells += 1

    print(f"spares: {cells} cells of {len(logic)} placed logic cells ({100.0 * cells / len(logic):.2f}%), "
          f"{args.islands} islands expected")
    print(f"{'kind':8} {'cell':9} {'count':>5} {'reach um':>9}  farthest row point")
    for kind, cell in KINDS.items():
        count = len(places[kind])
        if count != args.islands:
            faults.append(f"{count} cells of kind {kind}, expected {args.islands}")
        if not places[kind]:
            print(f"{kind:8} {cell:9} {count:5} {'-':>9}")
            continue
        distance, point = reach(rows, places[kind])
        print(f"{kind:8} {cell:9} {count:5} {distance:9.2f}  ({point[0]:.2f}, {point[1]:.2f})")
        if distance > args.reach:
            faults.append(f"kind {kind} is {distance:.2f} um from row point ({point[0]:.2f}, {point[1]:.2f}), "
                          f"over {args.reach} um")

    for fault in faults:
        print(f"FAIL: {fault}")
    print("SPARES CHECK " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
