#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc", help="effective SDC of one sign-off timing session")
args = parser.parse_args()

try:
    text = open(args.sdc).read()
except OSError as error:
    sys.exit(f"budget_reference: cannot read {args.sdc}: {error.strerror}")

# Every port delay counts from the same pin, given as -reference_pin [get_pins {NAME}]
pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text))
delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
if not delays:
    sys.exit(f"budget_reference: {args.sdc} sets no port delay")
referenced = len(re.findall(r"^set_(?:input|output)_delay .*-reference_pin ", text, re.M))
if referenced != delays:
    sys.exit(f"budget_reference: {delays - referenced} of {delays} port delays in {args.sdc} have no reference pin")
if len(pins) != 1:
    sys.exit(f"budget_reference: {args.sdc} names {len(pins)} reference pins, expected 1")
print(pins.pop())
