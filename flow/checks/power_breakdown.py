#!/usr/bin/env python3
"""Power of a level by cell group, register unit and register activity, from sign-off's power run."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

from design_data import CheckError, open_input, read_def, read_lef

GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SLVT = re.compile(r"_SL$")
FILL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

# Register output toggles per clock cycle
TOGGLE_EDGES = (0.001, 0.01, 0.05, 0.2)
TOGGLE_BINS = ["below 0.001", "0.001 to 0.01", "0.01 to 0.05", "0.05 to 0.2", "0.2 and above"]

# A register whose clock pin pulses in at least this share of the cycles
# counts as clocked every cycle. The tile's tree gates are open in 97% of the
# workload's cycles, and their registers gain next to nothing from the gate.
EVERY_CYCLE = 0.9

GROUP_ORDER = ["clock tree buffers and inverters", "clock gates", "registers", "logic"]
BUFFER_ORDER = ["synthesis", "hold", "rebuffer", "input", "output", "load_slew", "max_length", "split", "clone"]
DRIVER_NAMES = {"register": "register output", "logic": "logic cell", "buffer": "buffer or inverter",
                "gate": "clock gate", "macro": "macro output", "nothing": "no driver"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_NAMES = "string map {\\\\ {} / .}"


class Power:
    """Internal, switching and leakage power in mW, with a cell count."""

    def __init__(self):
        self.cells = 0
        self.slvt = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    @property
    def total(self):
        return self.internal + self.switching + self.leakage

    def add(self, row, cell, physical=False):
        self.cells += 1
        self.slvt += bool(SLVT.search(cell)) and not physical
        self.internal += row[0]
        self.switching += row[1]
        self.leakage += row[2]

    def merge(self, other, count=1):
        self.cells += count * other.cells
        self.slvt += count * other.slvt
        self.internal += count * other.internal
        self.switching += count * other.switching
        self.leakage += count * other.leakage

    @classmethod
    def from_dict(cls, figures):
        power = cls()
        power.cells, power.slvt = figures["cells"], figures["slvt_cells"]
        power.internal, power.switching = figures["internal_mw"], figures["switching_mw"]
        power.leakage = figures["leakage_mw"]
        return power

    def as_dict(self):
        return {"cells": self.cells, "slvt_cells": self.slvt, "internal_mw": self.internal,
                "switching_mw": self.switching, "leakage_mw": self.leakage, "total_mw": self.total}


# Inputs

def read_instances(path):
    instances = {}
    with open_input(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise CheckError(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}") from None
            if fields[0] in instances:
                raise CheckError(f"{path}:{number}: {fields[0]} listed twice")
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
                raise CheckError(f"{path}:{number}: total differs from the sum of its parts")
            instances[fields[0]] = (fields[1], [watt * 1000 for watt in watts])
    if not instances:
        raise CheckError(f"{path}: no instances")
    return instances


def read_activity(path):
    """Toggle rate per second and duty by pin or port name."""
    activity = {}
    applying = False
    with open_input(path) as text:
        lines = text.read().splitlines()
    for number, line in enumerate(lines, 1):
        if applying or not line.strip():
            continue
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {line!r}") from None
        elif line.startswith("foreach {objects setter}"):
            applying = True
        else:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")

    # The names are only ours to look up while the file maps them as we do
    if not applying or not any(ACTIVITY_NAMES in line for line in lines):
        raise CheckError(f"{path}: no '{ACTIVITY_NAMES}' in the code that applies the activity")
    if not activity:
        raise CheckError(f"{path}: no activity")
    return activity


def read_report(path):
    with open_input(path) as text:
        try:
            return float(json.load(text)["figures"]["power_mw"])
        except (ValueError, KeyError, TypeError):
            raise CheckError(f"{path}: no figures.power_mw") from None


def read_estimates(paths):
    """Added power per macro instance, from [power] macro_mw of sign-off's configuration."""
    estimates = {}
    for path in paths:
        with open_input(path) as text:
            try:
                settings = tomllib.loads(text.read())
            except tomllib.TOMLDecodeError as error:
                raise CheckError(f"{path}: {error}") from None
        estimates.update(settings.get("power", {}).get("macro_mw", {}))
    return estimates


def pairs(values, what):
    result = {}
    for value in values or []:
        name, _, path = value.partition("=")
        if not path:
            raise CheckError(f"{what} {value!r} is not NAME=FILE")
        result[name] = path
    return result


# Classes

