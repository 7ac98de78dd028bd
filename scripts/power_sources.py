#!/usr/bin/env python3
# ============================================================================
# power_sources.py   met5 strap ends as sign-off supply feed points
# ============================================================================
"""Print the [power] sources of signoff/cce.toml for a final DEF."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--inset", type=float, default=1.0)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
if not special:
    sys.exit("FAIL: no SPECIALNETS in " + args.def_file)

# Strap segments by net and height
straps = {}
for block in re.split(r"^\s*- ", special.group(0), flags=re.M)[1:]:
    net = block.split()[0]
    for x1, y1, x2, y2 in re.findall(
            r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
        if y2 == "*":
            y2 = y1
        if y1 != y2 or x2 == "*":
            continue
        ends = straps.setdefault(net, {}).setdefault(int(y1), [])
        ends += [int(x1), int(x2)]

# The chip's grid reaches the strip at its west and east edges
west = min(x for rows in straps.values() for ends in rows.values() for x in ends)
east = max(x for rows in straps.values() for ends in rows.values() for x in ends)
inset = args.inset * units
for net in ("VDD", "VSS"):
    points = []
    for y, ends in sorted(straps.get(net, {}).items()):
        for edge, x in ((west, min(ends)), (east, max(ends))):
            if x == edge:
                points.append((x + inset if edge == west else x - inset, y))
    if not points:
        sys.exit(f"FAIL: no met5 strap of {net} reaches the strip's edges")
    print(f"sources.{net} = [")
    for x, y in points:
        print(f'    ["met5", {x / units:.2f}, {y / units:.2f}],')
    print("]")
