#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.28
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram_256x64", "fakeram7_64x28"}


class CheckError(Exception):
    pass


def masters_from_def(path, text):
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no complete COMPONENTS section")
    items = [item.strip() for item in re.split(r";\s*$", section.group(2), flags=re.M) if item.strip()]
    if len(items) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS declares {section.group(1)} items and holds {len(items)}")
    masters = []
    for item in items:
        match = re.match(r"- \S+ (\S+)", item)
        if not match:
            raise CheckError(f"{path}: unreadable component: {item[:80]}")
        masters.append(match.group(1))
    return masters


def masters_from_verilog(path, text):
    if not re.search(r"^endmodule", text, re.M):
        raise CheckError(f"{path}: no endmodule, the netlist is cut short")
    masters = re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", text, re.M)
    masters = [master for master in masters if master not in ("module", "input", "output", "wire", "assign")]
    if not masters:
        raise CheckError(f"{path}: no cell instance found")
    return masters


def read_masters(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as source:
        text = source.read()
    if path.endswith(".def"):
        return masters_from_def(path, text)
    if path.endswith(".v"):
        return masters_from_verilog(path, text)
    raise CheckError(f"{path}: neither a .def nor a .v file")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF, or a Verilog netlist")
    args = parser.parse_args()

    try:
        masters = read_masters(args.design)
        counts, physical, macros = Counter(), Counter(), Counter()
        for master in masters:
            if master in MACROS:
                macros[master] += 1
                continue
            if PHYSICAL.match(master):
                physical[master] += 1
                continue
            vt = SUFFIX.search(master)
            if not vt:
                raise CheckError(f"{args.design}: cell {master} has no threshold suffix and is no known macro")
            counts[VT_NAMES[vt.group(1)]] += 1
        total = sum(counts.values())
        if total == 0:
            raise CheckError(f"{args.design}: no standard cell")
    except CheckError as error:
        print(f"vt_share: cannot check: {error}")
        return 2

    print(f"{'threshold':10s} {'cells':>8s} {'share':>7s}")
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"{vt:10s} {counts[vt]:8d} {100 * counts[vt] / total:6.2f}%")
    print(f"{'all':10s} {total:8d}")
    print(f"not counted: {sum(physical.values())} tap, fill and decap cells, {sum(macros.values())} macros")

    share = counts["SLVT"] / total
    if share > SLVT_LIMIT:
        print(f"FAIL: SLVT {100 * share:.2f}% of {total} cells > {100 * SLVT_LIMIT:.0f}%")
        return 1
    print(f"PASS: SLVT {100 * share:.2f}% of {total} cells <= {100 * SLVT_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
