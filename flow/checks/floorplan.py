#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import re
import sys
from collections import defaultdict

from design_data import CheckError, read_def, read_lef, read_verilog, pin_directions, trace_chain

# Targets
TILE_UTILIZATION = (67.0, 69.0)      # percent of the core, from the synthesized cells
TILE_ASPECT = (1.9, 2.1)             # core height over width
HALO = 1.08                          # um kept free of rows and cells around a macro
TILE_CHANNEL = 10.0                  # um between tiles, the spine included
SIGNAL_TOP = {"acq_tile": 5, "acq_top": 7}
SUPPLY_LAYERS = {"acq_tile": {5}, "acq_top": {8, 9}}
SUPPLY_PIN_LAYER = {"acq_tile": 5, "acq_top": 9}
CHAINS = {"acq_tile": 2, "acq_top": 16}
SYNCHRONIZER = re.compile(r"(^|[./])u_\w*sync\w*[./](first|second)_stage")
SRAMS = ("fakeram_256x64", "fakeram7_256x32")
TILE = "acq_tile"
SPARE_REACH = 20.0                   # um, |dx| + |dy| from a register's centre to every cell of its nearest group
SPARE_SHARE = 2.0                    # percent of the level's cell area, fill, taps and decaps left out
SPARE_ROLES = {"tie": "TIELOx1_ASAP7_75t_L", "flop": "SDFHx1_ASAP7_75t_L", "inv_a": "INVx2_ASAP7_75t_L",
               "inv_b": "INVx2_ASAP7_75t_L", "nand": "NAND2x1_ASAP7_75t_L", "nor": "NOR2x1_ASAP7_75t_L",
               "aoi": "AOI22x1_ASAP7_75t_L", "oai": "OAI22x1_ASAP7_75t_L", "buf2": "BUFx2_ASAP7_75t_L",
               "buf4": "BUFx4_ASAP7_75t_L"}
SPARE = re.compile(r"^spare_(\d+)_(.+)$")
REGISTER = re.compile(r"^SDFH")

results = []


def figure(name, value, limit, passed):
    results.append(passed)
    print(f"{name:<40} {value:<28} {limit:<22} {'pass' if passed else 'MISS'}")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"unknown layer {layer}")
    return int(match.group(1))


def box(place, size):
    x, y, orient, _ = place
    width, height = size if orient in ("R0", "MX", "MY", "R180") else size[::-1]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(macro):
    """The one edge that holds the macro's signal pins in its own frame."""
    width, height = macro.size
    sides = set()
    for x0, y0, x1, y1 in macro.signal_boxes:
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        sides.add(min(gaps, key=gaps.get))
    if len(sides) != 1:
        raise CheckError(f"{macro.name}: signal pins on {sorted(sides) or 'no'} edges")
    return sides.pop()


def turned(side, orient):
    flips = {"R0": {}, "MY": {"west": "east", "east": "west"}, "MX": {"south": "north", "north": "south"},
             "R180": {"west": "east", "east": "west", "south": "north", "north": "south"}}
    if orient not in flips:
        return None
    return flips[orient].get(side, side)


def edge_of(point, die, margin=0.5):
    x, y = point
    edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(edges, key=edges.get)
    return side if edges[side] <= margin else "inside"


def flow_settings(flow_dir, level):
    """Routing and supply layers that the level's layout scripts ask for."""
    signal = []
    supply = set()
    supply_pins = set()
    for path in sorted(glob.glob(f"{flow_dir}/*.tcl")):
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set_routing_layers\s+.*-signal\s+M(\d+)-M(\d+)", line)
                if match:
                    signal.append(int(match.group(2)))
                match = re.match(r"\s*add_pdn_stripe\s+.*-layer\s+(M\d+)", line)
                if match:
                    supply.add(layer_number(match.group(1)))
                match = re.match(r"\s*define_pdn_grid\s+.*-pins\s+(M\d+)", line)
                if match:
                    supply_pins.add(layer_number(match.group(1)))
    if not signal or not supply or not supply_pins:
        raise CheckError(f"{flow_dir}: no set_routing_layers, add_pdn_stripe or grid pin layer found")
    figure("flow signal layers", f"up to M{max(signal)}", f"M{SIGNAL_TOP[level]} at most", max(signal) <= SIGNAL_TOP[level])
    upper = {layer for layer in supply if layer > SIGNAL_TOP[level]} or {max(supply)}
    figure("flow supply straps above signals", " ".join(f"M{layer}" for layer in sorted(upper)),
           " ".join(f"M{layer}" for layer in sorted(SUPPLY_LAYERS[level])), upper == SUPPLY_LAYERS[level])
    figure("flow supply pin layer", " ".join(f"M{layer}" for layer in sorted(supply_pins)),
           f"M{SUPPLY_PIN_LAYER[level]}", supply_pins == {SUPPLY_PIN_LAYER[level]})


