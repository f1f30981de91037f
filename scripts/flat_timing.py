#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
# The block's own extraction carries more capacitance than sign-off's, and on
# the routed layout it read setup 4 to 8 ps better than sign-off in every mode
# and corner, and hold within 0.1 ps.
SETUP_TOLERANCE_PS = 10.0
HOLD_TOLERANCE_PS = 2.0
HEADER = ["mode", "corner", "setup_wns_ps", "setup_tns_ps", "setup_violators", "hold_wns_ps", "hold_tns_ps",
          "hold_violators", "setup_from", "setup_to", "hold_from", "hold_to"]


class CheckError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: unreadable number {text!r}")
    if not math.isfinite(value):
        raise CheckError(f"{where}: {text} is no slack")
    return value


def read_table(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror.lower()}")
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: no header")
    if len(lines) != 2:
        raise CheckError(f"{path}: {len(lines) - 1} lines of figures, expected 1")
    fields = lines[1].split("\t")
    if len(fields) != len(HEADER) or fields[0] not in MODES or fields[1] not in CORNERS:
        raise CheckError(f"{path}:2: unreadable line")
    row = dict(zip(HEADER, fields))
    for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
        row[key] = number(row[key], f"{path}:2 {key}")
    for key in ("setup_violators", "hold_violators"):
        if not row[key].isdigit():
            raise CheckError(f"{path}:2 {key}: unreadable count {row[key]!r}")
        row[key] = int(row[key])
    return row


def read_signoff(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as report:
            data = json.load(report)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror.lower()}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: unreadable JSON ({error.msg} at line {error.lineno})")
    if not isinstance(data, dict):
        raise CheckError(f"{path}: no report object")
    figures = data.get("figures")
    if not isinstance(figures, dict):
        raise CheckError(f"{path}: no figures")
    items = {}
    checks = data.get("checks")
    slack = checks.get("slack") if isinstance(checks, dict) else None
    for item in slack.get("items", []) if isinstance(slack, dict) else []:
        if isinstance(item, dict) and "name" in item:
            items[item["name"]] = item.get("text", "")
    return path, figures, items


# The item's text reads "SLACK ns (at least 0), FROM to TO; ...".
def worst_ends(items, kinds, mode, corner):
    found = []
    for kind in kinds:
        text = items.get(f"{kind}/{mode}/{corner}")
        if not text or " ns " not in text or ", " not in text:
            continue
        try:
            slack = float(text.split(" ns ", 1)[0])
        except ValueError:
            continue
        ends = text.split(", ", 1)[1].split(";", 1)[0]
        found.append((slack, ends.replace(" to ", " -> ")))
    return min(found)[1] if found else "-"


def main():
    parser = argparse.ArgumentParser(description="Compare the flat timing tables with sign-off's slacks.")
    parser.add_argument("tables", nargs="+", help="TSV of flow/flat_timing.tcl, one per mode and corner")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, holding report.json")
    parser.add_argument("--layout", help="routed layout that sign-off's report must be newer than")
    parser.add_argument("--setup-tolerance", type=float, default=SETUP_TOLERANCE_PS, help="ps")
    parser.add_argument("--hold-tolerance", type=float, default=HOLD_TOLERANCE_PS, help="ps")
    args = parser.parse_args()

    failures = []
    ours = {}
    for path in args.tables:
        try:
            row = read_table(path)
        except CheckError as error:
            failures.append(f"cannot check: {error}")
            continue
        key = (row["mode"], row["corner"])
        if key in ours:
            failures.append(f"cannot check: {path} repeats {key[0]}/{key[1]}")
        ours[key] = row

    try:
        report, figures, items = read_signoff(args.signoff)
    except CheckError as error:
        failures.append(f"cannot check: {error}")
        report, figures, items = None, None, {}

    if report and args.layout:
        try:
            if os.path.getmtime(report) < os.path.getmtime(args.layout):
                failures.append(f"cannot check: {report} is older than {args.layout}, so it belongs to an earlier layout")
        except OSError as error:
            failures.append(f"cannot check: {error.filename}: {error.strerror.lower()}")

    lines = [f"{'mode':6s} {'corner':6s} {'setup ps':>9s} {'sign-off':>9s} {'diff':>6s} {'hold ps':>9s} "
             f"{'sign-off':>9s} {'diff':>6s} {'setup tns':>10s} {'failing':>8s}"]
    paths = []
    for mode in MODES:
        for corner in CORNERS:
            row = ours.get((mode, corner))
            if row is None:
                failures.append(f"cannot check: no flat timing table for {mode}/{corner}")
            theirs = {}
            for side in ("setup", "hold"):
                if figures is None:
                    continue
                name = f"{side}_slack_{mode}_{corner}_ns"
                value = figures.get(name)
                if isinstance(value, dict):
                    value = value.get("value")
                if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                    failures.append(f"cannot check: {report} has no figure {name}")
                    continue
                theirs[side] = value * 1000.0
            if row is None:
                continue

            cells = []
            for side, tolerance in (("setup", args.setup_tolerance), ("hold", args.hold_tolerance)):
                wns = row[f"{side}_wns_ps"]
                if side not in theirs:
                    cells.append(f"{wns:9.1f} {'-':>9s} {'-':>6s}")
                    continue
                difference = wns - theirs[side]
                cells.append(f"{wns:9.1f} {theirs[side]:9.1f} {difference:+6.1f}")
                if abs(difference) > tolerance:
                    failures.append(f"FAIL: {mode}/{corner} {side} slack {wns:.1f} ps, sign-off {theirs[side]:.1f} ps, "
                                    f"{abs(difference):.1f} ps apart (at most {tolerance:g})")
            lines.append(f"{mode:6s} {corner:6s} {cells[0]} {cells[1]} {row['setup_tns_ps']:10.1f} "
                         f"{row['setup_violators']:8d}")

            for side, kinds in (("setup", ("setup", "output_setup")), ("hold", ("hold", "output_hold"))):
                path = f"{row[side + '_from']} -> {row[side + '_to']}"
                signoff_path = worst_ends(items, kinds, mode, corner)
                remark = "same at sign-off" if signoff_path == path else f"sign-off: {signoff_path}"
                paths.append(f"{mode}/{corner} {side:5s} {path} ({remark})")

    print("\n".join(lines + [""] + paths))
    if failures:
        print("\n".join(failures))
        print("FLAT TIMING FAIL")
        return 1
    print(f"FLAT TIMING PASS: setup within {args.setup_tolerance:g} ps and hold within "
          f"{args.hold_tolerance:g} ps of sign-off in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
