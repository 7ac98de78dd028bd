#!/usr/bin/env python3
# ============================================================================
# def_splice.py   routes of the changed nets into the patched DEF
# ============================================================================
# Usage: def_splice.py --base MAP.def --routed ROUTED.def --nets LIST --out OUT.def
# Every net named in LIST (first column) takes its whole entry, pins and
# routing, from ROUTED; every other line of MAP is copied unchanged. The
# two DEFs must hold the same components and the same set of nets.

import argparse
import sys


def net_entries(lines, path):
    """Index range and text of each net entry in the NETS section."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"def_splice: no NETS section in {path}")
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        stripped = line.lstrip()
        if stripped.startswith("- "):
            name = stripped[2:].split()[0]
            current = [index, index]
            entries[name] = current
            order.append(name)
        elif current is None:
            sys.exit(f"def_splice: line {index + 1} of {path} is outside a net entry")
        if current is not None:
            current[1] = index
            if line.rstrip().endswith(";"):
                current = None
    if current is not None:
        sys.exit(f"def_splice: unterminated net entry in {path}")
    return start, end, entries, order


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        return None
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    wanted = []
    with open(args.nets) as handle:
        for line in handle:
            if line.strip():
                wanted.append(line.split("\t")[0].strip())
    if not wanted:
        sys.exit(f"def_splice: no nets in {args.nets}")

    # Cells and pins must be those of the patched DEF: the route moves none.
    for name in ("COMPONENTS", "PINS"):
        if section(base, name) != section(routed, name):
            sys.exit(f"def_splice: {name} of {args.routed} differ from {args.base}")

    base_start, base_end, base_entries, base_order = net_entries(base, args.base)
    _, _, routed_entries, routed_order = net_entries(routed, args.routed)
    if set(base_order) != set(routed_order):
        extra = sorted(set(routed_order) ^ set(base_order))[:5]
        sys.exit(f"def_splice: the two DEFs hold different nets, such as {extra}")

    # DEF names escape brackets; the list has plain names.
    plain = {name.replace("\\", ""): name for name in base_order}
    missing = [name for name in wanted if name not in plain]
    if missing:
        sys.exit(f"def_splice: {len(missing)} listed nets not in the DEF, such as {missing[:5]}")
    replace = {plain[name] for name in wanted}

    out = base[:base_start + 1]
    for name in base_order:
        first, last = (routed_entries if name in replace else base_entries)[name]
        source = routed if name in replace else base
        out.extend(source[first:last + 1])
    out.extend(base[base_end:])
    with open(args.out, "w") as handle:
        handle.writelines(out)

    print(f"def_splice: {len(replace)} net entries from {args.routed}, "
          f"{len(base_order) - len(replace)} unchanged from {args.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
