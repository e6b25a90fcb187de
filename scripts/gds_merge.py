#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' and macros' own layouts in place of their LEF views."""

import argparse
import os
import sys

import klayout.db as db

# Port shapes are drawn on the pin datatype; a copy on the drawing datatype lets the wires of the
# level above connect to them.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
PIN_LAYERS = [68, 69, 70, 71, 72]  # met1 to met5


def parse(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the standard cells and macros")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args(argv)


def main(argv):
    args = parse(argv)
    tech = db.Technology()
    tech.load(os.path.abspath(args.tech))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Every cell but the top and the via cells must come from one of the given layouts.
    known = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        known.update(cell.name for cell in library.each_cell())
    missing = sorted(cell.name for cell in layout.each_cell()
                     if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")
                     and cell.name not in known)
    if missing:
        print(f"gds_merge: no layout for {len(missing)} cells, such as {missing[:5]}", file=sys.stderr)
        return 1

    # MACRO LAYOUTS
    # The DEF reader leaves the SRAMs as their LEF abstracts, so each macro cell is refilled with
    # the whole tree of its own GDS.
    refilled = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.top_cells():
            if not layout.has_cell(source.name) or source.name.startswith("sky130_fd_sc_"):
                continue
            target = layout.cell(source.name)
            if not target.is_leaf():
                continue
            target.clear()
            target.copy_tree(source)
            refilled.append(source.name)

    # PINS
    copied = 0
    for number in PIN_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1

    layout.write(args.out)
    print(f"gds_merge: macros from their own layouts: {', '.join(refilled) or 'none'}")
    print(f"gds_merge: {top.name} with {layout.cells()} cells, {copied} pin shapes copied to datatype "
          f"{DRAWING_DATATYPE}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
