#!/usr/bin/env python3
# ============================================================================
# move_cell.py   deliberate test bug: one base cell moved or resized
# ============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--cell", required=True, help="instance name as the DEF writes it")
parser.add_argument("--shift", type=float, default=0.46, help="um along x; 0 resizes instead")
parser.add_argument("--master", help="new master for a resize")
args = parser.parse_args()

# Run on sign-off's copy of the project only, never on the real build.
path = pathlib.Path(args.def_file)
if path.is_absolute() or not path.is_file():
    sys.exit(f"FAIL: {path} is not a DEF under the project's copy")

text = path.read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
pattern = re.compile(r"^(\s*- " + re.escape(args.cell) + r" )(\S+)( \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"FAIL: cell {args.cell} not found in {path}")
if args.master:
    text = text[:match.start(2)] + args.master + text[match.end(2):]
    print(f"{args.cell} resized from {match.group(2)} to {args.master} in {path}")
else:
    x = int(match.group(4)) + round(args.shift * units)
    text = text[:match.start(4)] + str(x) + text[match.end(4):]
    print(f"{args.cell} moved by {args.shift} um to x {x / units:.3f} in {path}")
path.write_text(text)
