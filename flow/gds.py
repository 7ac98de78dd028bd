# ============================================================================
# gds.py   GDS of the routed DEF, with cell and macro layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

# Layers whose pin shapes (datatype 16) are also drawn (datatype 20), so
# that wires of the level above and the rule decks see the metal.
PIN_LAYERS = (67, 68, 69, 70, 71, 72)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", default="cce")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    # The reader takes relative paths from the DEF's folder.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Every instance must have a layout; an empty cell means a missing GDS.
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0]
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout, such as {empty[:5]}")

    copied = 0
    for layer in PIN_LAYERS:
        pin = layout.find_layer(layer, 16)
        if pin is None:
            continue
        drawn = layout.layer(layer, 20)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1

    # No dates in the library and structure headers, so that the same
    # layout gives the same file and its SHA-256 can name it.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out} with {layout.cells()} cells, {copied} pin shapes drawn")


if __name__ == "__main__":
    main()
