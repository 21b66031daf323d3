"""Readers for the DEF, LEF and Verilog netlists that the checks take apart."""

import re
from collections import defaultdict


class CheckError(Exception):
    """An input that is missing, or that the reader cannot make sense of."""


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}") from None


def unescape(name):
    return name.replace("\\", "")


class Design:
    """Ports, instances and nets of one module, from a DEF or a netlist."""

    def __init__(self, name):
        self.name = name
        self.ports = {}                      # bit name -> input, output or inout
        self.instances = {}                  # name -> master
        self.connections = defaultdict(dict)  # instance -> {pin bit: net}
        self.net_terms = defaultdict(list)   # net -> [(instance or None, pin or port)]

    def connect(self, instance, pin, net):
        self.connections[instance][pin] = net
        self.net_terms[net].append((instance, pin))

    def net_of(self, instance, pin):
        return self.connections.get(instance, {}).get(pin)

    def port_net(self, port):
        for net, terms in self.net_terms.items():
            if (None, port) in terms:
                return net
        return None


# DEF

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}


class Layout(Design):
    """A placed or routed DEF: the netlist plus places, rows and supply wires."""

    def __init__(self, name):
        super().__init__(name)
        self.units = 1000
        self.die = None
        self.rows = []            # (x0, y0, x1, y1) in um
        self.places = {}          # instance -> (x, y, orientation, status)
        self.pins = {}            # port -> (layer, x, y) centre in um
        self.supply_layers = set()
        self.supply_pin_layers = set()
        self.wire_layers = set()   # layers of the signal and clock routes


def read_def(path):
    layout = None
    section = None
    statement = []
    site_sizes = {"asap7sc7p5t": (0.054, 0.27)}
    with open_input(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout = Layout(words[1])
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) / layout.units for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    site = words[2]
                    x, y = int(words[3]) / layout.units, int(words[4]) / layout.units
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = int(words[11]) / layout.units if len(words) > 11 else 0
                    width, height = site_sizes.get(site, (step_x, 0.27))
                    layout.rows.append((x, y, x + max(step_x, width) * count_x, y + height * count_y))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            read_def_statement(layout, section, statement)
            statement = []
    if layout is None or layout.die is None:
        raise CheckError(f"{path}: no design or die area")
    return layout


