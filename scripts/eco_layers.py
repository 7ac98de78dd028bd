#!/usr/bin/env python3
# ============================================================================
# eco_layers.py   per-layer mask comparison of base and ECO GDS
# ============================================================================

import argparse
import collections
import os
import pathlib
import re
import sys
import time

import klayout.db as db

BACK_END = ("li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")


def layer_names(path):
    names = {}
    if not path:
        return names
    text = pathlib.Path(path).read_text()
    for name, layer, datatype in re.findall(r"<name>\s*(\S+)\s+-\s+(\d+)/(\d+)\s*</name>", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"eco_layers: no cell {top_name} in {path}")
    return layout, top


def multiplicity(layout, top):
    # Flat placements of each cell under the top, arrays counted in full
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            count[instance.cell_index] += count[index] * size
    return count


def flat_counts(layout, count):
    shapes = collections.Counter()
    texts = collections.Counter()
    for index, times in count.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            found = cell.shapes(layer)
            if found.is_empty():
                continue
            info = layout.get_info(layer)
            key = (info.layer, info.datatype)
            labels = sum(1 for _ in found.each(db.Shapes.STexts))
            shapes[key] += times * (found.size() - labels)
            texts[key] += times * labels
    return shapes, texts


def flat_texts(layout, top, layer):
    found = collections.Counter()
    if layer is None:
        return found
    for text in db.Texts(top.begin_shapes_rec(layer)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


class Totals(db.TileOutputReceiver):
    def __init__(self):
        self.area = [0, 0, 0]
        self.where = db.Box()

    def put(self, ix, iy, tile, value, dbu, clip):
        for index in range(3):
            self.area[index] += value[index]
        if value[2]:
            self.where += value[3]


def compare(base, eco, layer_base, layer_eco, tile, threads, xor_sink):
    processor = db.TilingProcessor()
    for name, (layout, top), layer in (("a", base, layer_base), ("b", eco, layer_eco)):
        walker = top.begin_shapes_rec(layer)
        walker.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        processor.input(name, walker)
    processor.dbu = base[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    totals = Totals()
    processor.output("o", totals)
    script = "var ma = _tile & a; var mb = _tile & b; var mx = ma ^ mb; "
    if xor_sink is not None:
        processor.output("x", xor_sink)
        script += "_output(x, mx); "
    processor.queue(script + "_output(o, [ma.area, mb.area, mx.area, mx.bbox])")
    processor.execute("eco_layers")
    return totals


def layer_of(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        index = layout.layer(key[0], key[1])
    return index


def table(intro, header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [intro, "", rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser(
        description="Compares two GDS layouts layer by layer (merged shapes, flat XOR in tiles) and fails "
                    "when a layer that must match differs.")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", default="cce")
    parser.add_argument("--layer-names",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "sky130A/libs.tech/klayout/tech/sky130A.lyp"),
                        help="KLayout layer properties of the kit, for the layer names")
    parser.add_argument("--must-match", nargs="+", default=["front-end"],
                        help="layer names (poly), name.purpose (poly.drawing) or L/D (66/20) that must not "
                             "change; front-end stands for every layer but li1 to met5 and their vias")
    parser.add_argument("--only", nargs="+", help="compares these layers (L/D) alone")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--label", default="", help="name of the comparison in the text")
    parser.add_argument("--rst", help="table in reStructuredText")
    parser.add_argument("--tsv", help="table for scripts")
    parser.add_argument("--xor-gds", help="writes the XOR shapes of every changed layer here")
    args = parser.parse_args()

    started = time.time()
    names = layer_names(args.layer_names)
    if not names:
        sys.exit(f"eco_layers: no layer names in {args.layer_names}")
    base = read(args.base, args.top)
    eco = read(args.eco, args.top)
    if abs(base[0].dbu - eco[0].dbu) > 1e-12:
        sys.exit(f"eco_layers: database units differ ({base[0].dbu} against {eco[0].dbu})")
    dbu = base[0].dbu
    loaded = time.time() - started

    keys = set()
    for layout, _ in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    if args.only:
        absent = [item for item in args.only if item not in {f"{key[0]}/{key[1]}" for key in keys}]
        if absent:
            sys.exit(f"eco_layers: {' '.join(absent)} in neither layout")
        keys = [key for key in keys if f"{key[0]}/{key[1]}" in args.only]
    if not keys:
        sys.exit("eco_layers: no layers to compare")

    def name_of(key):
        return names.get(key, "unnamed")

    # Layers that must match. Layers that the kit does not name (three
    # boxes on 14/0 and 15/0 in the top cell) count as front end.
    wanted = set()
    for item in args.must_match:
        if item == "front-end":
            wanted |= {key for key in keys if name_of(key).split(".")[0] not in BACK_END}
        elif re.fullmatch(r"\d+/\d+", item):
            key = tuple(int(part) for part in item.split("/"))
            if key not in keys and not args.only:
                sys.exit(f"eco_layers: {item} in neither layout")
            wanted.add(key)
        else:
            matched = {key for key in keys if item in (name_of(key), name_of(key).split(".")[0])}
            if not matched and item not in names.values() and item not in {n.split(".")[0] for n in names.values()}:
                sys.exit(f"eco_layers: {item} is no layer of the kit")
            wanted |= matched

    counts_base = flat_counts(base[0], multiplicity(*base))
    counts_eco = flat_counts(eco[0], multiplicity(*eco))

    xor_layout = None
    if args.xor_gds:
        xor_layout = db.Layout()
        xor_layout.dbu = dbu
        xor_top = xor_layout.create_cell(f"{args.top}_xor")

    rows = []
    for key in keys:
        layer_started = time.time()
        sink = db.Region() if xor_layout is not None else None
        totals = compare(base, eco, layer_of(base[0], key), layer_of(eco[0], key), args.tile, args.threads, sink)
        texts_differ = 0
        if counts_base[1][key] or counts_eco[1][key]:
            texts_base = flat_texts(base[0], base[1], base[0].find_layer(*key))
            texts_eco = flat_texts(eco[0], eco[1], eco[0].find_layer(*key))
            texts_differ = sum(((texts_base - texts_eco) + (texts_eco - texts_base)).values())
        changed = totals.area[2] > 0 or texts_differ > 0
        if sink is not None and not sink.is_empty():
            xor_top.shapes(xor_layout.layer(key[0], key[1])).insert(sink)
        where = totals.where.to_dtype(dbu) if totals.area[2] else None
        rows.append({
            "layer": f"{key[0]}/{key[1]}",
            "name": name_of(key),
            "shapes_base": counts_base[0][key] + counts_base[1][key],
            "shapes_eco": counts_eco[0][key] + counts_eco[1][key],
            "area_base": totals.area[0] * dbu * dbu,
            "area_eco": totals.area[1] * dbu * dbu,
            "area_xor": totals.area[2] * dbu * dbu,
            "texts_differ": texts_differ,
            "where": (f"{where.left:.1f} {where.bottom:.1f} {where.right:.1f} {where.top:.1f}"
                      if where else "-"),
            "box": totals.where if totals.area[2] else db.Box(),
            "result": "changed" if changed else "same",
            "kept": key in wanted,
            "seconds": time.time() - layer_started,
        })
        print(f"eco_layers: {key[0]}/{key[1]} {name_of(key)} {rows[-1]['result']} "
              f"(XOR {rows[-1]['area_xor']:.3f} um2, {rows[-1]['seconds']:.1f} s)", flush=True)

    if xor_layout is not None:
        xor_layout.write(args.xor_gds)

    elapsed = time.time() - started
    failed = [row for row in rows if row["kept"] and row["result"] == "changed"]
    changed = [row["name"] for row in rows if row["result"] == "changed"]

    if args.tsv:
        columns = ("layer", "name", "shapes_base", "shapes_eco", "area_base", "area_eco", "area_xor",
                   "texts_differ", "where", "result", "kept", "seconds")
        lines = ["\t".join(columns)]
        for row in rows:
            values = []
            for column in columns:
                value = row[column]
                if column.startswith("area"):
                    value = f"{value:.6f}"
                elif column == "seconds":
                    value = f"{value:.1f}"
                elif column == "kept":
                    value = "yes" if value else "no"
                values.append(str(value))
            lines.append("\t".join(values))
        pathlib.Path(args.tsv).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.tsv).write_text("\n".join(lines) + "\n")

    if args.rst:
        table_rows = [(row["layer"], row["name"], row["shapes_base"], row["shapes_eco"],
                       f"{row['area_base']:.3f}", f"{row['area_eco']:.3f}", f"{row['area_xor']:.3f}",
                       row["texts_differ"], "yes" if row["kept"] else "no", row["result"]) for row in rows]
        label = args.label or "the base and the ECO layout"
        summary = (f"Between {label}, {len(changed)} of {len(rows)} layers differ{'s' if len(changed) == 1 else ''}: "
                   f"{', '.join(changed)}."
                   if changed else f"Between {label}, no layer differs.")
        if failed:
            summary += f" Layers that must match but differ: {', '.join(row['name'] for row in failed)}."
        else:
            summary += f" All {sum(1 for row in rows if row['kept'])} layers that must match are the same."
        if changed:
            area = db.Box()
            for row in rows:
                area += row["box"]
            area = area.to_dtype(dbu)
            summary += (f" The differences lie within x {area.left:.1f} to {area.right:.1f} um and "
                        f"y {area.bottom:.1f} to {area.top:.1f} um.")
        out = [
            f".. Generated by scripts/eco_layers.py from the GDS of {label}. Do not edit.",
            "",
            summary,
            "",
            table("Each layer is compared flat, with the shapes of each side merged, and areas are given in um2.",
                  ("GDS", "layer", "shapes base", "shapes ECO", "area base", "area ECO", "XOR area",
                   "texts differ", "must match", "result"), table_rows),
        ]
        pathlib.Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.rst).write_text("\n".join(out))

    print(f"eco_layers: {len(rows)} layers, {len(changed)} changed ({' '.join(changed) or 'none'}), "
          f"read in {loaded:.0f} s, compared in {elapsed - loaded:.0f} s at {args.threads} threads")
    if failed:
        for row in failed:
            print(f"eco_layers: FAIL {row['layer']} {row['name']} must match but differs "
                  f"(XOR {row['area_xor']:.6f} um2 at {row['where']}, texts differ {row['texts_differ']})")
        sys.exit(1)
    print(f"eco_layers: PASS, {sum(1 for row in rows if row['kept'])} layers that must match are the same")


if __name__ == "__main__":
    main()
