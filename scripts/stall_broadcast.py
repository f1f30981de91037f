#!/usr/bin/env python3
import argparse
import os
import re
import sys

COLUMNS = ["group", "register", "net", "slack_ps", "d_slack_ps", "depth", "repeaters", "sinks"]
GROUPS = {
    "stall": "stall clones",
    "desc": "descriptor copies",
    "weight": "weights",
}


class CheckError(Exception):
    pass


def expected_registers():
    names = {"stall": [f"u_stall.stall_q[{clone}]" for clone in range(6)], "desc": [], "weight": []}
    for field, width in (("log2_width_q", 16), ("log2_height_q", 16), ("clamp_u_q", 4), ("clamp_v_q", 4)):
        names["desc"] += [f"u_desc.{field}[{bit}]" for bit in range(width)]
    for weight in ("tcmp_wx_q", "tcmp_wy_q"):
        names["weight"] += [f"u_tag.{weight}[{bit}]" for bit in range(32)]
    return names


def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{path}: no header line")
    rows, end = [], None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "end":
            end = fields
            continue
        if end is not None or len(fields) != len(COLUMNS):
            raise CheckError(f"{path}:{number}: unreadable line: {line[:80]}")
        row = dict(zip(COLUMNS, fields))
        if row["slack_ps"] == "unconstrained" or row["d_slack_ps"] == "unconstrained":
            raise CheckError(f"{path}:{number}: {row['register']} is not timed")
        try:
            for key in ("slack_ps", "d_slack_ps"):
                row[key] = float(row[key])
            for key in ("depth", "repeaters", "sinks"):
                row[key] = int(row[key])
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable line: {line[:80]}")
        rows.append(row)
    if end is None or len(end) < 4 or not end[1].isdigit():
        raise CheckError(f"{path}: no end line, the table is cut short")
    if int(end[1]) != len(rows):
        raise CheckError(f"{path}: the end line counts {end[1]} rows and the table holds {len(rows)}")
    return rows, end[2], end[3]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="raw table from flow/stall_broadcast.tcl")
    parser.add_argument("--tsv", required=True, help="table to write, one row a net")
    parser.add_argument("--text", required=True, help="summary to write")
    args = parser.parse_args()

    try:
        rows, parasitics, clock = read_table(args.table)
        by_register = {}
        for row in rows:
            if row["register"] in by_register:
                raise CheckError(f"{args.table}: {row['register']} is listed twice")
            by_register[row["register"]] = row
        for group, names in expected_registers().items():
            for name in names:
                if name not in by_register:
                    raise CheckError(f"{args.table}: net of {name} not found")
                if by_register[name]["group"] != group:
                    raise CheckError(f"{args.table}: {name} is listed under {by_register[name]['group']}")
    except CheckError as error:
        print(f"stall_broadcast: cannot check: {error}")
        return 2

    rows.sort(key=lambda row: (list(GROUPS).index(row["group"]) if row["group"] in GROUPS else 99, natural(row["register"])))
    with open(args.tsv, "w") as tsv:
        print("\t".join(COLUMNS), file=tsv)
        for row in rows:
            print("\t".join(str(row[key]) for key in COLUMNS), file=tsv)

    lines = [f"parasitics: {parasitics}, {clock}",
             f"{'group':18s} {'nets':>5s} {'worst slack':>12s} {'worst D slack':>14s} {'depth':>6s} {'sinks':>6s}  worst net"]
    # Slack is recorded here and judged by sign-off, so a late net is marked
    # and does not fail the report.
    late = []
    for group, title in GROUPS.items():
        members = [row for row in rows if row["group"] == group]
        worst = min(members, key=lambda row: row["slack_ps"])
        lines.append(f"{title:18s} {len(members):5d} {worst['slack_ps']:9.1f} ps {min(row['d_slack_ps'] for row in members):11.1f} ps "
                     f"{max(row['depth'] for row in members):6d} {max(row['sinks'] for row in members):6d}  {worst['register']}")
        late += [row for row in members if min(row["slack_ps"], row["d_slack_ps"]) < 0]
    for row in late:
        lines.append(f"late: {row['register']} ({row['net']}), {row['slack_ps']:.1f} ps through the net, "
                     f"{row['d_slack_ps']:.1f} ps at its D")
    lines.append(f"{len(rows)} nets reported, {len(late)} late")
    with open(args.text, "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
