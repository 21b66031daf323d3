#!/usr/bin/env python3
"""Compare the placed top's edge pins with the order in the pin-order files."""

import argparse
import sys

from design_data import CheckError, read_def

# Edge, sort key along it and the file that orders it
EDGES = (
    ("west", lambda pin: -pin[1][2], "north to south"),
    ("south", lambda pin: pin[1][1], "west to east"),
)


def read_order(path):
    with open(path) as text:
        names = [line.split("#")[0].strip() for line in text]
    names = [name for name in names if name and not name.startswith("[")]
    if not names:
        raise CheckError(f"{path}: no ports listed")
    return names


def on_edge(place, die, edge, margin=0.5):
    _, x, y = place
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return distance[edge] <= margin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--west", default="pins/acq_top.west.txt")
    parser.add_argument("--south", default="pins/acq_top.south.txt")
    args = parser.parse_args()

    missed = 0
    try:
        layout = read_def(args.def_file)
        for edge, key, direction in EDGES:
            path = getattr(args, edge)
            listed = read_order(path)
            placed = [port for port, _ in sorted(((port, place) for port, place in layout.pins.items()
                                                  if on_edge(place, layout.die, edge)), key=key)]
            if placed == listed:
                print(f"{edge} edge: {len(placed)} pins {direction} in the order of {path}  pass")
                continue
            missed += 1
            first = next((index for index, (got, want) in enumerate(zip(placed, listed)) if got != want),
                         min(len(placed), len(listed)))
            got = placed[first] if first < len(placed) else "nothing"
            want = listed[first] if first < len(listed) else "nothing"
            print(f"{edge} edge: {len(placed)} pins against {len(listed)} listed, position {first + 1} "
                  f"holds {got} where {path} has {want}  MISS")
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
