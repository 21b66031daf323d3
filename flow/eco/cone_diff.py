#!/usr/bin/env python3
"""Functional patch of a routed netlist: the registers whose next state differs
between two syntheses, with the gates of their new cones, as OpenROAD Tcl.

Two syntheses of nearly equal RTL differ in structure all over the design,
so the registers are compared by function: both netlists are simulated on
the same random values of every register output, macro output and input
port, and a register input whose values differ has a new cone. Nets of the
new cone whose values equal a net of the old netlist that the layout still
has are taken from the layout. The simulation only selects what to copy;
the equivalence checks of the patched netlist are the proof."""

import argparse
import gzip
import random
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*,?\s*$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
CONSTANT = re.compile(r"^TIE(HI|LO)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lefs):
    directions = {}
    macro = pin = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_functions(libs):
    """Output pin functions of every cell, as Python expressions on its input pins."""
    functions = {}
    cell = pin = None
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


def read_netlist(path, top):
    """Cells of the top module: name -> (master, {pin: net})."""
    cells = {}
    ports = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            stripped = line.strip()
            match = re.match(r"^(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", stripped)
            if match:
                ports[plain(match.group(3))] = match.group(1)
                continue
            if current is None:
                match = CELL.match(line)
                if match and match.group(1) not in ("wire", "input", "output", "module"):
                    current = plain(match.group(2))
                    cells[current] = (match.group(1), {})
                continue
            if stripped == ");":
                current = None
                continue
            match = CONNECTION.match(stripped)
            if not match:
                sys.exit(f"cone_diff: unparsed line in {path}: {stripped}")
            net = match.group(2).strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    cells[current][1][f"{match.group(1)}[{len(bits) - 1 - index}]"] = plain(bit)
            elif net:
                cells[current][1][match.group(1)] = plain(net)
    if not cells:
        sys.exit(f"cone_diff: no cells of {top} in {path}")
    return cells, ports


class Netlist:
    def __init__(self, path, top, directions):
        self.cells, self.ports = read_netlist(path, top)
        self.directions = directions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"cone_diff: no LEF for {master} ({name})")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.memo = {}

    def boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_L", "_SL", "_R"))

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master].get(pin) != "OUTPUT")

    def simulate(self, functions, width, seed):
        """Values of every net for random boundary values, width patterns at once."""
        mask = (1 << width) - 1
        values = {}

        def boundary_value(key):
            return random.Random(f"{seed}:{key}").getrandbits(width)

        order = sorted(self.driver)
        for net in order:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                source = self.driver.get(top)
                if source is None:
                    if re.match(r"^1'[bh]([01])$", top):
                        values[top] = mask if top.endswith("1") else 0
                    else:
                        values[top] = boundary_value(f"net:{top}")
                    stack.pop()
                    continue
                name, pin = source
                master = self.cells[name][0]
                if CONSTANT.match(master):
                    values[top] = mask if master.startswith("TIEHI") else 0
                    stack.pop()
                    continue
                if self.boundary(name):
                    values[top] = boundary_value(f"reg:{name}:{pin}")
                    stack.pop()
                    continue
                pending = [n for _, n in self.inputs(name) if n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                function = functions.get(master, {}).get(pin)
                if function is None:
                    sys.exit(f"cone_diff: no function for {master}/{pin}")
                pins = dict((p, values[n]) for p, n in self.inputs(name))
                values[top] = eval(function, {}, pins) & mask
                stack.pop()
        return values


def read_def_names(path):
    """Instance and net names of a DEF, with each instance's master."""
    insts = {}
    nets = set()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] == "-":
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    insts[name] = words[2]
                elif section == "NETS":
                    nets.add(name)
    return insts, nets


