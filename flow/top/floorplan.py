#!/usr/bin/env python3
"""Derive the top's outline and macro slots from the SRAM and tile sizes."""

import argparse
import math
import re

SAMPLE_RAM = "fakeram_256x64"
TALLY_RAM = "fakeram7_256x32"
TILE = "acq_tile"

UTILIZATION = 0.60
ROW_HEIGHT = 0.27
# Macro origins sit on a 0.432 um grid in x (sites and the M3 and M5 pitches)
# and SRAM origins on the 0.048 um M4 grid in y, so pins land on tracks. The
# core height is a whole number of row pairs.
X_STEP = 0.432
Y_STEP = 0.048
ROW_PAIR = 2 * ROW_HEIGHT
CORE_MARGIN = 2.16

# Channels between facing SRAM pin edges, between tiles and between the tile
# rows (the spine), which the specification holds to 10 um. The west strip
# holds the port registers, the configuration and the capture logic.
TALLY_CHANNEL = 5.0
TILE_CHANNEL = 10.0
SPINE = 10.0
PORT_STRIP = 15.12
BANK_ROW_GAP = 1.08
MIN_FEEDER = 30.0
MIN_LOGIC_CHANNEL = 14.04
# Repeater window for column 3's buses: its height, and its middle above the
# spine's centre line as a share of the tile height (stage A's own level)
REPEATER_WINDOW = 36.0
REPEATER_HEIGHT_SHARE = 0.7

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[\w.$\[\]]+)\s*\(")


def read_lef(paths):
    """Size of every macro, and for each the sides its signal pins sit on."""
    sizes = {}
    pin_boxes = {}
    for path in paths:
        macro = pin = None
        use_signal = True
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin_boxes[macro] = []
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    use_signal = True
                elif pin and words[0] == "USE":
                    use_signal = words[1] not in ("POWER", "GROUND")
                elif pin and use_signal and words[0] == "RECT":
                    pin_boxes[macro].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pin_boxes


def pin_side(size, boxes):
    width, height = size
    distances = {"west": [], "east": [], "south": [], "north": []}
    for x0, y0, x1, y1 in boxes:
        distances["west"].append(x0)
        distances["east"].append(width - x1)
        distances["south"].append(y0)
        distances["north"].append(height - y1)
    sides = {side for side, gaps in distances.items() if gaps and max(gaps) < 0.5}
    if len(sides) != 1:
        raise SystemExit(f"signal pins are not on one edge: {sorted(sides) or 'none'}")
    return sides.pop()


def cell_area(netlist, sizes):
    count = 0
    area = 0.0
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) in sizes:
                count += 1
                width, height = sizes[match.group(1)]
                area += width * height
    return count, area


