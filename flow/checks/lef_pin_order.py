#!/usr/bin/env python3
"""Compare the top's LEF pins on its west and south edges with the pin-order files."""

import argparse
import sys

from design_data import CheckError
from lef_pins import edge_of, read_abstract
from pin_order import read_order

# Edge, sort key along it and the order of the file
EDGES = (
    ("west", lambda box: -(box[2] + box[4]), "north to south"),
    ("south", lambda box: box[1] + box[3], "west to east"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="acq_top")
    parser.add_argument("--west", default="pins/acq_top.west.txt")
    parser.add_argument("--south", default="pins/acq_top.south.txt")
    args = parser.parse_args()

    missed = 0
    try:
        abstract = read_abstract(args.lef, args.macro)
        signals = {pin: boxes[0] for pin, boxes in abstract.shapes.items()
                   if boxes and abstract.uses.get(pin, "signal") not in ("power", "ground")}
        for edge, key, direction in EDGES:
            path = getattr(args, edge)
            listed = read_order(path)
            placed = sorted((pin for pin, box in signals.items() if edge_of(box, abstract.size) == edge),
                            key=lambda pin: key(signals[pin]))
            if placed == listed:
                print(f"{edge} edge: {len(placed)} LEF pins {direction} in the order of {path}  pass")
                continue
            missed += 1
            first = next((index for index, (got, want) in enumerate(zip(placed, listed)) if got != want),
                         min(len(placed), len(listed)))
            got = placed[first] if first < len(placed) else "nothing"
            want = listed[first] if first < len(listed) else "nothing"
            print(f"{edge} edge: {len(placed)} LEF pins against {len(listed)} listed, position {first + 1} "
                  f"holds {got} where {path} has {want}  MISS")
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
