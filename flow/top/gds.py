#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and blocks' own layouts."""

import argparse
import os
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
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's LEF/DEF settings and layer map
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The reader finds LEF files from the DEF's folder, so every path is
    # made absolute.
    lefdef.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell and block layouts
    # The DEF reader draws each cell and block from its LEF pins and
    # obstructions, so every one that a GDS holds is cleared and left for
    # that GDS to fill. The vias stay as the reader drew them. The first GDS
    # to hold a cell fills it, so the kit's cells inside the tile's GDS are
    # not added twice.
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in drawn or cell.is_empty():
            cell.clear()
            cell.ghost_cell = True
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    # Only the design's own tree stays. The kit's unused cells would
    # otherwise stand as extra top cells.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or
                   (cell.is_empty() and cell.cell_index() != top.cell_index()))
    missing = [name for name in empty if name not in args.allow_empty]

    # Pins
    # The DEF reader puts the top's pins on the pin datatype only. They are
    # copied to the drawn datatype, where the deck looks for metal.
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
    print(f"gds: {args.out}, {layout.cells()} cells, {copied} pin shapes copied, "
          f"left empty: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
