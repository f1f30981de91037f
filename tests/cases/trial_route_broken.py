#!/usr/bin/env python3
# Copies a finished cluster trial and breaks its results three ways: the
# wiring of req0_valid removed, a pt_in[5] wire pushed 2 um into the block,
# and the VDD grid reported as cut off.
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
shutil.copytree(source, target)

path = f"{target}/routed.def"
text = open(path).read()
text, unrouted = re.subn(r"(^    - req0_valid \( u_tmu req0_valid \) \( \S+ QN \) \+ USE SIGNAL)\n\s+\+ ROUTED .*?;",
                         r"\1 ;", text, flags=re.S | re.M)
net = re.search(r"^    - pt_in\[5\] .*?;", text, re.S | re.M)
if unrouted != 1 or not net:
    sys.exit("trial_route_broken: req0_valid or pt_in[5] not found in the routed DEF")
# The first horizontal M4 segment of the net ends at the block's pin.
pushed = re.sub(r"(\+ ROUTED|NEW) M4 \( (\d+) (\d+) \) \( (\d+) \* \)",
                lambda match: f"{match.group(1)} M4 ( {match.group(2)} {match.group(3)} ) "
                              f"( {int(match.group(4)) + 2000} * )",
                net.group(0), count=1)
if pushed == net.group(0):
    sys.exit("trial_route_broken: no horizontal M4 segment in pt_in[5]")
text = text[:net.start()] + pushed + text[net.end():]
open(path, "w").write(text)

path = f"{target}/grid.tsv"
grid = open(path).read()
if "VDD\t1" not in grid:
    sys.exit("trial_route_broken: no VDD row in the grid result")
open(path, "w").write(grid.replace("VDD\t1", "VDD\t0"))