def tcl(name):
    """A name as the layout database holds it (DEF escapes), in Tcl braces."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, args.top, directions)
    new = Netlist(args.new, args.top, directions)
    layout_insts, layout_nets = read_def_names(args.layout)
    functions = read_functions(args.lib)
    old_values = old.simulate(functions, args.patterns, 1)
    new_values = new.simulate(functions, args.patterns, 1)

    def value(netlist_values, net):
        if net not in netlist_values:
            return random.Random(f"1:net:{net}").getrandbits(args.patterns)
        return netlist_values[net]

    old_by_value = {}
    for net in sorted(old_values):
        if net in layout_nets and old.driver.get(net) and not old.boundary(old.driver[net][0]):
            old_by_value.setdefault(old_values[net], net)

    # Boundary pins whose cone changed, and registers that are new
    added = sorted(name for name in new.cells if name not in old.cells)
    removed = sorted(name for name in old.cells if name not in new.cells and old.boundary(name))
    changed = []
    for name in sorted(new.cells):
        if not new.boundary(name) or name not in old.cells:
            continue
        for pin, net in new.inputs(name):
            old_net = old.cells[name][1].get(pin)
            if old_net is None or value(old_values, old_net) != value(new_values, net):
                changed.append((name, pin, net))
    added_registers = [name for name in added if new.boundary(name)]
    # A new register's clock comes from a neighbour below, which keeps it
    # on the routed clock tree.
    for name in added_registers:
        for pin, net in new.inputs(name):
            if pin != "CLK":
                changed.append((name, pin, net))
    for port, direction in new.ports.items():
        if direction == "output" and port in new.driver:
            if value(old_values, port) != value(new_values, port):
                sys.exit(f"cone_diff: output {port} changed, which this script does not patch")
    if removed:
        sys.exit(f"cone_diff: registers removed by the change ({' '.join(removed[:5])}), which this script does not patch")

    # Gates to copy: the new cones down to nets that the layout already has
    copies = []
    copied = set()
    sources = {}

    def source_of(net):
        """Layout net for a net of the new netlist, or None if it must be built."""
        if net in sources:
            return sources[net]
        driver = new.driver.get(net)
        if driver is None:
            sources[net] = ("net", net)
        elif driver[0] not in old.cells and new.boundary(driver[0]):
            sources[net] = ("new_register", driver)
        elif new.boundary(driver[0]) and not CONSTANT.match(new.cells[driver[0]][0]):
            if driver[0] not in layout_insts:
                sys.exit(f"cone_diff: {driver[0]} is not in the layout")
            sources[net] = ("pin", driver)
        else:
            match = old_by_value.get(value(new_values, net))
            sources[net] = ("net", match) if match else None
        return sources[net]

    stack = [net for _, _, net in changed]
    while stack:
        net = stack.pop()
        if source_of(net) is not None:
            continue
        gate = new.driver[net][0]
        if gate in copied:
            continue
        copied.add(gate)
        copies.append(gate)
        stack.extend(input_net for _, input_net in new.inputs(gate))

    # Tcl for the loaded database
    prefix = args.prefix
    lines = ["# Generated by flow/eco/cone_diff.py: the functional patch of an ECO", "set block [ord::get_db_block]",
             "set db [ord::get_db]", "set eco_added {}", "set eco_rewired {}", "set eco_touched {}"]
    lines.append("proc eco_net {block name} {\n    set net [$block findNet $name]\n"
                 "    if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }\n    return $net\n}")
    lines.append("proc eco_pin_net {block inst pin} {\n    set net [[[$block findInst $inst] findITerm $pin] getNet]\n"
                 "    if {$net eq \"NULL\"} { error \"eco: $inst/$pin has no net\" }\n    return $net\n}")

    def layout_net_expr(net):
        kind, value = source_of(net)
        if kind == "net":
            return f"[$block findNet {tcl(value)}]"
        if kind == "pin":
            return f"[eco_pin_net $block {tcl(value[0])} {{{value[1]}}}]"
        if kind == "new_register":
            return f"[eco_net $block {tcl(prefix + net)}]"
        raise AssertionError(kind)

    def net_expr(net):
        if source_of(net) is None:
            return f"[eco_net $block {tcl(prefix + net)}]"
        return layout_net_expr(net)

    # New registers take the scan flop of their size, as the scan swap does,
    # and the clock and scan enable of their nearest-named neighbour.
    for name in added_registers:
        master, pins = new.cells[name]
        match = re.match(r"^DFFHQN(x[1-3])_ASAP7_75t_(L|SL|R)$", master)
        if not match:
            sys.exit(f"cone_diff: new register {name} is a {master}, which has no scan twin here")
        scan_master = f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"
        clock = pins["CLK"]
        siblings = [other for other, (m, p) in new.cells.items()
                    if other in layout_insts and p.get("CLK") == clock and SEQUENTIAL.match(m) and other != name]
        if not siblings:
            sys.exit(f"cone_diff: no placed register shares the clock of {name}")
        sibling = max(siblings, key=lambda other: (len(commonprefix(other, name)), other))
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {scan_master}] {tcl(name)}]")
        lines.append(f"[$inst findITerm CLK] connect [eco_pin_net $block {tcl(sibling)} CLK]")
        lines.append(f"[$inst findITerm SE] connect [eco_pin_net $block {tcl(sibling)} SE]")
        lines.append(f"[$inst findITerm QN] connect [eco_net $block {tcl(prefix + pins['QN'])}]")
        lines.append(f"lappend eco_added {tcl(name)}")

    for gate in copies:
        master, pins = new.cells[gate]
        name = prefix + gate
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl(name)}]")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {{{pin}}}] connect {net_expr(net)}")
        lines.append(f"lappend eco_added {tcl(name)}")

    for name, pin, net in changed:
        lines.append(f"set term [[$block findInst {tcl(name)}] findITerm {{{pin}}}]")
        lines.append("if {[$term getNet] ne \"NULL\"} { lappend eco_touched [[$term getNet] getName] }")
        lines.append("$term disconnect")
        lines.append(f"$term connect {net_expr(net)}")
        lines.append(f"lappend eco_rewired {tcl(name + '/' + pin)}")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"registers added: {len(added_registers)}\n")
        for name in added_registers:
            handle.write(f"  {name}\n")
        handle.write(f"register pins with a new cone: {sum(name not in added_registers for name, _, _ in changed)}\n")
        for name, pin, net in changed:
            if name not in added_registers:
                handle.write(f"  {name}/{pin}\n")
        handle.write(f"gates copied from the new netlist: {len(copies)}\n")
        for gate in copies:
            handle.write(f"  {gate} {new.cells[gate][0]}\n")
    print(f"cone_diff: {len(added_registers)} registers added, {len(changed)} pins rewired, {len(copies)} gates copied")


def commonprefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