def read_def_statement(layout, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        layout.instances[name] = words[2]
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = int(words[at + 2]) / layout.units, int(words[at + 3]) / layout.units
                layout.places[name] = (x, y, ORIENTATIONS[words[at + 5]], status)
    elif section == "PINS":
        if "SPECIAL" in words:
            layout.supply_pin_layers.update(words[at + 1] for at, word in enumerate(words[:-1]) if word == "LAYER")
            return
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "inout"
        layout.ports[name] = direction
        net = unescape(words[words.index("NET") + 1]) if "NET" in words else name
        layout.connect(None, name, net)
        status = "PLACED" if "PLACED" in words else "FIXED" if "FIXED" in words else None
        if "LAYER" in words and status:
            layer = words[words.index("LAYER") + 1]
            at = words.index(status)
            x, y = int(words[at + 2]) / layout.units, int(words[at + 3]) / layout.units
            layout.pins[name] = (layer, x, y)
    elif section == "NETS":
        index = 2
        while index < len(words) and words[index] == "(":
            instance, pin = words[index + 1], unescape(words[index + 2])
            if instance != "PIN":
                layout.connect(unescape(instance), pin, name)
            index += 4
        for at, word in enumerate(words[index:-1], index):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layout.wire_layers.add(words[at + 1])
    elif section == "SPECIALNETS":
        for at, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layout.supply_layers.add(words[at + 1])


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.cell_class = None
        self.directions = {}     # pin -> input, output or inout
        self.clock_pins = set()
        self.signal_boxes = []   # rectangles of signal pins, um


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        use_signal = True
        with open_input(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros[words[1]] = Macro(words[1])
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    use_signal = True
                elif pin and words[0] == "DIRECTION":
                    macro.directions[pin] = words[1].lower()
                elif pin and words[0] == "USE":
                    use_signal = words[1] not in ("POWER", "GROUND")
                    if words[1] == "CLOCK":
                        macro.clock_pins.add(pin)
                elif pin and use_signal and words[0] == "RECT":
                    macro.signal_boxes.append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [macro.name]:
                    macro = None
    if not macros:
        raise CheckError(f"no macros in {' '.join(paths)}")
    return macros


def pin_directions(macros):
    """Pin directions of every master, with bus pins by bit as the netlists name them."""
    return {name: {unescape(pin): direction for pin, direction in macro.directions.items()}
            for name, macro in macros.items()}


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def read_verilog(paths):
    """Structural netlists: every module, with bit-level nets and connections."""
    modules = {}
    for path in paths:
        with open_input(path) as handle:
            words = list(tokens(handle.read()))
        at = 0
        while at < len(words):
            if words[at] == "module":
                at = read_module(words, at + 1, modules, path)
            else:
                at += 1
    return modules


def read_module(words, at, modules, path):
    design = Design(unescape(words[at]))
    widths = {}
    aliases = {}

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    def bits(expression):
        """Bit names of an expression, most significant first."""
        result = []
        index = 0
        while index < len(expression):
            word = expression[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:] \
                    if not re.search(r"[xXzZ?]", value) else "x" * int(size or 1)
                width = int(size) if size else len(digits)
                result += [f"1'b{bit}" for bit in digits.zfill(width)[-width:]]
                index += 1
                continue
            name = unescape(word)
            if expression[index + 1:index + 2] == ["["]:
                close = expression.index("]", index)
                inside = expression[index + 2:close]
                if ":" in inside:
                    high, low = int(inside[0]), int(inside[2])
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    result.append(f"{name}[{inside[0]}]")
                index = close + 1
                continue
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                result.append(name)
            index += 1
        return result

    # Header
    while words[at] != ";":
        at += 1
    at += 1

    instances = []
    while words[at] != "endmodule":
        statement = []
        while words[at] != ";":
            statement.append(words[at])
            at += 1
        at += 1
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            rest = statement[1:]
            width = None
            if rest[:1] == ["["]:
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [unescape(word) for word in rest if word != ","]:
                if width:
                    widths[name] = width
                if keyword in ("input", "output", "inout"):
                    for bit in bits([name]) if width else [name]:
                        design.ports[bit] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            for target, source in zip(bits(statement[1:equals]), bits(statement[equals + 1:])):
                aliases[target] = source
        else:
            instances.append(statement)

    # Instances, after every declaration is known
    for statement in instances:
        master, name = unescape(statement[0]), unescape(statement[1])
        if statement[2] == "#":
            raise CheckError(f"{path}: {design.name}.{name} has parameters, not a flat netlist")
        design.instances[name] = master
        index = 3
        while index < len(statement):
            if statement[index] == "." and index + 2 < len(statement):
                pin = unescape(statement[index + 1])
                depth = 0
                close = index + 2
                while True:
                    if statement[close] == "(":
                        depth += 1
                    elif statement[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                connected = bits(statement[index + 3:close])
                if len(connected) == 1:
                    design.connections[name][pin] = connected[0]
                else:
                    for offset, net in enumerate(reversed(connected)):
                        design.connections[name][f"{pin}[{offset}]"] = net
                index = close + 1
            else:
                index += 1

    # Nets by their resolved names
    for port in design.ports:
        design.net_terms[resolve(port)].append((None, port))
    for name, pins in design.connections.items():
        for pin, net in pins.items():
            pins[pin] = resolve(net)
            design.net_terms[pins[pin]].append((name, pin))
    modules[design.name] = design
    return at + 1


# Scan chains

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def driver(design, net, directions, blocks):
    """The instance pin or input port that drives a net."""
    for instance, pin in design.net_terms.get(net, []):
        if instance is None:
            if design.ports.get(pin) == "input":
                return None, pin
            continue
        master = design.instances[instance]
        pins = blocks[master].ports if master in blocks else directions.get(master, {})
        if pins.get(pin) == "output":
            return instance, pin
    return None


def trace_chain(design, output_port, directions, blocks=None):
    """Walk a scan chain back from its output port.

    Returns the input port it starts from, its scan flops in shift order and
    whether the data arrive inverted. A hardened block on the way is walked
    through with its own design from blocks."""
    blocks = blocks or {}
    net = design.port_net(output_port)
    if net is None:
        raise CheckError(f"{design.name}: no net on {output_port}")
    flops = []
    inverted = False
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"{design.name}: {output_port} chain loops at net {net}")
        seen.add(net)
        source = driver(design, net, directions, blocks)
        if source is None:
            raise CheckError(f"{design.name}: {output_port} chain has no driver on net {net}")
        instance, pin = source
        if instance is None:
            flops.reverse()
            return pin, flops, inverted
        master = design.instances[instance]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            inverted = not inverted
            net = design.net_of(instance, "SI")
        elif BUFFER.match(master):
            net = design.net_of(instance, "A")
        elif INVERTER.match(master):
            inverted = not inverted
            net = design.net_of(instance, "A")
        elif master.startswith("TIE"):
            raise CheckError(f"{design.name}: {output_port} is tied by {instance}, so its chain is not stitched")
        elif master in blocks:
            start, inner, inner_inverted = trace_chain(blocks[master], pin, directions, blocks)
            flops += [f"{instance}/{flop}" for flop in reversed(inner)]
            inverted ^= inner_inverted
            net = design.net_of(instance, start)
        else:
            raise CheckError(f"{design.name}: {output_port} chain meets {master} {instance}/{pin}, "
                             f"which is no scan flop, buffer or inverter")
        if net is None or net.startswith("1'b"):
            raise CheckError(f"{design.name}: {output_port} chain is open or tied before {instance}")
