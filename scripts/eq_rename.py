#!/usr/bin/env python3
"""Give the ECO's spare registers the names of the RTL registers they hold."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("names", help="file of 'spare_instance register_name' lines")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pairs = [line.split() for line in open(args.names) if line.strip() and not line.startswith("#")]
    if not pairs:
        print(f"eq_rename: {args.names} names no register")
        return 2
    for pair in pairs:
        if len(pair) != 2:
            print(f"eq_rename: unreadable line in {args.names}: {' '.join(pair)}")
            return 2
        spare, register = pair
        pattern = re.compile(r"(\s)" + re.escape(spare) + r"(\s*\()")
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            print(f"eq_rename: {spare} is instantiated {count} times in {args.netlist}, expected once")
            return 1
        print(f"eq_rename: {spare} as {register}")
    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
