#!/usr/bin/env python3
"""Compare the port slacks of a Liberty view with those of the routed layout."""

import argparse
import sys

# A view's slack may differ from the layout's by 1% or by 0.5 ps, whichever is larger.
RELATIVE = 0.01
ABSOLUTE_PS = 0.5


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) == 3:
                    slacks[words[0]] = tuple(None if word == "none" else float(word) for word in words[1:])
    except OSError as error:
        print(f"FAIL: {path}: {error.strerror}")
        sys.exit(1)
    if not slacks:
        print(f"FAIL: {path}: no port slacks")
        sys.exit(1)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="port slacks of the routed layout")
    parser.add_argument("--view", required=True, help="port slacks of the Liberty view")
    parser.add_argument("--name", default="view")
    args = parser.parse_args()

    layout = read_slacks(args.layout)
    view = read_slacks(args.view)
    misses = []
    for port in sorted(set(layout) ^ set(view)):
        misses.append(f"{port} is timed on one side only")

    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    timed = 0
    for port in sorted(set(layout) & set(view)):
        for index, check in enumerate(("setup", "hold")):
            expected, got = layout[port][index], view[port][index]
            if expected is None and got is None:
                continue
            if expected is None or got is None:
                misses.append(f"{port} {check}: {expected} in the layout, {got} in the view")
                continue
            timed += 1
            difference = got - expected
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > max(ABSOLUTE_PS, RELATIVE * abs(expected)):
                misses.append(f"{port} {check}: {expected:.2f} ps in the layout, {got:.2f} ps in the view")

    for check, (difference, port) in worst.items():
        print(f"{args.name} {check}: largest difference {difference:+.2f} ps" + (f" at {port}" if port else ""))
    for miss in misses[:20]:
        print(f"MISS: {miss}")
    if len(misses) > 20:
        print(f"MISS: {len(misses) - 20} more")
    print(f"{args.name}: {timed} port slacks compared, {len(misses)} outside 1% or 0.5 ps  "
          + ("pass" if not misses else "MISS"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
