#!/usr/bin/env python3
# ============================================================================
# base_check.py   base layout's files against the released SHA-256
# ============================================================================
# Usage: base_check.py DIGESTS FOLDER [FILE]
# With FILE, only that entry is compared; without, every entry in order.
# Exit 1 at the first file that is missing or differs.

import hashlib
import pathlib
import sys


def read_digests(path):
    entries = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"base_check: unreadable line in {path}: {line}")
        entries.append((fields[1], fields[0]))
    if not entries:
        sys.exit(f"base_check: no entries in {path}")
    return entries


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: base_check.py DIGESTS FOLDER [FILE]")
    entries = read_digests(sys.argv[1])
    folder = pathlib.Path(sys.argv[2])
    if len(sys.argv) == 4:
        entries = [entry for entry in entries if entry[0] == sys.argv[3]]
        if not entries:
            sys.exit(f"base_check: {sys.argv[3]} is not in {sys.argv[1]}")

    for name, expected in entries:
        path = folder / name
        if not path.is_file():
            print(f"FAIL  base: {path} is missing")
            return 1
        found = hashlib.sha256(path.read_bytes()).hexdigest()
        if found != expected:
            print(f"FAIL  base: {path} differs from the released file (first difference)")
            print(f"      SHA-256 {found}, released {expected}")
            return 1
        print(f"pass  base: {name} {found[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
