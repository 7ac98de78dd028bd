#!/usr/bin/env python3
# ============================================================================
# spare_map.py   map of the spare cell clusters from a final DEF
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

from defread import read_def, read_lef_sizes

SPARE = re.compile(r"^spare_c(\d+)_([a-z]+)(\d+)$")
KINDS = ("dff", "inv", "nand", "nor", "aoi", "oai", "ao", "xor", "mux", "buf", "bufx", "dly", "diode", "tie")
REGISTER = re.compile(r"__s?df")


def setting(path, name):
    match = re.search(rf"^set\s+{name}\s+(\S+)", pathlib.Path(path).read_text(), re.M)
    if not match:
        sys.exit(f"spare_map: no {name} in {path}")
    return float(match.group(1))


def unit_of(name):
    match = re.match(r"(g_\w+\[\d+\])\.(\w+)", name)
    if match:
        return re.sub(r"\[\d+\]", "[*]", f"{match.group(1)}.{match.group(2)}")
    return name.split(".")[0]


def table(intro, header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [intro, "", rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description="Writes the table of spare cell clusters of a final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the areas")
    parser.add_argument("--settings", default="flow/settings/spares.tcl")
    parser.add_argument("--label", required=True, help="name of the layout in the text")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file, sizes)
    reach = setting(args.settings, "spare_reach")
    near_units = re.search(r"^set\s+spare_near_units\s+\{([^}]*)\}", pathlib.Path(args.settings).read_text(), re.M)
    near_units = near_units.group(1).split() if near_units else []

    clusters = collections.defaultdict(list)
    registers = []
    unit_cells = collections.defaultdict(list)
    for name, component in design.components.items():
        if component["x"] is None:
            continue
        master = component["master"]
        width, height = component["w"], component["h"]
        centre = (component["x"] + width / 2, component["y"] + height / 2)
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append((match.group(2), master, centre, width * height))
            continue
        if REGISTER.search(master):
            registers.append((unit_of(name), centre))
        if name.split(".")[0] in near_units:
            unit_cells[name.split(".")[0]].append(centre)
    if not clusters:
        sys.exit(f"spare_map: no spare cells in {args.def_file}")

    middles = {}
    for index, cells in clusters.items():
        xs = [centre[0] for _, _, centre, _ in cells]
        ys = [centre[1] for _, _, centre, _ in cells]
        middles[index] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Registers within reach of each cluster, by unit
    within = collections.defaultdict(collections.Counter)
    farthest = 0.0
    for unit, centre in registers:
        nearest = min(middles, key=lambda index: distance(middles[index], centre))
        farthest = max(farthest, distance(middles[nearest], centre))
        for index, middle in middles.items():
            if distance(middle, centre) <= reach:
                within[index][unit] += 1

    rows = []
    kinds_total = collections.Counter()
    area_total = collections.Counter()
    for index in sorted(clusters):
        counts = collections.Counter(kind for kind, _, _, _ in clusters[index])
        for kind, master, _, area in clusters[index]:
            kinds_total[(kind, master)] += 1
            area_total[(kind, master)] += area
        units = ", ".join(f"{unit} {count}" for unit, count in within[index].most_common(3))
        x, y = middles[index]
        rows.append((f"{index:02d}", f"{x:.1f}", f"{y:.1f}", sum(counts.values()),
                     " ".join(str(counts[kind]) for kind in KINDS), units))

    kind_rows = [(kind, master.replace("sky130_fd_sc_hd__", ""), kinds_total[(kind, master)],
                  f"{area_total[(kind, master)]:.1f}")
                 for kind, master in sorted(kinds_total, key=lambda key: (KINDS.index(key[0]), key[1]))]
    area = sum(area_total.values())
    kind_rows.append(("total", "", sum(kinds_total.values()), f"{area:.1f}"))

    near_rows = []
    for unit in near_units:
        points = unit_cells.get(unit, [])
        if not points:
            continue
        middle = (sorted(p[0] for p in points)[len(points) // 2], sorted(p[1] for p in points)[len(points) // 2])
        count = sum(1 for m in middles.values() if distance(m, middle) <= reach)
        near_rows.append((unit, f"{middle[0]:.1f}", f"{middle[1]:.1f}", count))

    out = [
        f".. Generated by scripts/spare_map.py from the final DEF of {args.label}. Do not edit.",
        "",
        f"The layout holds {sum(kinds_total.values())} spare cells in {len(clusters)} clusters, "
        f"{area:.0f} um2 of cells with the tie cells. Every register lies within {farthest:.0f} um "
        f"(Manhattan) of a cluster's middle, against a reach of {reach:.0f} um.",
        "",
        table("The spare cells by kind, over all clusters, are the following.",
              ("kind", "cell", "cells", "area um2"), kind_rows),
        table(f"Clusters within {reach:.0f} um of the middle (median) of each unit of the planned change are counted below.",
              ("unit", "x um", "y um", "clusters"), near_rows),
        table(f"Each cluster is listed with its middle, its cells by kind ({' '.join(KINDS)}) and the three units "
              f"with most registers within {reach:.0f} um.",
              ("cluster", "x um", "y um", "cells", "by kind", "registers within reach"), rows),
    ]
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(out))
    print(f"spare_map: {len(clusters)} clusters, {sum(kinds_total.values())} cells, {area:.0f} um2, "
          f"farthest register {farthest:.0f} um, written to {args.out}")


if __name__ == "__main__":
    main()
