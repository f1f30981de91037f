#!/usr/bin/env python3
"""Derive the outline of gelada_tmu from the synthesized area and write the
OpenROAD floorplan script: outline, macro rows, keep-outs and pin groups."""
import argparse
import json
import math
import os
import sys

UTILIZATION = 0.53          # starting utilization, scan flops and macros counted
ASPECT = 1.5                # width over height
MARGIN = 1.08               # core inset from the die, 4 rows
HALO = 1.08                 # placement keep-out around every macro
BANK_CHANNEL = 12.0         # between the facing pins of a bank pair
TAG_CHANNEL = 3.24          # between the facing pins of a tag pair
TAG_BACK_GAP = 1.08         # between the backs of the two tag pairs
COLUMN_MARGIN = 2.16        # between the tag row and the banks beside it
MIN_BAND = 15.0             # least height of the north and south bands
PASS_BAND = 6.0             # width of the pass-through stage regions at the west and east edges
SITE = 0.054
ROW = 0.27

NORTH_UNITS = {"tmu_ingress", "tmu_arb", "tmu_desc", "tmu_addr_px", "tmu_addr", "tmu_tag", "tmu_ret", "tmu_stall"}
SOUTH_UNITS = {"tmu_miss", "tmu_pend"}


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def lef_size(lef_dir, macro):
    with open(os.path.join(lef_dir, macro + ".lef")) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    sys.exit(f"floorplan: no SIZE in the LEF of {macro}")


