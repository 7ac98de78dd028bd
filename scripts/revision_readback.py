#!/usr/bin/env python3
# ============================================================================
# revision_readback.py   ID revision read from the revision tie cells
# ============================================================================
# Usage: revision_readback.py --netlist final.v [--expect 0x0002]
# Each bit of the ID's revision field is one tie cell whose HI or LO pin
# is wired (u_regs.g_revision[i].u_bit); the pin in use gives the bit.

import argparse
import re
import sys

BLOCK = 0x0CCE
PATTERN = re.compile(r"^\s*(\S+)\s+\\u_regs\.g_revision\[(\d+)\]\.u_bit\.\S+\s+\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", help="revision the netlist must hold, such as 0x0002")
    args = parser.parse_args()

    text = open(args.netlist).read()
    bits = {}
    for master, index, pins in PATTERN.findall(text):
        wired = set(re.findall(r"\.(HI|LO)\(\s*[^)\s]+\s*\)", pins))
        if len(wired) != 1:
            sys.exit(f"FAIL  revision bit {index}: {master} has {sorted(wired) or 'no'} tie pins wired")
        if int(index) in bits:
            sys.exit(f"FAIL  revision bit {index}: more than one tie cell")
        bits[int(index)] = 1 if wired == {"HI"} else 0
    if sorted(bits) != list(range(16)):
        sys.exit(f"FAIL  revision: tie cells for bits {sorted(bits)}, not 0 to 15")

    revision = sum(value << index for index, value in bits.items())
    value = (BLOCK << 16) | revision
    print(f"ID read back from the revision ties: 0x{value:08X} (revision 0x{revision:04X})")
    if args.expect is not None and revision != int(args.expect, 0):
        print(f"FAIL  revision 0x{revision:04X}, expected {args.expect}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
