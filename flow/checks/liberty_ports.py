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
    parser.add_argument("--layout-counted", help="layout slacks of the ports bounded without clock latency, "
                        "timed with it counted")
    parser.add_argument("--view-counted", help="view slacks of the same ports, timed with the latency counted")
    parser.add_argument("--name", default="view")
    args = parser.parse_args()

    layout = read_slacks(args.layout)
    view = read_slacks(args.view)
    misses = []
    for port in sorted(set(layout) ^ set(view)):
        misses.append(f"{port} is timed on one side only")

    # A port bounded with -ignore_clock_latency is compared as both sides time
    # it with the latency counted, because its Liberty arc to clk always
    # counts the insertion delay. The layout's slack against the bound as
    # constrained is printed beside it.
    if bool(args.layout_counted) != bool(args.view_counted):
        print("FAIL: --layout-counted and --view-counted go together")
        sys.exit(1)
    layout_counted = read_slacks(args.layout_counted) if args.layout_counted else {}
    view_counted = read_slacks(args.view_counted) if args.view_counted else {}
    for port in sorted(set(layout_counted) ^ set(view_counted)):
        misses.append(f"{port} is timed with the latency counted on one side only")
    for port in sorted(set(layout_counted) - set(layout)):
        misses.append(f"{port} is timed with the latency counted but missing from the layout")
    for port in sorted(set(layout_counted) & set(view_counted) & set(layout)):
        for index, check in enumerate(("setup", "hold")):
            figures = (view_counted[port][index], layout_counted[port][index], layout[port][index])
            if all(value is None for value in figures):
                continue
            view_figure, layout_figure, bound_figure = (
                "none" if value is None else f"{value:.2f} ps" for value in figures)
            print(f"{args.name} {port} {check}: {view_figure} in the view and {layout_figure} in the layout "
                  f"with the clock latency counted, {bound_figure} in the layout against its own bound")
    counted = set(layout_counted) & set(view_counted)
    for port in counted:
        layout[port] = layout_counted[port]
        view[port] = view_counted[port]

    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    timed = 0
    for port in sorted(set(layout) & set(view)):
        where = "in the layout with the latency counted" if port in counted else "in the layout"
        for index, check in enumerate(("setup", "hold")):
            expected, got = layout[port][index], view[port][index]
            if expected is None and got is None:
                continue
            if expected is None or got is None:
                misses.append(f"{port} {check}: {expected} {where}, {got} in the view")
                continue
            timed += 1
            difference = got - expected
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > max(ABSOLUTE_PS, RELATIVE * abs(expected)):
                misses.append(f"{port} {check}: {expected:.2f} ps {where}, {got:.2f} ps in the view")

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
