#!/usr/bin/env python3
"""Share a tile's cell powers out over its M5 supply straps, for the top's drop check."""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def supply_straps(lef_path, macro):
    with open(lef_path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}", text, re.M | re.S).group(1)
    straps = {}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN\s+{net}\b(.*?)^\s*END\s+{net}", body, re.M | re.S).group(1)
        boxes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin, re.S):
            if layer != "M5":
                continue
            for x0, y0, x1, y1 in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", rects):
                boxes.append((float(x0), float(y0), float(x1), float(y1)))
        straps[net] = sorted(boxes)
    return straps


def placed_cells(def_path):
    cells = {}
    with open(def_path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    place = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
    for entry in section.split(";"):
        found = place.search(entry)
        if found:
            name, master, x, y, orient = found.groups()
            cells[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orient)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the tile's placed or routed DEF")
    parser.add_argument("--macro-lef", required=True, help="the tile's abstract, which holds its supply pins")
    parser.add_argument("--macro", default="acq_tile")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--power", required=True, help="instances.tsv of the tile's own power run")
    parser.add_argument("--bin", type=float, default=2.16, help="height of a piece of strap, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    straps = supply_straps(args.macro_lef, args.macro)
    cells = placed_cells(args.def_path)

    # Cell power, placed
    total = 0.0
    points = []
    missing = []
    with open(args.power) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power = float(row["total_w"])
            if power <= 0.0:
                continue
            total += power
            if row["instance"] not in cells:
                missing.append(row["instance"])
                continue
            master, x, y, _ = cells[row["instance"]]
            width, height = sizes[master]
            points.append((x + width / 2, y + height / 2, power))
    if missing:
        sys.exit(f"tile_currents: {len(missing)} powered cells are not in {args.def_path}, such as {missing[0]}")

    # Each cell's current reaches the two straps beside it along its rails,
    # shared in inverse proportion to the distance. A cell outside the
    # outermost straps feeds the nearest one alone.
    rows = []
    for net, boxes in straps.items():
        centres = [(x0 + x1) / 2 for x0, _, x1, _ in boxes]
        pieces = defaultdict(lambda: [0.0, 0.0])
        for x, y, power in points:
            right = bisect.bisect_left(centres, x)
            if right == 0:
                shares = [(0, 1.0)]
            elif right == len(centres):
                shares = [(right - 1, 1.0)]
            else:
                left_share = (centres[right] - x) / (centres[right] - centres[right - 1])
                shares = [(right - 1, left_share), (right, 1.0 - left_share)]
            for strap, share in shares:
                piece = pieces[strap, int(y // args.bin)]
                piece[0] += power * share
                piece[1] += power * share * y
        for (strap, index), (power, moment) in sorted(pieces.items()):
            _, y0, _, y1 = boxes[strap]
            y = min(max(moment / power, y0), y1)
            rows.append((net, strap, index, centres[strap], y, power))

    with open(args.out, "w") as out:
        out.write("net\tstrap\tpiece\tx_um\ty_um\tpower_w\n")
        for net, strap, index, x, y, power in rows:
            out.write(f"{net}\t{strap}\t{index}\t{x:.3f}\t{y:.3f}\t{power:.6e}\n")
    for net in straps:
        shared = sum(row[5] for row in rows if row[0] == net)
        pieces = sum(1 for row in rows if row[0] == net)
        print(f"tile_currents: {net} {len(straps[net])} straps, {pieces} pieces, "
              f"{shared * 1e3:.3f} mW of {total * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
