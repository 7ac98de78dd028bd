#!/usr/bin/env python3
# ============================================================================
# def_splice.py   routes of the changed nets into the patched DEF
# ============================================================================
# Usage: def_splice.py --base MAP.def --routed ROUTED.def --held LIST --out OUT.def
#                      --changed CHANGED.txt
# Every net named in LIST (the nets held in the route's session) keeps its
# entry from MAP; every other net takes its whole entry, pins and routing,
# from ROUTED, and those whose entry differs from MAP's are listed in
# CHANGED. The two DEFs must hold the same components and the same nets.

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
    parser.add_argument("--held", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    held = []
    with open(args.held) as handle:
        for line in handle:
            if line.strip():
                held.append(line.split("\t")[0].strip())
    if not held:
        sys.exit(f"def_splice: no nets in {args.held}")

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
    missing = [name for name in held if name not in plain]
    if missing:
        sys.exit(f"def_splice: {len(missing)} listed nets not in the DEF, such as {missing[:5]}")
    keep = {plain[name] for name in held}
    replace = set(base_order) - keep

    out = base[:base_start + 1]
    for name in base_order:
        first, last = (routed_entries if name in replace else base_entries)[name]
        source = routed if name in replace else base
        out.extend(source[first:last + 1])
    out.extend(base[base_end:])
    with open(args.out, "w") as handle:
        handle.writelines(out)

    changed = [name for name in base_order if name in replace
               and routed[routed_entries[name][0]:routed_entries[name][1] + 1]
               != base[base_entries[name][0]:base_entries[name][1] + 1]]
    with open(args.changed, "w") as handle:
        handle.writelines(name.replace("\\", "") + "\n" for name in changed)
    print(f"def_splice: {len(changed)} nets changed in {args.routed}, {len(keep)} held nets "
          f"and {len(replace) - len(changed)} others as in {args.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