def layout_layers(layout, level):
    pin_layers = {layer_number(layer) for layer, _, _ in layout.pins.values()}
    if not pin_layers:
        raise CheckError(f"{layout.name}: no placed signal pins")
    figure("signal pin layers", f"M{min(pin_layers)} to M{max(pin_layers)}", f"M{SIGNAL_TOP[level]} at most",
           max(pin_layers) <= SIGNAL_TOP[level])
    supply = {layer_number(layer) for layer in layout.supply_layers if layer.startswith("M")}
    if not supply:
        raise CheckError(f"{layout.name}: no supply wires")
    figure("supply wire layers", f"M{min(supply)} to M{max(supply)}", f"up to M{max(SUPPLY_LAYERS[level])}",
           max(supply) == max(SUPPLY_LAYERS[level]) and SUPPLY_LAYERS[level] <= supply)
    # Routes, where the DEF has them
    if layout.wire_layers:
        wires = {layer_number(layer) for layer in layout.wire_layers}
        figure("routed signal layers", f"M{min(wires)} to M{max(wires)}", f"M{SIGNAL_TOP[level]} at most",
               max(wires) <= SIGNAL_TOP[level])
    pins = {layer_number(layer) for layer in layout.supply_pin_layers}
    figure("block supply pin layers", " ".join(f"M{layer}" for layer in sorted(pins)) or "none",
           f"M{SUPPLY_PIN_LAYER[level]}", pins == {SUPPLY_PIN_LAYER[level]})


def core_box(layout):
    if not layout.rows:
        raise CheckError(f"{layout.name}: no rows")
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))


def check_tile(layout, cells, args):
    blocks = [name for name, master in layout.instances.items() if cells.get(master) and cells[master].cell_class == "BLOCK"]
    figure("macros in the tile", str(len(blocks)), "0 (logic only)", not blocks)

    # Outline
    netlist = read_verilog([args.netlist]).get(layout.name)
    if netlist is None:
        raise CheckError(f"{args.netlist}: no module {layout.name}")
    area = sum(cells[master].size[0] * cells[master].size[1] for master in netlist.instances.values() if master in cells)
    unknown = sorted({master for master in netlist.instances.values() if master not in cells})
    if unknown:
        raise CheckError(f"{args.netlist}: cells missing from the LEFs: {unknown[:5]}")
    x0, y0, x1, y1 = core_box(layout)
    utilization = 100 * area / ((x1 - x0) * (y1 - y0))
    figure("start utilization", f"{utilization:.1f}% ({area:.0f} um2)", f"{TILE_UTILIZATION[0]} to {TILE_UTILIZATION[1]}%",
           TILE_UTILIZATION[0] <= utilization <= TILE_UTILIZATION[1])
    aspect = (y1 - y0) / (x1 - x0)
    figure("core aspect (height/width)", f"{aspect:.2f} ({x1 - x0:.2f} x {y1 - y0:.2f} um)",
           f"{TILE_ASPECT[0]} to {TILE_ASPECT[1]}", TILE_ASPECT[0] <= aspect <= TILE_ASPECT[1])

    # Pins
    sides = {}
    for port, (_, x, y) in layout.pins.items():
        sides.setdefault(edge_of((x, y), layout.die), []).append(port)
    figure("signal pins on the south edge", f"{len(sides.get('south', []))} of {len(layout.pins)}", "all",
           set(sides) == {"south"})


