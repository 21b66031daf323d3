#!/usr/bin/env python3
"""M4 horizontal spacing over the whole top GDS and M4 width at the SRAMs' pin edges, with the kit's abstract gaps set apart."""

import argparse
import sys
import time

import klayout.db as db

M4 = 40
DRAWN = 0
PIN = 251
BAND_UM = 0.5
MIN_WIDTH_UM = 0.044
MIN_SPACE_UM = 0.040
INSTANCE_NAME = 1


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


def instance_name(instance):
    name = instance.property(INSTANCE_NAME)
    return str(name) if name is not None else instance.cell.name


def place(pair, dbu):
    return ", ".join(f"x {x * dbu:.3f} y {y0 * dbu:.3f} to {y1 * dbu:.3f}" for x, y0, y1 in pair)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="SRAM cell names")
    parser.add_argument("--blocks", nargs="+", default=["acq_tile"], help="hardened blocks that must hold their layout")
    args = parser.parse_args()
    start = time.monotonic()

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

    # Placed SRAMs and blocks
    placed = {name: [] for name in args.cells + args.blocks}
    for instance in top.each_inst():
        if instance.cell.name in placed:
            placed[instance.cell.name].append(instance)
    problems = [f"no instance of {name}" for name, instances in placed.items() if not instances]
    for name in args.cells:
        cell = layout.cell(name)
        if cell is not None and db.Region(cell.begin_shapes_rec(pins)).is_empty():
            problems.append(f"{name} holds no M4 pin shapes")
    for name in args.blocks:
        cell = layout.cell(name)
        if cell is not None and db.Region(cell.begin_shapes_rec(drawn)).is_empty():
            problems.append(f"{name} holds no M4")
    if problems:
        sys.exit(f"FAIL: {args.gds}: {', '.join(problems)}")

    # SRAM edges, width and spacing
    # Each SRAM's pins are checked alone and then with the top's M4 around
    # them. A pin left at its own 24 nm width counts against the top, which
    # must widen every pin with its wire. A gap that the abstract holds by
    # itself is the kit's.
    sram_gaps = set()
    edge_width = []
    for name in args.cells:
        cell = layout.cell(name)
        for instance in placed[name]:
            window = instance.bbox().enlarged(band, band)
            sram = db.Region(cell.begin_shapes_rec(pins)).transformed(instance.cplx_trans).merged()
            # Wires are taken a band wider than the window, so that no cut
            # at its edge makes a sliver, and markers are kept inside it.
            outer = window.enlarged(band, band)
            wires = db.Region(top.begin_shapes_rec_touching(drawn, outer)) & db.Region(outer)
            alone = markers(sram, width, space)
            merged = markers((sram + wires).merged(), width, space)
            sram_gaps |= alone["space"]
            for pair in sorted(merged["width"]):
                if all(window.left <= x <= window.right for x, _, _ in pair):
                    edge_width.append((instance_name(instance), pair))

    # Whole die, spacing
    # The SRAMs have no layout, so their LEF pins stand in for their M4, as
    # sign-off's deck reads them. They are copied into the SRAM cells on a
    # scratch layer beside the drawn M4 of the top, the tiles and the vias.
    metal = layout.layer()
    layout.copy_layer(drawn, metal)
    for name in args.cells:
        cell = layout.cell(name)
        cell.shapes(metal).insert(db.Region(cell.begin_shapes_rec(pins)))
    store = db.DeepShapeStore()
    store.threads = 4
    die = db.Region(top.begin_shapes_rec(metal), store)
    die_markers = vertical_pairs(die.space_check(space, False, db.Metrics.Projection).flatten())
    kept = die_markers & sram_gaps
    elsewhere = sorted(die_markers - sram_gaps)

    # Where each marker lies
    boxes = [(instance_name(instance), instance.bbox()) for instances in placed.values() for instance in instances]

    def owner(pair):
        x = (pair[0][0] + pair[1][0]) // 2
        y = (max(pair[0][1], pair[1][1]) + min(pair[0][2], pair[1][2])) // 2
        point = db.Point(x, y)
        inside = [name for name, box in boxes if box.contains(point)]
        beside = [name for name, box in boxes if box.enlarged(band, band).contains(point)]
        if inside:
            return f"in {inside[0]}"
        if beside:
            return f"beside {beside[0]}"
        return "in the top's own area"

    seconds = time.monotonic() - start
    print(f"{sum(len(placed[name]) for name in args.cells)} SRAMs and "
          f"{sum(len(placed[name]) for name in args.blocks)} blocks checked in {seconds:.0f} s")
    print(f"M4.S.2 gaps of the SRAM abstracts alone, set apart: {len(kept)} "
          f"({len(sram_gaps)} in the abstracts, {len(sram_gaps - die_markers)} of them changed by the top's M4)")
    print(f"M4.S.2 markers elsewhere on the die: {len(elsewhere)}")
    for pair in elsewhere[:5]:
        print(f"  M4 space {owner(pair)}: {place(pair, dbu)}")
    print(f"M4 width markers at the SRAM edges: {len(edge_width)}")
    for name, pair in edge_width[:5]:
        print(f"  M4 width at {name}: {place(pair, dbu)}")

    if elsewhere or edge_width:
        sys.exit(f"FAIL: {len(elsewhere)} M4.S.2 markers outside the SRAM abstracts' own gaps, "
                 f"{len(edge_width)} M4 width markers at the SRAM edges")
    print("PASS: M4 keeps the deck's horizontal spacing over the whole die and its width at every SRAM edge")


if __name__ == "__main__":
    main()
