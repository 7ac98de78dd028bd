#!/usr/bin/env python3
# ============================================================================
# move_clock_wire.py   deliberate test bug: one clock wire shifted
# ============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("--net", default="clk_root_net")
parser.add_argument("--shift", type=float, default=0.46, help="um along x, one site by default")
args = parser.parse_args()

source = pathlib.Path(args.def_file)
target = pathlib.Path(args.out_file)
if not source.is_file():
    sys.exit(f"FAIL: no {source}")
if target.resolve() == source.resolve():
    sys.exit("FAIL: the copy would overwrite its source")

# The first point of the net's first routed segment moves, so that the
# segment keeps its layer and only its geometry changes.
header = re.compile(r"^\s*- " + re.escape(args.net) + r"(\s|$)")
point = re.compile(r"\(\s*(-?\d+)(\s+-?\d+\s*\))")
units = None
state = "before"
with source.open() as text, target.open("w") as out:
    for line in text:
        if units is None:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if state == "before" and header.match(line):
            state = "net"
        if state == "net" and "+ ROUTED" in line:
            match = point.search(line, line.index("+ ROUTED"))
            x = int(match.group(1)) + round(args.shift * units)
            line = line[:match.start(1)] + str(x) + line[match.end(1):]
            print(f"{args.net}: first routed point moved by {args.shift} um to x {x / units:.3f} in {target}")
            state = "done"
        out.write(line)

if state != "done":
    target.unlink()
    sys.exit(f"FAIL: net {args.net} has no routed wire in {source}")