def check_top(layout, cells, args):
    macros = {name: master for name, master in layout.instances.items() if master in SRAMS + (TILE,)}
    boxes = {name: box(layout.places[name], cells[master].size) for name, master in macros.items()}
    if len(boxes) != 32:
        raise CheckError(f"{layout.name}: {len(boxes)} placed SRAMs and tiles, expected 32")

    # Keep-outs
    halos = [(x0 - HALO + 0.001, y0 - HALO + 0.001, x1 + HALO - 0.001, y1 + HALO - 0.001) for x0, y0, x1, y1 in boxes.values()]
    rows_inside = sum(1 for row in layout.rows if any(overlaps(row, halo) for halo in halos))
    figure("rows inside macro halos", str(rows_inside), f"0 ({HALO} um halo)", rows_inside == 0)
    cells_inside = 0
    for name, master in layout.instances.items():
        if name in macros or name not in layout.places or master not in cells:
            continue
        cell = box(layout.places[name], cells[master].size)
        cells_inside += any(overlaps(cell, halo) for halo in halos)
    figure("cells inside macro halos", str(cells_inside), "0", cells_inside == 0)

    # SRAM pairs face each other across a channel
    facing = []
    srams = [name for name, master in macros.items() if master in SRAMS]
    for name in srams:
        side = turned(pin_side(cells[macros[name]]), layout.places[name][2])
        x0, y0, x1, y1 = boxes[name]
        for other in srams:
            other_side = turned(pin_side(cells[macros[other]]), layout.places[other][2])
            ox0, oy0, ox1, oy1 = boxes[other]
            if abs(oy0 - y0) > 0.01:
                continue
            if side == "east" and other_side == "west" and ox0 > x1:
                gap = ox0 - x1
            elif side == "west" and other_side == "east" and ox1 < x0:
                gap = x0 - ox1
            else:
                continue
            between = [third for third, (tx0, ty0, tx1, ty1) in boxes.items()
                       if third not in (name, other) and overlaps((min(x1, ox1), y0, max(x0, ox0), y1), (tx0, ty0, tx1, ty1))]
            if not between:
                facing.append(gap)
                break
    figure("SRAMs facing a partner", f"{len(facing)} of {len(srams)}", "all",
           len(facing) == len(srams))
    if facing:
        print(f"{'SRAM pin channels':<40} {min(facing):.2f} to {max(facing):.2f} um")

    # Tiles: two rows, pins toward the spine, narrow channels
    tiles = sorted((boxes[name][1], boxes[name][0], name) for name, master in macros.items() if master == TILE)
    row_bottoms = sorted({round(y, 3) for y, _, _ in tiles})
    if len(row_bottoms) != 2:
        raise CheckError(f"{layout.name}: tiles stand in {len(row_bottoms)} rows, expected 2")
    tile_side = pin_side(cells[TILE])
    toward = 0
    orientations = set()
    for y, _, name in tiles:
        north = round(y, 3) == row_bottoms[1]
        orient = layout.places[name][2]
        orientations.add(("north" if north else "south", orient))
        toward += turned(tile_side, orient) == ("south" if north else "north")
    figure("tiles with pins toward the spine", f"{toward} of {len(tiles)}",
           ", ".join(f"{row} {orient}" for row, orient in sorted(orientations)), toward == len(tiles))
    channels = []
    for bottom in row_bottoms:
        row = sorted(boxes[name] for y, _, name in tiles if round(y, 3) == bottom)
        channels += [right[0] - left[2] for left, right in zip(row, row[1:])]
    south_top = max(boxes[name][3] for y, _, name in tiles if round(y, 3) == row_bottoms[0])
    spine = row_bottoms[1] - south_top
    figure("channels between tiles", f"{min(channels):.2f} to {max(channels):.2f} um",
           f"{TILE_CHANNEL} um at most", max(channels) <= TILE_CHANNEL and min(channels) > 0)
    figure("spine between tile rows", f"{spine:.2f} um", f"{TILE_CHANNEL} um at most", 0 < spine <= TILE_CHANNEL)

    # Pin sides from the pin-order files
    for path, side in ((args.west, "west"), (args.south, "south")):
        listed = read_order(path)
        wrong = [port for port in listed
                 if port not in layout.pins or edge_of(layout.pins[port][1:], layout.die) != side]
        figure(f"pins of {path.split('/')[-1]} on the {side}", f"{len(listed) - len(wrong)} of {len(listed)}", "all",
               not wrong)
        if wrong:
            print(f"  not on the {side} edge: {' '.join(wrong[:8])}")


def read_order(path):
    with open(path) as text:
        names = [line.split("#")[0].strip() for line in text]
    return [name for name in names if name and not name.startswith("[")]


