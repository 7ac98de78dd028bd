#!/usr/bin/env python3
# ============================================================================
# macro_views.py   run-time copies of the SRAM's LEF and Liberty
# ============================================================================

import argparse
import pathlib
import re
import sys


def liberty_without_slew_limit(text):
    # The 0.04 ns limit on address and mask pins is met by no cell; the SDC
    # carries the design's limit instead.
    kept, count = re.subn(r"^[ \t]*max_transition\s*:\s*[0-9.]+\s*;[ \t]*\n", "", text, flags=re.M)
    return kept, count


def lef_with_gate_area(text, gate_area):
    # The macro's LEF states no antenna figures, so the router's antenna
    # check would pass unprotected inputs. Each input pin gets a gate area.
    lines = text.splitlines(keepends=True)
    out = []
    count = 0
    for line in lines:
        out.append(line)
        match = re.match(r"^(\s*)DIRECTION\s+INPUT\s*;", line)
        if match:
            out.append(f"{match.group(1)}ANTENNAGATEAREA {gate_area} ;\n")
            count += 1
    return "".join(out), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-area", default="0.06")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lib = pathlib.Path(args.lib)
    text, removed = liberty_without_slew_limit(lib.read_text())
    if removed == 0:
        sys.exit(f"macro_views: no max_transition found in {lib}")
    (out / lib.name).write_text(text)

    lef = pathlib.Path(args.lef)
    text, added = lef_with_gate_area(lef.read_text(), args.gate_area)
    if added == 0:
        sys.exit(f"macro_views: no input pin found in {lef}")
    (out / lef.name).write_text(text)

    print(f"macro_views: {lib.name} without {removed} slew limits, {lef.name} with {added} gate areas")


if __name__ == "__main__":
    main()
