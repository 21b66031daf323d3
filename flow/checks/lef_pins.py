#!/usr/bin/env python3
"""Compare a level's abstract LEF with the DEF it was written from."""

import argparse
import sys

from design_data import CheckError, open_input, read_def, unescape

# Positions are compared to the nearest nanometre of the DEF grid.
TOLERANCE = 0.001


class Abstract:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.directions = {}
        self.uses = {}
        self.shapes = {}           # pin -> [(layer, x0, y0, x1, y1)]
        self.obstruction_layers = set()


def read_abstract(path, name):
    abstract = None
    pin = None
    layer = None
    in_obstruction = False
    with open_input(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                abstract = Abstract(words[1]) if words[1] == name else None
                continue
            if abstract is None:
                continue
            if words[0] == "SIZE" and pin is None:
                abstract.size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                abstract.origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = unescape(words[1])
                abstract.shapes[pin] = []
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    abstract.obstruction_layers.add(layer)
            elif pin and words[0] == "DIRECTION":
                abstract.directions[pin] = words[1].lower()
            elif pin and words[0] == "USE":
                abstract.uses[pin] = words[1].lower()
            elif pin and words[0] == "RECT":
                abstract.shapes[pin].append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "END" and words[1:2] == [name]:
                break
    if abstract is None or abstract.size is None:
        raise CheckError(f"{path}: no macro {name} with a size")
    return abstract


def edge_of(box, size):
    _, x0, y0, x1, y1 = box
    distance = {"west": x0, "east": size[0] - x1, "south": y0, "north": size[1] - y1}
    return min(distance, key=distance.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    misses = []
    try:
        layout = read_def(args.def_file)
        abstract = read_abstract(args.lef, layout.name)
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    # Outline
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    if abs(abstract.size[0] - width) > TOLERANCE or abs(abstract.size[1] - height) > TOLERANCE:
        misses.append(f"size {abstract.size[0]:.3f} x {abstract.size[1]:.3f} um against the die's "
                      f"{width:.3f} x {height:.3f} um")
    print(f"outline: LEF {abstract.size[0]:.3f} x {abstract.size[1]:.3f} um, DEF die {width:.3f} x {height:.3f} um")

    # Signal pins
    supplies = {pin for pin, use in abstract.uses.items() if use in ("power", "ground")}
    signals = set(abstract.shapes) - supplies
    for port in sorted(set(layout.ports) - signals):
        misses.append(f"{port} is in the DEF and not in the LEF")
    for pin in sorted(signals - set(layout.ports)):
        misses.append(f"{pin} is in the LEF and not in the DEF")
    sides = {}
    for port in sorted(signals & set(layout.ports)):
        if abstract.directions.get(port) != layout.ports[port]:
            misses.append(f"{port} is {abstract.directions.get(port)} in the LEF and {layout.ports[port]} in the DEF")
        if port not in layout.pins:
            misses.append(f"{port} has no placed shape in the DEF")
            continue
        layer, x, y = layout.pins[port]
        x, y = x - x0 + abstract.origin[0], y - y0 + abstract.origin[1]
        boxes = abstract.shapes[port]
        if not any(box[0] == layer and box[1] - TOLERANCE <= x <= box[3] + TOLERANCE
                   and box[2] - TOLERANCE <= y <= box[4] + TOLERANCE for box in boxes):
            found = ", ".join(f"{box[0]} ({box[1]:.3f}, {box[2]:.3f})" for box in boxes) or "no shape"
            misses.append(f"{port} is on {layer} at ({x:.3f}, {y:.3f}) in the DEF, and at {found} in the LEF")
            continue
        side = edge_of(boxes[0], abstract.size)
        sides[side] = sides.get(side, 0) + 1
    print("signal pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
          + f", {len(signals)} in the LEF, {len(layout.ports)} in the DEF")

    # Supply pins
    for net, use in (("VDD", "power"), ("VSS", "ground")):
        layers = {box[0] for box in abstract.shapes.get(net, [])}
        if abstract.uses.get(net) != use or not layers:
            misses.append(f"{net} is not a {use} pin with shapes in the LEF")
        elif layers != layout.supply_pin_layers:
            misses.append(f"{net} is on {' '.join(sorted(layers))} in the LEF and on "
                          f"{' '.join(sorted(layout.supply_pin_layers)) or 'no layer'} in the DEF")
        else:
            print(f"{net}: {len(abstract.shapes[net])} shapes on {' '.join(sorted(layers))}")

    # Obstructions
    # Every layer that the layout wires on must be blocked, or the chip's
    # router may cross the block's own wires.
    wired = layout.wire_layers | layout.supply_layers
    open_layers = sorted(wired - abstract.obstruction_layers, key=lambda name: (len(name), name))
    if open_layers:
        misses.append(f"no obstruction on {' '.join(open_layers)}, where the layout has wires")
    print(f"obstructions: {' '.join(sorted(abstract.obstruction_layers, key=lambda name: (len(name), name)))}")

    for miss in misses:
        print(f"MISS: {miss}")
    print(f"{args.lef} against {args.def_file}: {'pass' if not misses else f'{len(misses)} misses'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
