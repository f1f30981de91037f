#!/usr/bin/env python3
"""Worst slack of the paths into and out of the SRAMs, by corner.

Reads the SRAM tables that flow/flat_timing.tcl writes in func mode. The
SRAMs have a typical view only, derated by 10% at SS and FF, so every figure
is an estimate. The setup slack into the data pins is the increase of the
SRAM setup time that the layout absorbs, and the setup slack out of rd_out the
increase of its clock-to-output delay; the hold slacks bound the SRAM hold
time and a faster clock-to-output in the same way.
Exits 1 on a negative slack and 2 on a table that is missing or cut short.
"""
import argparse
import os
import sys

COLUMNS = ["mode", "corner", "side", "direction", "slack_ps", "from", "to"]
ROWS = [("max", "into"), ("max", "out_of"), ("min", "into"), ("min", "out_of")]
MEANING = {
    ("max", "into"): "setup into the data pins: SRAM setup time may grow by",
    ("max", "out_of"): "setup out of rd_out: SRAM clock-to-output may grow by",
    ("min", "into"): "hold into the data pins: SRAM hold time may grow by",
    ("min", "out_of"): "hold out of rd_out: SRAM clock-to-output may shrink by",
}


class CheckError(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as table:
        lines = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    if not lines or lines[0] != COLUMNS:
        raise CheckError(f"{path}: the header is not {' '.join(COLUMNS)}")
    figures = {}
    for fields in lines[1:]:
        if len(fields) != len(COLUMNS):
            raise CheckError(f"{path}: a line has {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["slack_ps"] = float(row["slack_ps"])
        except ValueError:
            raise CheckError(f"{path}: slack {row['slack_ps']!r} is not a number")
        figures[(row["side"], row["direction"])] = row
    missing = [f"{side} {direction}" for side, direction in ROWS if (side, direction) not in figures]
    if missing:
        raise CheckError(f"{path}: no line for {', '.join(missing)} (cut short?)")
    return lines[1][1], figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    try:
        corners = [read_table(path) for path in args.tables]
    except CheckError as error:
        print(f"sram_margins: cannot check: {error}")
        return 2
    faults = []
    print("SRAM path slacks in func mode (estimates: typical SRAM view, derated by 10% at SS and FF)")
    for corner, figures in corners:
        print(f"{corner}:")
        for key in ROWS:
            row = figures[key]
            print(f"  {MEANING[key]} {row['slack_ps']:.1f} ps ({row['from']} -> {row['to']})")
            if row["slack_ps"] < 0:
                faults.append(f"{corner} {key[0]} slack {key[1]} the SRAMs is {row['slack_ps']:.1f} ps")
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
