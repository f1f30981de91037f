#!/usr/bin/env python3
"""Insertion delay, skew and clock-pin slew of the clock tree, by corner.

Reads the tables of flow/clock_report.tcl, one for each corner. Exits 1 if a
clock pin's slew is over the limit, if an SRAM is behind a clock gate or if a
port register is clocked further from the port registers' mean than allowed,
and 2 if a table is missing, cut or unreadable.
"""
import argparse
import statistics
import sys

KINDS = ("buffer", "inverter", "gate", "register", "macro")


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror.lower()}")
    if not lines or lines[0].split("\t") != ["corner", "pin", "kind", "cell", "gated", "arrival_ps", "slew_ps", "port"]:
        raise TableError(f"{path}: no header")
    rows = []
    count = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 2:
            count = int(fields[1])
            break
        if len(fields) != 8 or fields[2] not in KINDS or fields[4] not in ("0", "1") or fields[7] not in ("0", "1"):
            raise TableError(f"{path}:{number}: unreadable line")
        corner, pin, kind, cell, gated, arrival, slew, port = fields
        try:
            arrival, slew = float(arrival), float(slew)
        except ValueError:
            raise TableError(f"{path}:{number}: unreadable number")
        if arrival != arrival or abs(arrival) > 1e6:
            raise TableError(f"{path}:{number}: {pin} has no clock arrival")
        rows.append((corner, pin, kind, cell, gated == "1", arrival, slew, port == "1"))
    if count is None or count != len(rows):
        raise TableError(f"{path}: cut short ({len(rows)} pins, no end line or a wrong count)")
    if not any(row[2] == "register" for row in rows):
        raise TableError(f"{path}: no register clock pins")
    if not any(row[7] for row in rows):
        raise TableError(f"{path}: no port registers")
    return rows


def summary(rows, limit, spread):
    corner = rows[0][0]
    lines = [f"corner {corner}: {len(rows)} clock pins"]
    for label, selected in (("registers", lambda row: True),
                            ("  gated", lambda row: row[4]),
                            ("  free", lambda row: not row[4])):
        arrivals = [row[5] for row in rows if row[2] == "register" and selected(row)]
        if arrivals:
            lines.append(
                f"  {label:10s} {len(arrivals):6d}  insertion {min(arrivals):6.1f} .. {max(arrivals):6.1f} ps,"
                f" mean {statistics.mean(arrivals):6.1f}, skew {max(arrivals) - min(arrivals):5.1f} ps")
    for row in rows:
        if row[2] == "macro":
            lines.append(f"  macro      {row[1]:48s} {row[5]:6.1f} ps")
    gates = [row[5] for row in rows if row[2] == "gate"]
    if gates:
        lines.append(f"  gates      {len(gates):6d}  arrival {min(gates):6.1f} .. {max(gates):6.1f} ps")
    for kind in KINDS:
        slews = [row[6] for row in rows if row[2] == kind]
        if slews:
            lines.append(f"  slew {kind:9s} worst {max(slews):5.1f} ps over {len(slews)} pins")
    over = [row for row in rows if row[6] > limit]
    for row in sorted(over, key=lambda row: -row[6])[:50]:
        lines.append(f"  SLEW {row[1]} ({row[2]}, {row[3]}) {row[6]:.1f} ps > {limit:.1f} ps")
    # An SRAM behind a clock gate would be clocked only while the gate is on.
    gated = [row for row in rows if row[2] == "macro" and row[4]]
    for row in gated:
        lines.append(f"  GATED {row[1]} is behind a clock gate")
    ports = [row for row in rows if row[7]]
    mean = statistics.mean(row[5] for row in ports)
    lines.append(f"  port registers {len(ports):6d}  insertion {min(row[5] for row in ports):6.1f} .."
                 f" {max(row[5] for row in ports):6.1f} ps, mean {mean:6.1f}")
    apart = [row for row in ports if abs(row[5] - mean) > spread]
    for row in sorted(apart, key=lambda row: -abs(row[5] - mean))[:20]:
        lines.append(f"  PORT {row[1]} {row[5]:.1f} ps, {row[5] - mean:+.1f} ps from the mean, over {spread:.1f} ps")
    return lines, len(over) + len(gated) + len(apart)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="one table a corner")
    parser.add_argument("--limit-ps", type=float, default=60.0, help="clock-pin slew limit")
    parser.add_argument("--port-spread-ps", type=float, default=30.0, help="port registers' distance from their mean")
    args = parser.parse_args()

    failed = 0
    for path in args.tables:
        try:
            rows = read_table(path)
        except TableError as error:
            print(f"clock_report: cannot check {error}")
            return 2
        lines, over = summary(rows, args.limit_ps, args.port_spread_ps)
        print("\n".join(lines))
        failed += over
    if failed:
        print(f"clock_report: {failed} clock pins over {args.limit_ps:.0f} ps, behind a gate or apart from the port registers")
        return 1
    print(f"clock_report: every clock pin within {args.limit_ps:.0f} ps, port registers within {args.port_spread_ps:.0f} ps of their mean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