def origin(name):
    """Who placed an instance, from its name."""
    if re.fullmatch(r"_\d+_", name):
        return "synthesis"
    if re.search(r"[.$\[]", name):
        return "RTL"
    return re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name).group(0) if name[0].isalpha() else "other"


def unit(name):
    """RTL path of a register with its bit and array indices folded."""
    if origin(name) == "synthesis":
        return "(synthesis names)"
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))


def toggle_bin(toggles):
    for index, edge in enumerate(TOGGLE_EDGES):
        if toggles < edge:
            return TOGGLE_BINS[index]
    return TOGGLE_BINS[-1]


def cell_kind(cell, macro):
    if macro.cell_class and macro.cell_class.startswith("BLOCK"):
        return "macro"
    if macro.cell_class and any(word in macro.cell_class for word in FILL_CLASSES):
        return "fill"
    if GATE.match(cell):
        return "gate"
    if macro.clock_pins:
        return "register"
    if BUFFER.match(cell):
        return "buffer"
    return "logic"


def trace_clock(layout, macros, kinds, port):
    """Buffers, inverters and gates from the clock port to the clock pins."""
    start = layout.port_net(port)
    if start is None:
        raise CheckError(f"{layout.name}: no net on port {port}")
    tree, gates, stray = set(), set(), set()
    leaves = defaultdict(int)
    nets, seen = [start], {start}
    while nets:
        net = nets.pop()
        for instance, pin in layout.net_terms[net]:
            if instance is None:
                continue
            macro = macros[layout.instances[instance]]
            if macro.directions.get(pin) != "input":
                continue
            kind = kinds[instance]
            if kind == "buffer":
                tree.add(instance)
            elif kind == "gate" and pin in macro.clock_pins:
                gates.add(instance)
            elif kind in ("register", "macro"):
                leaves[kind] += 1
                continue
            else:
                stray.add(instance)
                continue
            for out, direction in macro.directions.items():
                following = layout.net_of(instance, out)
                if direction == "output" and following and following not in seen:
                    seen.add(following)
                    nets.append(following)
    return tree, gates, stray, leaves


# Tables

