#!/usr/bin/env python3
# ============================================================================
# count_cells.py   cell counts of a flat gate netlist
# ============================================================================

import argparse
import collections
import re
import sys

KINDS = (
    ("macro",       r"^sky130_sram_"),
    ("clock gate",  r"__sdlclkp_"),
    ("scan flop",   r"__sdf"),
    ("flop",        r"__df"),
    ("latch",       r"__dl[xr]"),
    ("tie",         r"__conb_"),
    ("buffer",      r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)"),
    ("inverter",    r"__(inv|clkinv)"),
    ("tap or fill", r"__(tapvpwrvgnd|fill|decap|diode)"),
    ("logic",       r"."),
)


def count(netlist):
    cells = collections.Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = count(args.netlist)
    if not cells:
        sys.exit(f"count_cells: no cells in {args.netlist}")
    kinds = collections.Counter()
    for name, number in cells.items():
        for kind, rule in KINDS:
            if re.search(rule, name):
                kinds[kind] += number
                break

    print(f"{'kind':<12} {'cells':>8}")
    for kind, _ in KINDS:
        print(f"{kind:<12} {kinds[kind]:>8}")
    print(f"{'total':<12} {sum(kinds.values()):>8}")
    print(f"{'no buffers':<12} {sum(kinds.values()) - kinds['buffer'] - kinds['tie']:>8}")


if __name__ == "__main__":
    main()
