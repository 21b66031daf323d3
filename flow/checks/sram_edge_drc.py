#!/usr/bin/env python3
"""M4 width and spacing at the SRAMs' pin edges, with the kit's abstract set apart."""

import argparse
import sys

import klayout.db as db

M4 = 40
DRAWN = 0
PIN = 251
BAND_UM = 0.5
MIN_WIDTH_UM = 0.044
MIN_SPACE_UM = 0.040


def vertical_pairs(pairs):
    """Edge pairs whose edges both run north-south, as the deck's horizontal rules take them."""
    found = set()
    for pair in pairs.each():
        if pair.first.dx() != 0 or pair.second.dx() != 0:
            continue
        ends = sorted((edge.x1, min(edge.y1, edge.y2), max(edge.y1, edge.y2)) for edge in (pair.first, pair.second))
        found.add(tuple(ends))
    return found


def markers(region, width, space):
    found = {}
    found["width"] = vertical_pairs(region.width_check(width, False, db.Metrics.Projection))
    found["space"] = vertical_pairs(region.space_check(space, False, db.Metrics.Projection))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="SRAM cell names")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    drawn = layout.find_layer(M4, DRAWN)
    pins = layout.find_layer(M4, PIN)
    if drawn is None or pins is None:
        sys.exit(f"FAIL: no M4 shapes in {args.gds}")
    width = round(MIN_WIDTH_UM / dbu)
    space = round(MIN_SPACE_UM / dbu)
    band = round(BAND_UM / dbu)

    # Every SRAM instance: its pins alone, then with the top's M4 around them
    design_total = 0
    kit_total = 0
    instances = 0
    for cell_name in args.cells:
        cell = layout.cell(cell_name)
        if cell is None:
            continue
        for instance in top.each_inst():
            if instance.cell_index != cell.cell_index():
                continue
            instances += 1
            window = instance.bbox().enlarged(band, band)
            sram = db.Region(cell.begin_shapes_rec(pins)).transformed(instance.cplx_trans)
            sram = (sram & db.Region(window)).merged()
            # Wires are taken a band wider than the window, so that no cut
            # at its edge makes a sliver, and markers are kept inside it.
            outer = window.enlarged(band, band)
            wires = db.Region(top.begin_shapes_rec_touching(drawn, outer)) & db.Region(outer)
            alone = markers(sram, width, space)
            merged = markers((sram + wires).merged(), width, space)
            for rule in ("width", "space"):
                merged[rule] = {pair for pair in merged[rule] if all(window.left <= x <= window.right for x, _, _ in pair)}
            # A pin left at its own 24 nm width counts against the top, which
            # must widen every pin with its wire. A gap that the abstract
            # holds by itself is the kit's.
            for rule in ("width", "space"):
                kept = merged[rule] & alone[rule] if rule == "space" else set()
                design = merged[rule] - kept
                kit_total += len(kept)
                design_total += len(design)
                for first, second in sorted(design)[:5]:
                    place = ", ".join(f"x {x * dbu:.3f} y {y0 * dbu:.3f} to {y1 * dbu:.3f}" for x, y0, y1 in (first, second))
                    print(f"design marker, M4 {rule}, {instance.cell.name}: {place}")

    if instances == 0:
        sys.exit(f"FAIL: no instance of {' '.join(args.cells)} in {args.gds}")
    print(f"{instances} SRAMs: {kit_total} markers between shapes of a kit abstract alone, {design_total} where the top's M4 takes part")
    if design_total:
        sys.exit(f"FAIL: {design_total} M4 width or spacing markers at the SRAMs' edges involve the top's own wires")
    print("PASS: the top's M4 keeps the deck's width and spacing at every SRAM edge")


if __name__ == "__main__":
    main()
