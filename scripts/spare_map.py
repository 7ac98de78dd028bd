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
from spare_reserve import spare_states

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
    parser.add_argument("--used-from", help="final DEF of a changed layout, whose used spares are marked")
    parser.add_argument("--used-label", default="the change", help="name of that layout in the text")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file, sizes)
    used = None
    if args.used_from:
        changed = design if args.used_from == args.def_file else read_def(args.used_from, sizes)
        states = spare_states(changed)
        used = {name for name, state in states.items() if state[4]}
        missing = [name for name in design.components if SPARE.match(name) and name not in states]
        if missing:
            sys.exit(f"spare_map: {len(missing)} spares of {args.def_file} are not in {args.used_from}, "
                     f"{missing[0]} first")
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
            clusters[int(match.group(1))].append((match.group(2), master, centre, width * height,
                                                  used is not None and name in used))
            continue
        if REGISTER.search(master):
            registers.append((unit_of(name), centre))
        if name.split(".")[0] in near_units:
            unit_cells[name.split(".")[0]].append(centre)
    if not clusters:
        sys.exit(f"spare_map: no spare cells in {args.def_file}")

    middles = {}
    for index, cells in clusters.items():
        xs = [cell[2][0] for cell in cells]
        ys = [cell[2][1] for cell in cells]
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
    kinds_used = collections.Counter()
    area_total = collections.Counter()
    for index in sorted(clusters):
        counts = collections.Counter(cell[0] for cell in clusters[index])
        for kind, master, _, area, taken in clusters[index]:
            kinds_total[(kind, master)] += 1
            kinds_used[(kind, master)] += taken
            area_total[(kind, master)] += area
        units = ", ".join(f"{unit} {count}" for unit, count in within[index].most_common(3))
        x, y = middles[index]
        row = [f"{index:02d}", f"{x:.1f}", f"{y:.1f}", sum(counts.values()),
               " ".join(str(counts[kind]) for kind in KINDS), units]
        if used is not None:
            free = collections.Counter(cell[0] for cell in clusters[index] if not cell[4])
            row[4:4] = [sum(cell[4] for cell in clusters[index]), " ".join(str(free[kind]) for kind in KINDS)]
        rows.append(tuple(row))

    kind_rows = []
    for kind, master in sorted(kinds_total, key=lambda key: (KINDS.index(key[0]), key[1])):
        row = [kind, master.replace("sky130_fd_sc_hd__", ""), kinds_total[(kind, master)],
               f"{area_total[(kind, master)]:.1f}"]
        if used is not None:
            row[3:3] = [kinds_used[(kind, master)], kinds_total[(kind, master)] - kinds_used[(kind, master)]]
        kind_rows.append(tuple(row))
    area = sum(area_total.values())
    total_row = ["total", "", sum(kinds_total.values()), f"{area:.1f}"]
    if used is not None:
        total_row[3:3] = [sum(kinds_used.values()), sum(kinds_total.values()) - sum(kinds_used.values())]
    kind_rows.append(tuple(total_row))

    near_rows = []
    for unit in near_units:
        points = unit_cells.get(unit, [])
        if not points:
            continue
        middle = (sorted(p[0] for p in points)[len(points) // 2], sorted(p[1] for p in points)[len(points) // 2])
        count = sum(1 for m in middles.values() if distance(m, middle) <= reach)
        near_rows.append((unit, f"{middle[0]:.1f}", f"{middle[1]:.1f}", count))

    generated = f".. Generated by scripts/spare_map.py from the final DEF of {args.label}"
    summary = (f"The layout holds {sum(kinds_total.values())} spare cells in {len(clusters)} clusters, "
               f"{area:.0f} um2 of cells with the tie cells.")
    kind_header = ("kind", "cell", "cells", "area um2")
    cluster_header = ("cluster", "x um", "y um", "cells", "by kind", "registers within reach")
    cluster_intro = f"Each cluster is listed with its middle, its cells by kind ({' '.join(KINDS)})"
    if used is not None:
        generated += f", with the used spares read from the final DEF of {args.used_label}"
        summary += (f" Of these, {sum(kinds_used.values())} are used by {args.used_label} and "
                    f"{sum(kinds_total.values()) - sum(kinds_used.values())} are free.")
        kind_header = ("kind", "cell", "cells", "used", "free", "area um2")
        cluster_header = ("cluster", "x um", "y um", "cells", "used", "free by kind", "by kind",
                          "registers within reach")
        cluster_intro += ", its used cells and its free cells by kind"
    out = [
        f"{generated}. Do not edit.",
        "",
        f"{summary} Every register lies within {farthest:.0f} um "
        f"(Manhattan) of a cluster's middle, against a reach of {reach:.0f} um.",
        "",
        table("The spare cells by kind, over all clusters, are the following.", kind_header, kind_rows),
        table(f"Clusters within {reach:.0f} um of the middle (median) of each unit of the planned change are counted below.",
              ("unit", "x um", "y um", "clusters"), near_rows),
        table(f"{cluster_intro} and the three units with most registers within {reach:.0f} um.",
              cluster_header, rows),
    ]
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(out))
    if used is not None:
        print(f"spare_map: {sum(kinds_used.values())} spares used by {args.used_label}")
    print(f"spare_map: {len(clusters)} clusters, {sum(kinds_total.values())} cells, {area:.0f} um2, "
          f"farthest register {farthest:.0f} um, written to {args.out}")


if __name__ == "__main__":
    main()
