#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Routed layout, with the cells as the LEF draws them
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [args.tech_lef] + args.lef
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts
    # The DEF reader draws each cell from its LEF pins and obstructions, so
    # those shapes are cleared and the cell is left for the kit's GDS to fill.
    # The vias stay as the reader drew them.
    kit_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
    used = [layout.cell(index) for index in top.called_cells() if layout.cell(index).name in kit_cells]
    for cell in used:
        cell.clear()
        cell.ghost_cell = True
    for path in args.gds:
        layout.read(path)

    # Only the design's own tree stays. The kit's unused cells would
    # otherwise stand as extra top cells.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    missing = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())

    # Pins
    # The DEF reader puts the design's pins on the pin datatype only. They
    # are copied to the drawn datatype, where the deck looks for metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1

    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing)}")
    layout.write(args.out)
    print(f"gds: {args.out}, {len(used)} cells from the kit, {copied} pin shapes copied")


if __name__ == "__main__":
    main()
