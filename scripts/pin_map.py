#!/usr/bin/env python3
# ============================================================================
# pin_map.py   pin and supply strap tables from the final DEF
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import sys

EDGES = ["south", "north", "west", "east"]


def fail(message):
    sys.exit(f"PIN MAP FAIL  {message}")


def read_pins(def_file):
    text = pathlib.Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"no PINS section in {def_file}")

    pins = []
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1).lower()
        use = re.search(r"\+ USE (\w+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not place:
            fail(f"pin {name} is not placed")
        if place.group(3) != "N":
            fail(f"pin {name} has orientation {place.group(3)}, which this script does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, *box in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            x0, y0, x1, y1 = (int(value) for value in box)
            shapes.append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
        pins.append({"name": name, "direction": direction, "use": use.group(1).lower() if use else "signal",
                     "shapes": shapes})
    return die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    touches = [edge for edge, hit in zip(EDGES, [y0 <= die[1], y1 >= die[3], x0 <= die[0], x1 >= die[2]]) if hit]
    return touches[0] if len(touches) == 1 else None


def bit_key(name):
    base, _, index = name.partition("[")
    return base, int(index.rstrip("]")) if index else -1


def signal_tables(die, pins):
    rows = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            fail(f"pin {pin['name']} is not on exactly one die edge")
        layer, x0, y0, x1, y1 = shape
        rows[edge].append((pin["name"], pin["direction"], layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))

    tables = {}
    for edge, found in rows.items():
        along = 3 if edge in ("south", "north") else 4
        found.sort(key=lambda row: (row[along], bit_key(row[0])))
        header = ("port", "dir", "layer", "x (um)", "y (um)", "width x height (um)")
        body = [(name, {"input": "in", "output": "out"}.get(direction, direction), layer, f"{x:.3f}", f"{y:.3f}",
                 f"{width:.3f} x {height:.3f}") for name, direction, layer, x, y, width, height in found]
        tables[edge] = simple_table(header, body)
    return tables, {edge: len(found) for edge, found in rows.items()}


def strap_table(die, pins):
    """Full-width met5 straps of each supply, with the edges they reach."""
    header = ("net", "layer", "straps", "width (um)", "lowest y (um)", "highest y (um)", "pitch (um)", "reach")
    body = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        full = sorted({(layer, y0, y1) for layer, x0, y0, x1, y1 in pin["shapes"]
                       if x0 <= die[0] and x1 >= die[2]}, key=lambda strap: strap[1])
        if not full:
            fail(f"supply {pin['name']} has no strap across the whole die")
        layers = {layer for layer, _, _ in full}
        widths = {round(y1 - y0, 3) for _, y0, y1 in full}
        centres = [(y0 + y1) / 2 for _, y0, y1 in full]
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(steps) > 1:
            fail(f"supply {pin['name']}: straps of several layers, widths or pitches")
        pitch = f"{steps.pop():.2f}" if steps else "-"
        body.append((pin["name"], layers.pop(), str(len(full)), f"{widths.pop():.2f}", f"{centres[0]:.2f}",
                     f"{centres[-1]:.2f}", pitch, "west and east edges"))
    if not body:
        fail("no supply pins")
    return simple_table(header, sorted(body))


def simple_table(header, body):
    widths = [max(len(str(row[column])) for row in [header, *body]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, body), rule])


def replace_block(doc, name, caption, body):
    """Writes a titled table between the block's begin and end comments."""
    text = pathlib.Path(doc).read_text()
    pattern = re.compile(rf"(^\.\. begin generated {re.escape(name)}\n)(.*?)(^\.\. end generated {re.escape(name)}\n)",
                         re.S | re.M)
    if not pattern.search(text):
        fail(f"{doc} has no block '{name}'")
    table = "\n".join(f"   {line}".rstrip() for line in body.rstrip("\n").splitlines())
    block = f".. Written by a script; do not edit by hand.\n\n.. table:: {caption}\n\n{table}\n\n"
    text = pattern.sub(lambda match: match.group(1) + block + match.group(3), text)
    pathlib.Path(doc).write_text(text)


def layout_tag(def_file):
    digest = hashlib.sha256(pathlib.Path(def_file).read_bytes()).hexdigest()
    return f"final.def {digest[:12]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--doc", help="rewrite the generated blocks of this document")
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_file)
    tables, counts = signal_tables(die, pins)
    straps = strap_table(die, pins)
    source = f"scripts/pin_map.py, {layout_tag(arguments.def_file)}"

    if not arguments.doc:
        for edge in EDGES:
            print(f"{edge} edge, {counts[edge]} pins\n{tables[edge]}\n")
        print(straps)
        return
    outline = simple_table(("figure", "value"), [
        ("die", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, origin at the south-west corner"),
        *[(f"signal pins, {edge} edge", str(counts[edge])) for edge in EDGES]])
    replace_block(arguments.doc, "outline", f"Outline ({source})", outline)
    for edge in EDGES:
        replace_block(arguments.doc, f"pins-{edge}", f"{edge.capitalize()} edge pins ({source})", tables[edge])
    replace_block(arguments.doc, "straps", f"Supply straps ({source})", straps)

if __name__ == "__main__":
    main()