def check_chains(layout, level, directions, blocks):
    scan_outs = sorted((port for port in layout.ports if port.startswith("scan_out[")),
                       key=lambda port: int(port[9:-1]))
    if len(scan_outs) != CHAINS[level]:
        figure("scan chains", f"{len(scan_outs)} scan outputs", f"{CHAINS[level]}", False)
        return set()
    chains = {}
    faults = []
    for port in scan_outs:
        try:
            chains[port] = trace_chain(layout, port, directions, blocks)
        except CheckError as error:
            faults.append(str(error))
    if not chains:
        print(f"{'scan chains':<40} {'not stitched':<28} not checked")
        return set()
    for fault in faults:
        print(f"  {fault}")
    misrouted = [port for port, (start, _, _) in chains.items() if start != "scan_in" + port[8:]]
    figure("scan chains from scan_in to scan_out", f"{len(chains) - len(misrouted)} of {CHAINS[level]}",
           f"{CHAINS[level]}", not faults and not misrouted)
    lengths = [len(flops) for _, flops, _ in chains.values()]
    figure("scan chain lengths", f"{min(lengths)} to {max(lengths)}", "within 1 flop", max(lengths) - min(lengths) <= 1)
    ending = [port for port, (_, flops, _) in chains.items() if flops and SYNCHRONIZER.search(flops[-1])]
    figure("chains ending on a synchronizer", str(len(ending)), "0", not ending)
    if level == "acq_top":
        wrong_tile = [port for port, (_, flops, _) in chains.items()
                      if not any(flop.startswith(f"u_tile_{int(port[9:-1]) // 2}/") for flop in flops)]
        figure("chains through their own tile", f"{len(chains) - len(wrong_tile)} of {CHAINS[level]}", "all", not wrong_tile)
    else:
        flops = sum(1 for master in layout.instances.values() if master.startswith("SDF"))
        figure("scan flops on a chain", f"{sum(lengths)} of {flops}", "all", sum(lengths) == flops)
    return {flop for _, flops, _ in chains.values() for flop in flops}


def centre(layout, cells, name):
    if name not in layout.places:
        raise CheckError(f"{layout.name}: {name} is not placed")
    x0, y0, x1, y1 = box(layout.places[name], cells[layout.instances[name]].size)
    return (x0 + x1) / 2, (y0 + y1) / 2


def fanout_nets(layout, port, directions, stage):
    """Nets reached from a port through the cells that stage() passes, each with its inversion."""
    start = layout.port_net(port)
    if start is None:
        raise CheckError(f"{layout.name}: no net on {port}")
    reached = {start: False}
    queue = [start]
    while queue:
        net = queue.pop()
        for instance, pin in layout.net_terms.get(net, []):
            master = layout.instances.get(instance)
            inverts = stage(master, pin) if master else None
            if inverts is None:
                continue
            for output, direction in directions.get(master, {}).items():
                following = layout.net_of(instance, output)
                if direction == "output" and following and following not in reached:
                    reached[following] = reached[net] ^ inverts
                    queue.append(following)
    return reached


def clock_stage(master, pin):
    if re.match(r"^(BUF|HB)", master):
        return False
    if re.match(r"^(INV|CKINV)", master):
        return True
    if master.startswith("ICG") and pin == "CLK":
        return False
    return None


def buffer_stage(master, pin):
    if re.match(r"^(BUF|HB)", master):
        return False
    if master.startswith("INV"):
        return True
    return None


def listed(faults, most=8):
    for fault in faults[:most]:
        print(f"  {fault}")
    if len(faults) > most:
        print(f"  and {len(faults) - most} more")


