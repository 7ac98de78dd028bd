#!/usr/bin/env python3
# ============================================================================
# move_pin.py   deliberate test bug: one pin shifted in a DEF
# ============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pin", default="rst_n")
parser.add_argument("--shift", type=float, default=5.0, help="um along x")
args = parser.parse_args()

# Run on sign-off's copy of the project only, never on the real build.
path = pathlib.Path(args.def_file)
if path.is_absolute() or not path.is_file():
    sys.exit(f"FAIL: {path} is not a DEF under the project's copy")

text = path.read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
pattern = re.compile(r"(^\s*- " + re.escape(args.pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))",
                     re.S | re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"FAIL: pin {args.pin} not found in {path}")
x = int(match.group(2)) + round(args.shift * units)
path.write_text(text[:match.start(2)] + str(x) + text[match.end(2):])
print(f"{args.pin} moved by {args.shift} um to x {x / units:.3f} in {path}")
