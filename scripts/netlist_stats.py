#!/usr/bin/env python3
"""Cell, area and flop figures of a structural netlist, by unit.

Reads a flat netlist for the totals and, optionally, a netlist that keeps
every module for the split by unit. Sizes come from the kit's LEF files.
Exits non-zero when a flop has no scan twin or SLVT cells exceed 28%.
"""
import argparse
import glob
import json
import os
import re
import sys

SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACROS = ("fakeram_256x64", "fakeram7_64x28")
SLVT_LIMIT = 0.28
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def lef_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    files += [os.path.join(lef_dir, name + ".lef") for name in MACROS]
    for path in files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit(f"netlist_stats: no cell sizes found in {lef_dir}")
    return sizes


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = re.match(r"module\s+(\\\S+|[\w$]+)", line.strip()).group(1)
                modules[current] = []
            elif words[0] == "endmodule":
                current = None
            elif current is not None and words[0] not in KEYWORDS:
                match = INSTANCE.match(line)
                if match:
                    modules[current].append((match.group(1), match.group(2)))
    if not modules:
        sys.exit(f"netlist_stats: no module in {path}")
    return modules


def area(sizes, cell):
    if cell not in sizes:
        sys.exit(f"netlist_stats: no LEF size for cell {cell}")
    width, height = sizes[cell]
    return width * height


def totals(modules, top, sizes):
    cells = [cell for cell, _ in modules[top]]
    missing = sorted({cell for cell in cells if cell in modules})
    if missing:
        sys.exit(f"netlist_stats: {top} is not flat, it instantiates {', '.join(missing)}")
    std = [cell for cell in cells if cell not in MACROS]
    flops = [cell for cell in std if SEQUENTIAL.match(cell) and not cell.startswith("ICG")]
    gates = [cell for cell in std if cell.startswith("ICG")]
    no_twin = sorted({cell for cell in flops if not SCAN_TWIN.match(cell)})
    swapped = 0.0
    for cell in std:
        match = SCAN_TWIN.match(cell)
        twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else cell
        swapped += area(sizes, twin)
    slvt = sum(1 for cell in std if cell.endswith("_SL"))
    flop_types = {}
    for cell in flops:
        flop_types[cell] = flop_types.get(cell, 0) + 1
    return {
        "cells": len(std),
        "cell_area_um2": round(sum(area(sizes, cell) for cell in std), 3),
        "cell_area_scan_um2": round(swapped, 3),
        "flops": len(flops),
        "flop_types": dict(sorted(flop_types.items())),
        "flops_without_scan_twin": no_twin,
        "clock_gates": len(gates),
        "macros": {name: cells.count(name) for name in MACROS},
        "macro_area_um2": round(sum(area(sizes, cell) for cell in cells if cell in MACROS), 3),
        "slvt_share": round(slvt / len(std), 4) if std else 0.0,
    }


def unit_name(module):
    return module.lstrip("\\").split("$")[0]


def by_unit(modules, top, sizes):
    memo = {}

    def leaves(module):
        if module not in memo:
            found = []
            for cell, _ in modules[module]:
                found += leaves(cell) if cell in modules else [cell]
            memo[module] = found
        return memo[module]

    units = {}

    def add(name, cells, count):
        entry = units.setdefault(name, {"instances": 0, "cells": 0, "cell_area_um2": 0.0, "flops": 0})
        entry["instances"] += count
        std = [cell for cell in cells if cell not in MACROS]
        entry["cells"] += len(std)
        entry["cell_area_um2"] += sum(area(sizes, cell) for cell in std)
        entry["flops"] += sum(1 for cell in std if SEQUENTIAL.match(cell) and not cell.startswith("ICG"))

    top_cells = []
    for cell, _ in modules[top]:
        if cell in modules:
            add(unit_name(cell), leaves(cell), 1)
        else:
            top_cells.append(cell)
    add(unit_name(top), top_cells, 1)
    for entry in units.values():
        entry["cell_area_um2"] = round(entry["cell_area_um2"], 3)
    return dict(sorted(units.items(), key=lambda item: -item[1]["cell_area_um2"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="flat netlist of the implementation")
    parser.add_argument("--units", help="netlist with every module kept")
    parser.add_argument("--top", default="gelada_tmu")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef_dir)
    flat = read_netlist(args.flat)
    if args.top not in flat:
        sys.exit(f"netlist_stats: no module {args.top} in {args.flat}")
    summary = {"top": args.top, "total": totals(flat, args.top, sizes)}
    if args.units:
        units = read_netlist(args.units)
        if args.top not in units:
            sys.exit(f"netlist_stats: no module {args.top} in {args.units}")
        summary["units"] = by_unit(units, args.top, sizes)
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)

    total = summary["total"]
    print(f"cells {total['cells']}  area {total['cell_area_um2']:.1f} um2  after scan swap {total['cell_area_scan_um2']:.1f} um2")
    print(f"flops {total['flops']}  clock gates {total['clock_gates']}  macros {total['macro_area_um2']:.1f} um2  SLVT {100 * total['slvt_share']:.1f}%")
    for cell, count in total["flop_types"].items():
        print(f"  {cell:28s} {count}")
    if args.units:
        print(f"{'unit':18s} {'inst':>4s} {'cells':>7s} {'area um2':>9s} {'flops':>6s}")
        for name, entry in summary["units"].items():
            print(f"{name:18s} {entry['instances']:4d} {entry['cells']:7d} {entry['cell_area_um2']:9.1f} {entry['flops']:6d}")
    failed = False
    if total["flops_without_scan_twin"]:
        print(f"netlist_stats: flops without a scan twin: {', '.join(total['flops_without_scan_twin'])}", file=sys.stderr)
        failed = True
    if total["slvt_share"] > SLVT_LIMIT:
        print(f"netlist_stats: SLVT share {100 * total['slvt_share']:.1f}% is over {100 * SLVT_LIMIT:.0f}%", file=sys.stderr)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