def check_spares(layout, cells, directions, chain_flops):
    groups = defaultdict(dict)
    for name in layout.instances:
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    numbers = range(max(groups) + 1) if groups else range(0)

    # Group content
    # A number missing below the highest counts as a group with every role
    # missing, because the insertion numbers its groups from 0 without gaps.
    counts = dict.fromkeys(SPARE_ROLES, 0)
    incomplete = []
    for number in numbers:
        found = groups.get(number, {})
        held = defaultdict(int)
        problems = []
        for role, name in sorted(found.items()):
            master = layout.instances[name]
            held[role] += 1
            if role not in SPARE_ROLES:
                problems.append(f"{name} has no role of a group")
            elif master != SPARE_ROLES[role]:
                problems.append(f"{name} is {master}")
        for role in SPARE_ROLES:
            counts[role] += held[role]
            if held[role] != 1:
                problems.append(f"{held[role]} {role}")
        if problems:
            incomplete.append(f"spare_{number}: {', '.join(problems)}")
    figure("spare groups complete", f"{len(numbers) - len(incomplete)} of {len(numbers)}", "all, 1 or more",
           len(numbers) > 0 and not incomplete)
    print(f"{'spare cells by role':<40} {', '.join(f'{role} {count}' for role, count in counts.items())}")
    listed(incomplete)

    # Inputs
    # The flop's clock may sit on any net of the tree and its scan enable on
    # any true copy of scan_en. Its scan input is judged by the chain trace.
    clock_nets = set(fanout_nets(layout, "clk", directions, clock_stage))
    enable_nets = {net for net, inverted in fanout_nets(layout, "scan_en", directions, buffer_stage).items()
                   if not inverted}
    pins = 0
    floating = []
    for number, found in sorted(groups.items()):
        for role, name in sorted(found.items()):
            for pin, direction in sorted(directions.get(layout.instances[name], {}).items()):
                if direction != "input":
                    continue
                pins += 1
                net = layout.net_of(name, pin)
                if role == "flop" and pin == "CLK":
                    connected = net in clock_nets
                elif role == "flop" and pin == "SE":
                    connected = net in enable_nets
                elif role == "flop" and pin == "SI":
                    connected = net is not None and name in chain_flops
                else:
                    connected = net == f"spare_{number}_low"
                if not connected:
                    floating.append(f"{name}/{pin} on {net or 'no net'}")
    figure("spare inputs on their own nets", f"{pins - len(floating)} of {pins}", "all", pins > 0 and not floating)
    listed(floating)

    # Tie nets
    undriven = []
    for number in numbers:
        low = f"spare_{number}_low"
        drivers = [f"{instance}/{pin}" for instance, pin in layout.net_terms.get(low, [])
                   if directions.get(layout.instances.get(instance), {}).get(pin) == "output"]
        if drivers != [f"spare_{number}_tie/L"]:
            undriven.append(f"{low} driven by {' '.join(drivers) or 'nothing'}")
    figure("spare tie nets driven by their tie", f"{len(numbers) - len(undriven)} of {len(numbers)}", "all",
           len(numbers) > 0 and not undriven)
    listed(undriven)

    # Reach
    # A group is as far from a register as its farthest cell, so a gate that
    # repair has moved away from its flop counts.
    spots = [([centre(layout, cells, name) for name in found.values()], f"spare_{number}")
             for number, found in groups.items() if "flop" in found]
    registers = [name for name, master in layout.instances.items() if REGISTER.match(master) and not SPARE.match(name)]
    if not registers:
        raise CheckError(f"{layout.name}: no registers")
    if not spots:
        figure("register distance to a spare group", "no group flops", f"{SPARE_REACH} um at most", False)
    else:
        worst = None
        beyond = 0
        for name in registers:
            x, y = centre(layout, cells, name)
            distance, group = min((max(abs(x - sx) + abs(y - sy) for sx, sy in places), group)
                                  for places, group in spots)
            beyond += distance > SPARE_REACH
            if worst is None or distance > worst[0]:
                worst = (distance, name, x, y, group)
        distance, name, x, y, group = worst
        figure("register distance to a spare group", f"{distance:.2f} um ({beyond} over)", f"{SPARE_REACH} um at most",
               distance <= SPARE_REACH)
        print(f"  farthest register {name} at ({x:.2f}, {y:.2f}) um, nearest group {group}")

    # Area
    base = spare = 0.0
    unknown = set()
    for name, master in layout.instances.items():
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        kind = cell.cell_class or ""
        if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        area = cell.size[0] * cell.size[1]
        base += area
        if SPARE.match(name):
            spare += area
    if unknown:
        raise CheckError(f"{layout.name}: cells missing from the LEFs: {sorted(unknown)[:5]}")
    share = 100 * spare / base
    figure("spare cell area share", f"{share:.2f}% ({spare:.1f} of {base:.0f} um2)", f"{SPARE_SHARE}% at most",
           share <= SPARE_SHARE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, then the macros' LEFs")
    parser.add_argument("--flow", required=True, help="the level's folder of layout scripts")
    parser.add_argument("--netlist", help="synthesized netlist, for the tile's start utilization")
    parser.add_argument("--tile-def", help="the tile's DEF, to follow the top's chains through the tiles")
    parser.add_argument("--west", default="pins/acq_top.west.txt")
    parser.add_argument("--south", default="pins/acq_top.south.txt")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        cells = read_lef(args.lef)
        directions = pin_directions(cells)
        level = layout.name
        print(f"{level}: {args.def_file}")
        if level == "acq_tile":
            if not args.netlist:
                raise CheckError("the tile needs --netlist for its start utilization")
            check_tile(layout, cells, args)
            blocks = {}
        elif level == "acq_top":
            check_top(layout, cells, args)
            if not args.tile_def:
                raise CheckError("the top needs --tile-def to follow its chains")
            blocks = {TILE: read_def(args.tile_def)}
        else:
            raise CheckError(f"{args.def_file}: unknown level {level}")
        flow_settings(args.flow, level)
        layout_layers(layout, level)
        chain_flops = check_chains(layout, level, directions, blocks)
        check_spares(layout, cells, directions, chain_flops)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    missed = results.count(False)
    print(f"{level}: {len(results) - missed} of {len(results)} figures met")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