def rst_table(heads, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [heads] + cells) for column in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in cells:
        lines.append(" ".join(value.ljust(width) if column == 0 else value.rjust(width)
                              for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def power_rows(groups, total, order=None):
    names = order if order is not None else sorted(groups, key=lambda name: -groups[name].total)
    return [(name, groups[name].cells, f"{groups[name].total:.3f}", f"{100 * groups[name].total / total:.1f}",
             f"{1000 * groups[name].leakage:.1f}", groups[name].slvt) for name in names if name in groups]


POWER_HEADS = ["group", "cells", "mW", "%", "leakage uW", "SLVT cells"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout sign-off read")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the layout")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--estimates", nargs="*", default=[], help="sign-off TOML files with [power] macro_mw")
    parser.add_argument("--block", nargs="*", help="NAME=REPORT of a hardened block, counted with its own run")
    parser.add_argument("--block-breakdown", nargs="*", help="NAME=JSON written by this script for a block")
    parser.add_argument("--rows", type=int, default=25, help="rows of the tables by register name")
    parser.add_argument("--out", required=True, help="output prefix, for OUT.rst and OUT.json")
    args = parser.parse_args()
    try:
        run(args)
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)


def run(args):
    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    signoff_mw = read_report(args.report)
    estimates = read_estimates(args.estimates)
    blocks = {name: read_report(path) for name, path in pairs(args.block, "--block").items()}
    block_breakdowns = pairs(args.block_breakdown, "--block-breakdown")
    macros = read_lef(args.lef)
    layout = read_def(args.def_path)

    # The power table and the layout must hold the same instances
    only_power = sorted(set(instances) - set(layout.instances))
    only_layout = sorted(set(layout.instances) - set(instances))
    if only_power or only_layout:
        raise CheckError(f"{len(only_power)} instances only in {args.instances} ({only_power[:3]}), "
                         f"{len(only_layout)} only in {args.def_path} ({only_layout[:3]})")
    unknown = sorted({cell for cell in layout.instances.values() if cell not in macros})
    if unknown:
        raise CheckError(f"no LEF for {', '.join(unknown[:5])}")
    if args.clock_port not in activity:
        raise CheckError(f"{args.activity}: no activity on port {args.clock_port}")
    cycles = activity[args.clock_port][0] / 2
    if cycles <= 0:
        raise CheckError(f"{args.activity}: port {args.clock_port} does not toggle")

    kinds = {name: cell_kind(cell, macros[cell]) for name, cell in layout.instances.items()}
    tree, gates, stray, leaves = trace_clock(layout, macros, kinds, args.clock_port)

    # Cell groups
    groups = defaultdict(Power)
    macro_power = defaultdict(Power)
    for name, (cell, row) in instances.items():
        kind = kinds[name]
        if kind == "buffer":
            group = "clock tree buffers and inverters" if name in tree else f"buffers and inverters: {origin(name)}"
        elif kind == "gate":
            group = "clock gates"
        elif kind == "register":
            group = "registers"
        elif kind == "fill":
            group = "fill and taps"
        elif kind == "macro":
            group = f"macro {cell}"
            macro_power[cell].add(row, cell)
        else:
            group = "logic"
        groups[group].add(row, cell, kind == "fill")
    instance_mw = sum(group.total for group in groups.values())

    # Threshold flavours of the logic cells
    flavours = defaultdict(Power)
    for name, (cell, row) in instances.items():
        if kinds[name] not in ("fill", "macro"):
            flavours["SLVT" if SLVT.search(cell) else "not SLVT"].add(row, cell)

    # Buffers and inverters outside the tree by what drives them
    drivers = {}
    for net, terms in layout.net_terms.items():
        for instance, pin in terms:
            if instance is None:
                if layout.ports.get(pin) == "input":
                    drivers[net] = "input port"
            elif macros[layout.instances[instance]].directions.get(pin) == "output":
                drivers[net] = kinds[instance]
    driven = defaultdict(Power)
    for name, (cell, row) in instances.items():
        if kinds[name] != "buffer" or name in tree:
            continue
        inputs = [pin for pin, direction in macros[cell].directions.items() if direction == "input"]
        net = layout.net_of(name, inputs[0]) if len(inputs) == 1 else None
        driven[drivers.get(net, "nothing")].add(row, cell)

    # Registers by unit and by activity
    by_unit = defaultdict(Power)
    by_top_unit = defaultdict(Power)
    by_toggles = defaultdict(Power)
    every_cycle = defaultdict(Power)
    holding = defaultdict(Power)
    toggle_sums = defaultdict(float)
    missing = []
    for name, (cell, row) in instances.items():
        if kinds[name] != "register":
            continue
        macro = macros[cell]
        outputs = [pin for pin, direction in macro.directions.items()
                   if direction == "output" and layout.net_of(name, pin)]
        clocks = [pin for pin in macro.clock_pins if layout.net_of(name, pin)]
        if not outputs:
            band = "output unconnected"
            toggles = 0.0
        else:
            rates = [activity.get(f"{name}.{pin}") for pin in outputs]
            if None in rates:
                missing.append(f"{name}.{outputs[rates.index(None)]}")
                continue
            toggles = max(rate for rate, _ in rates) / cycles
            band = toggle_bin(toggles)
        clock_rates = [activity.get(f"{name}.{pin}") for pin in clocks]
        if not clocks or None in clock_rates:
            missing.append(f"{name} clock pin")
            continue
        clocked = max(rate for rate, _ in clock_rates) / 2 / cycles
        key = unit(name)
        by_unit[key].add(row, cell)
        toggle_sums[key] += toggles
        by_top_unit[key.split(".")[0]].add(row, cell)
        by_toggles[band].add(row, cell)
        if clocked >= EVERY_CYCLE:
            every_cycle[band].add(row, cell)
            if band == TOGGLE_BINS[0]:
                holding[key].add(row, cell)
    if missing:
        raise CheckError(f"{args.activity}: no activity for {len(missing)} register pins, first {missing[:3]}")

    # Totals against sign-off
    block_mw = defaultdict(float)
    estimate_mw = defaultdict(float)
    for cell, power in macro_power.items():
        if cell in estimates:
            estimate_mw[cell] = power.cells * float(estimates[cell])
        elif cell in blocks:
            block_mw[cell] = power.cells * blocks[cell]
    level_mw = instance_mw + sum(block_mw.values()) + sum(estimate_mw.values())
    difference = (level_mw - signoff_mw) / signoff_mw
    messages = [f"power {args.level}: instances {instance_mw:.3f} mW, blocks {sum(block_mw.values()):.3f} mW, "
                f"estimates {sum(estimate_mw.values()):.3f} mW, in all {level_mw:.3f} mW "
                f"against sign-off's {signoff_mw:.3f} mW ({100 * difference:+.4f}%)"]
    blocks_missing = [cell for cell in macro_power if cell not in estimates and cell not in blocks
                      and macro_power[cell].total == 0]
    failures = []
    if abs(difference) > TOLERANCE:
        failures.append(f"the sum differs from sign-off's power_mw by {100 * difference:+.3f}%, "
                        f"more than {100 * TOLERANCE:.1f}%")
    if blocks_missing:
        failures.append(f"no power for macro {', '.join(blocks_missing)}: name its report with --block")

    # Clock network against sign-off's own split
    tree_power = groups.get("clock tree buffers and inverters", Power())
    gate_power = groups.get("clock gates", Power())
    clock_mw = tree_power.total + gate_power.total
    messages.append(f"clock network: {len(tree)} buffers and inverters, {len(gates)} of "
                    f"{gate_power.cells} gates, {leaves['register']} register and "
                    f"{leaves['macro']} macro clock pins, {clock_mw:.3f} mW")
    if stray:
        messages.append(f"clock network also reaches {len(stray)} other cells, first {sorted(stray)[:3]}")
    if len(gates) != gate_power.cells:
        messages.append(f"{gate_power.cells - len(gates)} clock gates are not on the traced network")
    registers_clocked = groups.get("registers", Power()).cells
    if leaves["register"] != registers_clocked:
        messages.append(f"{registers_clocked - leaves['register']} registers are not on the traced network")

    # Hierarchy by group, from each block's own breakdown
    hierarchy = None
    if block_breakdowns:
        hierarchy = defaultdict(Power)
        for name, group in groups.items():
            if not name.startswith("macro ") or name[6:] not in block_breakdowns:
                hierarchy[name].merge(group)
        for cell, path in block_breakdowns.items():
            with open_input(path) as text:
                try:
                    inner = json.load(text)
                    inner_groups = {name: Power.from_dict(figures) for name, figures in inner["groups"].items()}
                    inner_total = float(inner["level_mw"])
                except (ValueError, KeyError, TypeError):
                    raise CheckError(f"{path}: not a breakdown from this script") from None
            if cell in blocks and abs(inner_total - blocks[cell]) > TOLERANCE * blocks[cell]:
                failures.append(f"{path} sums to {inner_total:.3f} mW, and {cell}'s report to {blocks[cell]:.3f} mW")
            for name, group in inner_groups.items():
                hierarchy[name].merge(group, macro_power[cell].cells)

    # Report
    order = GROUP_ORDER + [f"buffers and inverters: {name}" for name in BUFFER_ORDER]
    order += sorted(name for name in groups if name not in order)
    text = [f"Power of {args.level}", "=" * len(f"Power of {args.level}"), ""]
    text += [f"Written by flow/checks/power_breakdown.py from {args.instances}, {args.activity}, "
             f"{args.report} and {args.def_path}.", ""]
    text += [line + "." for line in messages] + [""]
    text += ["Cell groups", "-----------", "",
             rst_table(POWER_HEADS, power_rows(groups, level_mw, order) +
                       [("instances in all", sum(group.cells for group in groups.values()), f"{instance_mw:.3f}",
                         f"{100 * instance_mw / level_mw:.1f}", "", "")]), ""]
    if block_mw or estimate_mw:
        rows = [(f"{macro_power[cell].cells} x {cell}, own run", f"{value:.3f}") for cell, value in block_mw.items()]
        rows += [(f"{macro_power[cell].cells} x {cell}, Liberty", f"{macro_power[cell].total:.3f}")
                 for cell in sorted(macro_power) if cell not in blocks]
        rows += [(f"{macro_power[cell].cells} x {cell}, estimate", f"{value:.3f}") for cell, value in estimate_mw.items()]
        own = instance_mw - sum(power.total for power in macro_power.values())
        rows.append((f"{args.level}'s own cells", f"{own:.3f}"))
        rows.append(("in all", f"{level_mw:.3f}"))
        memories = sum(macro_power[cell].total for cell in macro_power if cell not in blocks) + sum(estimate_mw.values())
        rows.append(("logic of the hierarchy (all less the SRAMs)", f"{signoff_mw - memories:.3f}"))
        text += ["Level", "-----", "", rst_table(["part", "mW"], rows), ""]
    if hierarchy:
        rows = power_rows(hierarchy, level_mw, order + sorted(name for name in hierarchy if name not in order))
        rows += [(f"{macro_power[cell].cells} x {cell}, estimate", "", f"{value:.3f}", f"{100 * value / level_mw:.1f}", "", "")
                 for cell, value in estimate_mw.items()]
        total = sum(group.total for group in hierarchy.values()) + sum(estimate_mw.values())
        rows.append(("in all", sum(group.cells for group in hierarchy.values()), f"{total:.3f}",
                     f"{100 * total / level_mw:.1f}", "", ""))
        text += ["Hierarchy by group", "------------------", "", rst_table(POWER_HEADS, rows), ""]
    rows = [(name, flavours[name].cells, f"{flavours[name].total:.3f}", f"{100 * flavours[name].total / level_mw:.1f}",
             f"{1000 * flavours[name].leakage:.1f}", flavours[name].slvt) for name in ("not SLVT", "SLVT") if name in flavours]
    text += ["Threshold flavours, fill and macros left out", "--------------------------------------------", "",
             rst_table(["flavour"] + POWER_HEADS[1:], rows), ""]
    rows = [(DRIVER_NAMES.get(name, name), driven[name].cells, f"{driven[name].total:.3f}",
             f"{100 * driven[name].total / level_mw:.1f}", f"{1000 * driven[name].leakage:.1f}", driven[name].slvt)
            for name in sorted(driven, key=lambda key: -driven[key].total)]
    text += ["Buffers and inverters outside the tree by driver", "------------------------------------------------", "",
             rst_table(["driven by"] + POWER_HEADS[1:], rows), ""]
    heads = ["toggles per cycle", "registers", "mW", "%", "clocked in 90% of cycles", "their mW"]
    rows = [(band, by_toggles[band].cells, f"{by_toggles[band].total:.3f}",
             f"{100 * by_toggles[band].total / level_mw:.1f}", every_cycle[band].cells, f"{every_cycle[band].total:.3f}")
            for band in TOGGLE_BINS + ["output unconnected"] if band in by_toggles]
    text += ["Registers by output activity", "----------------------------", "", rst_table(heads, rows), ""]
    held = sorted(holding, key=lambda key: -holding[key].total)
    rows = [(key, holding[key].cells, f"{holding[key].total:.3f}") for key in held[:args.rows]]
    if rows:
        title = f"Registers clocked in 90% of cycles that toggle below 0.001, largest {len(rows)} of {len(held)}"
        text += [title, "-" * len(title), "", rst_table(["register", "bits", "mW"], rows), ""]
    text += ["Registers by unit", "-----------------", "",
             rst_table(["unit", "registers", "mW", "%", "leakage uW", "SLVT cells"], power_rows(by_top_unit, level_mw)), ""]
    top_units = sorted(by_unit, key=lambda key: -by_unit[key].total)
    rows = [(key, by_unit[key].cells, f"{by_unit[key].total:.3f}", f"{toggle_sums[key] / by_unit[key].cells:.4f}")
            for key in top_units[:args.rows]]
    title = f"Registers by RTL name, largest {len(rows)} of {len(top_units)}"
    text += [title, "-" * len(title), "", rst_table(["register", "bits", "mW", "toggles per cycle"], rows), ""]

    figures = {
        "level": args.level, "signoff_power_mw": signoff_mw, "level_mw": level_mw, "instance_mw": instance_mw,
        "block_mw": block_mw, "estimate_mw": estimate_mw, "clock_cycles_per_s": cycles,
        "groups": {name: group.as_dict() for name, group in groups.items()},
        "hierarchy": {name: group.as_dict() for name, group in hierarchy.items()} if hierarchy else None,
        "registers_by_toggles": {name: group.as_dict() for name, group in by_toggles.items()},
        "registers_clocked_every_cycle": {name: group.as_dict() for name, group in every_cycle.items()},
        "flavours": {name: group.as_dict() for name, group in flavours.items()},
        "buffers_by_driver": {name: group.as_dict() for name, group in driven.items()},
        "registers_holding": {key: holding[key].as_dict() for key in held},
        "registers_by_unit": {key: dict(by_unit[key].as_dict(), toggles_per_cycle=toggle_sums[key] / by_unit[key].cells)
                              for key in top_units},
        "clock_tree": sorted(tree), "clock_gates": sorted(gates), "clock_stray": sorted(stray),
    }
    with open(f"{args.out}.rst", "w") as report:
        report.write("\n".join(text))
    with open(f"{args.out}.json", "w") as report:
        json.dump(figures, report, indent=1)
    for line in messages:
        print(line)
    print(f"tables in {args.out}.rst")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
