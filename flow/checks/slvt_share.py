#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist and over the whole hierarchy."""

import argparse
import sys

from design_data import CheckError, read_def, read_verilog

LIMIT = 35.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
TILE = "acq_tile"


def count(path, top):
    """Logic cells and SLVT cells of a level, and its instances of the tile."""
    if path.endswith(".def"):
        masters = list(read_def(path).instances.values())
    else:
        modules = read_verilog([path])
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        masters = list(modules[top].instances.values())
    cells = [master for master in masters if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)]
    if not cells:
        raise CheckError(f"{path}: no kit cells")
    slvt = sum(1 for master in cells if master.endswith(SLVT_SUFFIX))
    return len(cells), slvt, sum(1 for master in masters if master == TILE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's netlist or DEF")
    parser.add_argument("--top", required=True, help="the top's netlist or DEF")
    args = parser.parse_args()

    try:
        tile_cells, tile_slvt, _ = count(args.tile, "acq_tile")
        top_cells, top_slvt, tiles = count(args.top, "acq_top")
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    if tiles != 8:
        print(f"FAIL: {args.top} holds {tiles} tiles, expected 8")
        sys.exit(1)

    rows = [
        ("acq_tile", tile_cells, tile_slvt),
        ("acq_top own cells", top_cells, top_slvt),
        (f"hierarchy (top and {tiles} tiles)", top_cells + tiles * tile_cells, top_slvt + tiles * tile_slvt),
    ]
    missed = 0
    for name, cells, slvt in rows:
        share = 100 * slvt / cells
        missed += share > LIMIT
        print(f"SLVT share of {name:<30} {share:5.1f}% ({slvt} of {cells} cells)  "
              f"{LIMIT:.0f}% at most  {'MISS' if share > LIMIT else 'pass'}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