def outline(area_needed):
    core_area = area_needed / UTILIZATION
    # (ASPECT h - 2m)(h - 2m) = core_area, solved for the die height h
    a, b, c = ASPECT, -2 * MARGIN * (ASPECT + 1), 4 * MARGIN ** 2 - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    die_width = snap(ASPECT * height, 8 * SITE)
    die_height = snap(height, 2 * ROW)
    return die_width, die_height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="JSON of scripts/netlist_stats.py")
    parser.add_argument("--out", required=True, help="folder for outline.mk, floorplan.tcl and floorplan.json")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    with open(args.summary) as summary_file:
        summary = json.load(summary_file)
    total = summary["total"]
    bank_w, bank_h = lef_size(args.lef_dir, "fakeram_256x64")
    tag_w, tag_h = lef_size(args.lef_dir, "fakeram7_64x28")
    if total["macros"] != {"fakeram_256x64": 4, "fakeram7_64x28": 4}:
        sys.exit(f"floorplan: expected 4 banks and 4 tags, the netlist has {total['macros']}")
    macro_area = 4 * bank_w * bank_h + 4 * tag_w * tag_h
    area_needed = total["cell_area_scan_um2"] + macro_area
    die_w, die_h = outline(area_needed)
    core = (MARGIN, MARGIN, die_w - MARGIN, die_h - MARGIN)
    core_w, core_h = core[2] - core[0], core[3] - core[1]

    # BANK ROW: two mirrored pairs with the central column between them
    pair_w = 2 * bank_w + BANK_CHANNEL
    tag_row_w = 4 * tag_w + 2 * TAG_CHANNEL + TAG_BACK_GAP
    column_w = tag_row_w + 2 * COLUMN_MARGIN
    side_w = (core_w - 2 * pair_w - column_w) / 2
    if side_w < HALO:
        sys.exit(f"floorplan: the bank row ({2 * pair_w + column_w:.1f} um) does not fit the core width {core_w:.1f} um")

    units = summary.get("units", {})
    north = sum(entry["cell_area_um2"] for name, entry in units.items() if name in NORTH_UNITS)
    south = sum(entry["cell_area_um2"] for name, entry in units.items() if name in SOUTH_UNITS)
    north_share = north / (north + south) if north and south else 0.5
    bands = core_h - bank_h - 2 * HALO
    south_h = min(max((1 - north_share) * bands, MIN_BAND), bands - MIN_BAND)
    bank_y = snap(core[1] + south_h + HALO, 0.432)

    x = core[0] + snap(side_w, SITE)
    banks = []
    for pair in range(2):
        banks.append({"x": snap(x, SITE), "y": bank_y, "orient": "MY"})
        banks.append({"x": snap(x + bank_w + BANK_CHANNEL, SITE), "y": bank_y, "orient": "R0"})
        x += pair_w + (column_w if pair == 0 else 0)
    column_x = core[0] + snap(side_w, SITE) + pair_w
    tag_x = column_x + COLUMN_MARGIN
    tag_y = snap(bank_y + bank_h - tag_h, 0.048)
    tags = []
    for pair in range(2):
        tags.append({"x": snap(tag_x, SITE), "y": tag_y, "orient": "MY"})
        tags.append({"x": snap(tag_x + tag_w + TAG_CHANNEL, SITE), "y": tag_y, "orient": "R0"})
        tag_x += 2 * tag_w + TAG_CHANNEL + TAG_BACK_GAP

    # KEEP-OUTS: a halo round every macro, and the tag row's pin and back gaps
    keepouts = []
    for macro, (width, height) in [(m, (bank_w, bank_h)) for m in banks] + [(m, (tag_w, tag_h)) for m in tags]:
        keepouts.append([round(macro["x"] - HALO, 4), round(macro["y"] - HALO, 4),
                         round(macro["x"] + width + HALO, 4), round(macro["y"] + height + HALO, 4)])
    keepouts.append([round(tags[0]["x"], 4), round(tag_y - HALO, 4),
                     round(tags[3]["x"] + tag_w, 4), round(tag_y + tag_h + HALO, 4)])

    # PINS: requests and returns north by core, fill and test south, pass-through west and east
    edge = 2.16
    quarter = (die_w - 2 * edge) / 4
    north_regions = [(round(edge + n * quarter, 3), round(edge + (n + 1) * quarter, 3)) for n in range(4)]
    fill_w = 0.3 * die_w
    fill_region = (round(die_w / 2 - fill_w / 2, 3), round(die_w / 2 + fill_w / 2, 3))
    test_region = (round(fill_region[0] - 8.0, 3), round(fill_region[0], 3))
    pt_region = (round(bank_y, 3), round(bank_y + bank_h, 3))
    pass_y = (round(bank_y - HALO - 10.0, 3), round(bank_y + bank_h + HALO + 10.0, 3))
    pass_regions = {
        "west": [round(core[0], 3), pass_y[0], round(core[0] + PASS_BAND, 3), pass_y[1]],
        "east": [round(core[2] - PASS_BAND, 3), pass_y[0], round(core[2], 3), pass_y[1]],
    }

    geometry = {
        "die": [0.0, 0.0, die_w, die_h], "core": [round(v, 4) for v in core],
        "utilization": UTILIZATION, "aspect": ASPECT, "area_needed_um2": round(area_needed, 1),
        "macro_area_um2": round(macro_area, 1), "halo": HALO,
        "bank_row": [round(banks[0]["x"], 4), bank_y, round(banks[3]["x"] + bank_w, 4), round(bank_y + bank_h, 4)],
        "banks": banks, "tags": tags, "keepouts": keepouts,
        "pins": {"north": north_regions, "fill": fill_region, "test": test_region, "pass": pt_region},
        "pass_regions": pass_regions,
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(geometry, out, indent=1)
    with open(os.path.join(args.out, "outline.mk"), "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_w} {die_h}\n")
        out.write(f"export CORE_AREA = {core[0]} {core[1]} {core[2]:.4f} {core[3]:.4f}\n")
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as out:
        out.write(tcl(geometry))
    print(f"die {die_w} x {die_h} um, core {core_w:.2f} x {core_h:.2f} um, bank row at y {bank_y}, "
          f"side bands {side_w:.1f} um, south band {bank_y - core[1] - HALO:.1f} um")
    return 0


def tcl(g):
    lines = []
    add = lines.append
    add("set block [ord::get_db_block]")
    add("")
    add("proc instances_of {master} {")
    add("  set names {}")
    add("  foreach inst [[ord::get_db_block] getInsts] {")
    add("    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }")
    add("  }")
    add("  return [lsort -dictionary $names]")
    add("}")
    add("")
    add("proc place_row {names slots} {")
    add("  if {[llength $names] != [llength $slots]} {")
    add("    error \"floorplan: [llength $names] macros for [llength $slots] places\"")
    add("  }")
    add("  foreach name $names slot $slots {")
    add("    lassign $slot x y orient")
    add("    place_macro -macro_name $name -location [list $x $y] -orientation $orient")
    add("    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM")
    add("  }")
    add("}")
    add("")
    add("# BANK ROW")
    add("# Two mirrored pairs, the pins of each pair facing its channel.")
    add("place_row [instances_of fakeram_256x64] {")
    for m in g["banks"]:
        add(f"  {{{m['x']} {m['y']} {m['orient']}}}")
    add("}")
    add("")
    add("# TAG ROW")
    add("# Along the top of the central column, again as two mirrored pairs.")
    add("place_row [instances_of fakeram7_64x28] {")
    for m in g["tags"]:
        add(f"  {{{m['x']} {m['y']} {m['orient']}}}")
    add("}")
    add("")
    add("# KEEP-OUTS")
    add("set dbu [[ord::get_db_tech] getDbUnitsPerMicron]")
    add("foreach box {")
    for box in g["keepouts"]:
        add(f"  {{{box[0]} {box[1]} {box[2]} {box[3]}}}")
    add("} {")
    add("  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2")
    add("  odb::dbBlockage_create $block $x1 $y1 $x2 $y2")
    add("}")
    add("")
    add("# PASS-THROUGH STAGES")
    add("# Stage 1 stays near pt_in at the west edge and stage 2 near pt_out at the")
    add("# east edge. Other cells may share the regions.")
    add("proc flops_behind {pattern} {")
    add("  set block [ord::get_db_block]")
    add("  set flops {}")
    add("  foreach port [get_ports $pattern] {")
    add("    set nets [list [[$block findBTerm [get_name $port]] getNet]]")
    add("    set seen {}")
    add("    while {[llength $nets]} {")
    add("      set nets [lassign $nets net]")
    add("      if {$net eq \"NULL\" || $net in $seen} continue")
    add("      lappend seen $net")
    add("      foreach iterm [$net getITerms] {")
    add("        set inst [$iterm getInst]")
    add("        set master [[$inst getMaster] getName]")
    add("        if {[regexp {^(DFF|SDF)} $master]} {")
    add("          lappend flops $inst")
    add("        } elseif {[regexp {^(CK)?(BUF|INV)} $master]} {")
    add("          foreach other [$inst getITerms] {")
    add("            if {[$other getSigType] ni {POWER GROUND}} { lappend nets [$other getNet] }")
    add("          }")
    add("        }")
    add("      }")
    add("    }")
    add("  }")
    add("  return [lsort -unique $flops]")
    add("}")
    add("")
    add("proc hold_in_region {name box flops} {")
    add("  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]")
    add("  if {[llength $flops] != 288} {")
    add("    error \"floorplan: [llength $flops] flops of the pass-through for $name, expected 288\"")
    add("  }")
    add("  set region [odb::dbRegion_create [ord::get_db_block] $name]")
    add("  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]")
    add("  $region setRegionType INCLUSIVE")
    add("  set group [odb::dbGroup_create $region $name]")
    add("  foreach inst $flops { $group addInst $inst }")
    add("}")
    add("")
    add(f"hold_in_region pass_stage1 {{{' '.join(str(v) for v in g['pass_regions']['west'])}}} [flops_behind pt_in*]")
    add(f"hold_in_region pass_stage2 {{{' '.join(str(v) for v in g['pass_regions']['east'])}}} [flops_behind pt_out*]")
    add("")
    add("# PINS")
    add("proc ports_in_order {patterns} {")
    add("  set names {}")
    add("  foreach pattern $patterns {")
    add("    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]")
    add("    if {![llength $found]} { error \"floorplan: no port matches $pattern\" }")
    add("    foreach name $found {")
    add("      if {$name ni $names} { lappend names $name }")
    add("    }")
    add("  }")
    add("  return $names")
    add("}")
    add("")
    for n, (x0, x1) in enumerate(g["pins"]["north"]):
        add(f"set_io_pin_constraint -region top:{x0}-{x1} -group -order -pin_names [ports_in_order {{")
        add(f"  req{n}_valid req{n}_ready req{n}_hdr req{n}_desc* req{n}_tag* req{n}_u* req{n}_v*")
        add(f"  ret{n}_valid ret{n}_ready ret{n}_tag* ret{n}_data*")
        add("}]")
    x0, x1 = g["pins"]["fill"]
    add(f"set_io_pin_constraint -region bottom:{x0}-{x1} -group -order -pin_names [ports_in_order {{")
    add("  fill_req_valid fill_req_ready fill_req_addr* fill_rsp_valid fill_rsp_credit fill_rsp_data*")
    add("}]")
    x0, x1 = g["pins"]["test"]
    add(f"set_io_pin_constraint -region bottom:{x0}-{x1} -group -order -pin_names [ports_in_order {{")
    add("  scan_in* scan_out* scan_en test_mode rst_n clk")
    add("}]")
    y0, y1 = g["pins"]["pass"]
    add(f"set_io_pin_constraint -region left:{y0}-{y1} -group -order -pin_names [ports_in_order pt_in*]")
    add(f"set_io_pin_constraint -region right:{y0}-{y1} -group -order -pin_names [ports_in_order pt_out*]")
    add("place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks")
    add("")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
