#!/usr/bin/env python3
"""Place the top's pins from the pin-order files, in bands found from the macros."""

import argparse
import re

WEST_LAYER = "M4"
SOUTH_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_LENGTH = 0.24
EDGE_KEEPOUT = 5.0
# Each bus keeps its pins 1.08 um apart (four rows) in the middle of its half
# of the edge, so that its port registers and their clock leaves stay close
# together. clk and rst_n sit on the spine's centre line.
PIN_PITCH = 1.08
RAMS = ("fakeram_256x64", "fakeram7_256x32")
TILE = "acq_tile"


def read_def(path):
    """Die box, track grids, port names and macro boxes of a DEF, in microns."""
    units = 1000
    die = None
    tracks = {}
    ports = set()
    macros = []
    sizes = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "TRACKS":
                tracks[(words[1], words[-2])] = (int(words[2]) / units, int(words[6]) / units)
            elif words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                statement += words
                if words[-1] != ";":
                    continue
                if section == "PINS" and statement[0] == "-":
                    ports.add(statement[1].replace("\\", ""))
                elif section == "COMPONENTS" and statement[0] == "-" and statement[2] in RAMS + (TILE,):
                    at = statement.index("(")
                    x, y = int(statement[at + 1]) / units, int(statement[at + 2]) / units
                    macros.append((statement[2], x, y, statement[at + 4]))
                statement = []
    if die is None:
        raise SystemExit(f"{path}: no die area")
    return die, tracks, ports, macros


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_order(path):
    """Bands of a pin-order file, each with its ports in order."""
    bands = {}
    band = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            if line.startswith("["):
                band = line.strip("[]")
                bands[band] = []
            elif band is None:
                raise SystemExit(f"{path}:{number}: port before the first band")
            else:
                bands[band].append(line)
    return bands


def pin_band(names, centre, step, low, high, offset, pitch):
    """Centres on tracks, step apart around centre in the given order, within low and high."""
    first = centre - step * (len(names) - 1) / 2
    places = [offset + round((first + index * step - offset) / pitch) * pitch for index in range(len(names))]
    if min(places) < low or max(places) > high:
        raise SystemExit(f"{len(names)} pins do not fit between {low:.2f} and {high:.2f} um")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--west", default="pins/acq_top.west.txt")
    parser.add_argument("--south", default="pins/acq_top.south.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, tracks, ports, macros = read_def(args.def_file)
    sizes = macro_sizes(args.macro_lef)
    west = read_order(args.west)
    south = read_order(args.south)

    listed = [name for bands in (west, south) for names in bands.values() for name in names]
    repeated = sorted({name for name in listed if listed.count(name) > 1})
    if repeated:
        raise SystemExit(f"ports listed twice: {repeated}")
    if set(listed) != ports:
        raise SystemExit(f"pin-order files and netlist differ: missing {sorted(ports - set(listed))}, "
                         f"unknown {sorted(set(listed) - ports)}")
    if set(west) != {"north", "middle", "south"} or set(south) != {"scan"}:
        raise SystemExit("expected bands north, middle and south on the west edge, "
                         "and one band scan on the south edge")

    # Spine and feeder strip from the placed macros
    tiles = [(x, y, sizes[TILE]) for master, x, y, _ in macros if master == TILE]
    rams = [(x, y, sizes[master]) for master, x, y, _ in macros if master in RAMS]
    if len(tiles) != 8 or not rams:
        raise SystemExit("the DEF needs its placed tiles and SRAMs")
    south_row = min(y for _, y, _ in tiles)
    spine_low = max(y + height for _, y, (_, height) in tiles if y == south_row)
    spine_high = min(y for _, y, _ in tiles if y != south_row)
    spine = (spine_low + spine_high) / 2
    feeder_west = max(x + width for x, _, (width, _) in rams)
    feeder_east = min(x for x, _, _ in tiles)

    west_offset, west_pitch = tracks[("Y", WEST_LAYER)]
    south_offset, south_pitch = tracks[("X", SOUTH_LAYER)]
    places = []
    top = die[3] - EDGE_KEEPOUT
    bottom = die[1] + EDGE_KEEPOUT
    north_band = pin_band(west["north"], (top + spine) / 2, -PIN_PITCH, spine + PIN_PITCH, top, west_offset, west_pitch)
    middle_band = pin_band(west["middle"], spine, -PIN_PITCH, bottom, top, west_offset, west_pitch)
    south_band = pin_band(west["south"], (bottom + spine) / 2, -PIN_PITCH, bottom, spine - PIN_PITCH, west_offset, west_pitch)
    for band, centres in (("north", north_band), ("middle", middle_band), ("south", south_band)):
        for name, y in zip(west[band], centres):
            places.append((name, WEST_LAYER, die[0] + PIN_LENGTH / 2, y, PIN_LENGTH, PIN_WIDTH))
    # The scan band is centred on the east edge of the SRAM field, where the
    # top's chains start and end.
    scan_band = pin_band(south["scan"], feeder_west, PIN_PITCH,
                         die[0] + EDGE_KEEPOUT, feeder_east - EDGE_KEEPOUT, south_offset, south_pitch)
    south_places = list(zip(south["scan"], scan_band))
    for name, x in south_places:
        places.append((name, SOUTH_LAYER, x, die[1] + PIN_LENGTH / 2, PIN_WIDTH, PIN_LENGTH))

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/top/pins.py from {args.west}, {args.south} and {args.def_file}\n")
        out.write(f"# spine centre at y {spine:.3f} um, feeder strip from x {feeder_west:.3f} to {feeder_east:.3f} um\n")
        for name, layer, x, y, width, height in places:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{width} {height}}}\n")
    print(f"{len(places)} pins; spine centre {spine:.3f} um; feeder strip {feeder_west:.3f} to {feeder_east:.3f} um")


if __name__ == "__main__":
    main()