def snap(value, step):
    return round(value / step) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def box(x0, y0, x1, y1):
    return f"{{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cell_sizes, _ = read_lef(args.lef)
    macro_sizes, macro_pins = read_lef(args.macro_lef)
    for name in (SAMPLE_RAM, TALLY_RAM, TILE):
        if name not in macro_sizes:
            raise SystemExit(f"no LEF for {name}")
    count, cells = cell_area(args.netlist, cell_sizes)
    if count == 0:
        raise SystemExit(f"{args.netlist}: no cells of the given LEF found")

    ram_width, ram_height = macro_sizes[SAMPLE_RAM]
    tally_width, tally_height = macro_sizes[TALLY_RAM]
    tile_width, tile_height = macro_sizes[TILE]
    for name in (SAMPLE_RAM, TALLY_RAM):
        if pin_side(macro_sizes[name], macro_pins[name]) != "west":
            raise SystemExit(f"{name}: pins expected on the west edge")
    tile_pins = pin_side(macro_sizes[TILE], macro_pins[TILE])
    if tile_pins not in ("south", "north"):
        raise SystemExit(f"{TILE}: pins on the {tile_pins} edge cannot face the spine")

    # Field columns, as offsets from the west edge of the field
    # Each tally pair faces one channel, and the sample columns spread to the
    # same width, which gives their two channels the spare room.
    tally_columns = []
    edge = 0.0
    for _ in range(4):
        tally_columns.append(edge)
        tally_columns.append(snap_up(edge + tally_width + TALLY_CHANNEL, X_STEP))
        edge = snap_up(tally_columns[-1] + tally_width, X_STEP)
    tally_channel = tally_columns[1] - tally_width
    sample_channel = snap_down((edge - 4 * ram_width) / 2, X_STEP)
    sample_columns = [0.0, snap_up(ram_width + sample_channel, X_STEP)]
    sample_columns.append(snap_up(sample_columns[1] + ram_width, X_STEP))
    sample_columns.append(snap_up(sample_columns[2] + ram_width + sample_channel, X_STEP))
    sample_channel = sample_columns[1] - ram_width
    field_width = max(edge, snap_up(sample_columns[3] + ram_width, X_STEP))

    # Height
    # The two tile rows and the spine against the SRAM field: two banks of two
    # rows, the tally row and a logic channel above and below bank 1. Where
    # the tiles set the height, the spine gives up what the row grid takes.
    field_height = 5 * ram_height + 2 * BANK_ROW_GAP + 2 * MIN_LOGIC_CHANNEL
    tile_stack = 2 * tile_height + SPINE
    core_height = max(snap_down(tile_stack, ROW_PAIR), snap_up(field_height, ROW_PAIR))
    spine = min(snap_down(SPINE, ROW_PAIR), core_height - 2 * tile_height)
    spare = core_height - 5 * ram_height - 2 * BANK_ROW_GAP
    middle_channel = snap(spare / 2, Y_STEP)

    # Logic area outside the feeder strip
    tile_block_width = 4 * tile_width + 3 * TILE_CHANNEL
    strip_area = PORT_STRIP * core_height
    sample_channel_area = 2 * sample_channel * (4 * ram_height + BANK_ROW_GAP + middle_channel)
    cross_channel_area = field_width * spare
    tally_channel_area = 4 * tally_channel * tally_height
    tile_margin_area = tile_block_width * (core_height - 2 * tile_height - spine)
    spine_area = tile_block_width * spine
    elsewhere = strip_area + sample_channel_area + cross_channel_area + tally_channel_area + tile_margin_area + spine_area

    # Feeder strip
    # At least 30 um, which holds stage A at the west end of the spine and
    # the feeder's lane pipeline, and wider if the logic needs the room.
    needed = cells / UTILIZATION
    feeder_width = snap_up(max(MIN_FEEDER, (needed - elsewhere) / core_height), X_STEP)

    core_width = snap_up(PORT_STRIP + field_width + feeder_width + tile_block_width, X_STEP)
    x0 = CORE_MARGIN
    y0 = CORE_MARGIN
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    top = y0 + core_height

    # Sample banks
    # Word w of a bank is in SRAM w mod 8. SRAMs s and s + 4 share a column,
    # since the lane select takes one of the two, and columns 0 and 1 (2 and 3)
    # face one channel. Bank 0 is the north pair of rows.
    field_x = x0 + PORT_STRIP
    column_x = [field_x + offset for offset in sample_columns]
    column_orient = ["MY", "R0", "MY", "R0"]
    row_y = [snap_down(top - ram_height, Y_STEP)]
    row_y.append(snap_down(row_y[0] - BANK_ROW_GAP - ram_height, Y_STEP))
    row_y.append(snap_down(row_y[1] - middle_channel - ram_height, Y_STEP))
    row_y.append(snap_down(row_y[2] - BANK_ROW_GAP - ram_height, Y_STEP))
    south_channel = row_y[3] - y0 - tally_height
    sample_slots = []
    for bank in range(2):
        for sram in range(8):
            column = sram % 4
            row = 2 * bank + sram // 4
            sample_slots.append((column_x[column], row_y[row], column_orient[column]))

    # Tally row, flush with the south edge of the core
    tally_slots = []
    for sram in range(8):
        tally_slots.append((field_x + tally_columns[sram], y0, "R0" if sram % 2 else "MY"))

    # Tiles
    # Tile T stands in column T / 2, even tiles in the north row. The row whose
    # pins would face away from the spine is mirrored about the x axis. Pitches
    # round down, so no channel grows past its width.
    column_pitch = snap_down(tile_width + TILE_CHANNEL, X_STEP)
    tile_x0 = snap_down(x0 + core_width - 3 * column_pitch - tile_width, X_STEP)
    north_y = top - tile_height
    south_y = north_y - spine - tile_height
    spine_y0 = south_y + tile_height
    spine_y1 = north_y
    north_orient = "R0" if tile_pins == "south" else "MX"
    south_orient = "MX" if tile_pins == "south" else "R0"
    tile_slots = []
    for tile in range(8):
        column, row = divmod(tile, 2)
        x = tile_x0 + column * column_pitch
        tile_slots.append((x, north_y, north_orient) if row == 0 else (x, south_y, south_orient))

    # Rowless areas
    # The channels between the tiles of a row carry only wires, and so does a
    # strip under the tiles too thin to hold logic.
    # The north channel between columns 1 and 2 keeps rows in a window level
    # with column 3's stage A, where that column's buses get their repeaters
    # half way to their tiles.
    rowless_boxes = []
    window_middle = (spine_y0 + spine_y1) / 2 + REPEATER_HEIGHT_SHARE * tile_height
    window = (snap_down(window_middle - REPEATER_WINDOW / 2, Y_STEP), snap_up(window_middle + REPEATER_WINDOW / 2, Y_STEP))
    for column in range(3):
        x = tile_x0 + column * column_pitch + tile_width
        rowless_boxes.append(box(x, south_y, x + column_pitch - tile_width, spine_y0))
        if column == 1:
            rowless_boxes.append(box(x, spine_y1, x + column_pitch - tile_width, window[0]))
            rowless_boxes.append(box(x, window[1], x + column_pitch - tile_width, top))
        else:
            rowless_boxes.append(box(x, spine_y1, x + column_pitch - tile_width, top))
    if 0 < south_y - y0 < MIN_LOGIC_CHANNEL:
        rowless_boxes.append(box(tile_x0, y0, x0 + core_width, south_y))

    macro_area = 16 * ram_width * ram_height + 8 * tally_width * tally_height + 8 * tile_width * tile_height
    free_area = core_width * core_height - macro_area
    summary = [
        f"cells {count}, cell area {cells:.1f} um2",
        f"tile {tile_width:.3f} x {tile_height:.3f} um, pins on the {tile_pins} edge",
        f"field {field_width:.3f} um wide, sample channels {sample_channel:.3f} um, tally channels {tally_channel:.3f} um",
        f"feeder strip {feeder_width:.3f} um, channels above and below bank 1 {middle_channel:.3f} and {south_channel:.3f} um",
        f"tile columns {column_pitch:.3f} um apart, spine {spine_y1 - spine_y0:.3f} um",
        f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um",
        f"free area {free_area:.0f} um2, utilization {100 * cells / free_area:.1f}%",
    ]

    def slot_list(slots):
        return " ".join(f"{{{x:.3f} {y:.3f} {orient}}}" for x, y, orient in slots)

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/top/floorplan.py from {args.netlist}\n")
        for line in summary:
            out.write(f"# {line}\n")
        out.write(f"set die_box {box(0, 0, die_width, die_height)}\n")
        out.write(f"set core_box {box(x0, y0, x0 + core_width, top)}\n")
        out.write(f"set macro_slots [dict create \\\n")
        out.write(f"    {SAMPLE_RAM} {{{slot_list(sample_slots)}}} \\\n")
        out.write(f"    {TALLY_RAM} {{{slot_list(tally_slots)}}} \\\n")
        out.write(f"    {TILE} {{{slot_list(tile_slots)}}}]\n")
        out.write(f"set rowless_boxes {{{' '.join(rowless_boxes)}}}\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
