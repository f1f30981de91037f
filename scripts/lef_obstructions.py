#!/usr/bin/env python3

import argparse
import re
import sys

# Spacing kept clear around each pin, per layer, in um
CLEARANCE = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032, "M8": 0.04, "M9": 0.04}


def subtract(boxes, cut):
    x0, y0, x1, y1 = cut
    kept = []
    for bx0, by0, bx1, by1 in boxes:
        if x1 <= bx0 or x0 >= bx1 or y1 <= by0 or y0 >= by1:
            kept.append((bx0, by0, bx1, by1))
            continue
        if by0 < y0:
            kept.append((bx0, by0, bx1, y0))
        if y1 < by1:
            kept.append((bx0, y1, bx1, by1))
        middle0, middle1 = max(by0, y0), min(by1, y1)
        if bx0 < x0:
            kept.append((bx0, middle0, x0, middle1))
        if x1 < bx1:
            kept.append((x1, middle0, bx1, middle1))
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        text = open(args.lef).read()
    except OSError as error:
        print(f"cannot cut: {error}")
        return 2

    # PINS
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if not pins:
        print("cannot cut: no pin shapes found")
        return 2

    # OBSTRUCTIONS
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        print("cannot cut: no OBS section")
        return 2
    lines = []
    layer = None
    cut_layers = set()
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
            continue
        if words[:1] != ["RECT"]:
            print(f"cannot cut: unparsed OBS line '{line.strip()}'")
            return 2
        boxes = [tuple(float(value) for value in words[1:5])]
        if layer in pins:
            if layer not in CLEARANCE:
                print(f"cannot cut: no clearance for pins on {layer}")
                return 2
            clear = CLEARANCE[layer]
            for x0, y0, x1, y1 in pins[layer]:
                boxes = subtract(boxes, (x0 - clear, y0 - clear, x1 + clear, y1 + clear))
            cut_layers.add(layer)
        for box in sorted(boxes):
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % box)
    missing = set(pins) - cut_layers
    if missing:
        print(f"cannot cut: pins on {', '.join(sorted(missing))} have no obstruction to cut")
        return 2

    result = text[: obs.start(1)] + "\n".join(lines) + "\n" + text[obs.end(1):]
    open(args.out, "w").write(result)
    for layer in sorted(cut_layers):
        print(f"{layer}: {len(pins[layer])} pin shapes cut out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
