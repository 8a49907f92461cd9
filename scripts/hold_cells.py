#!/usr/bin/env python3
"""Sorts the hold-repair cells of a flat netlist by the endpoints that they serve, and estimates what a chain of the
library's hold buffers would cost in place of each."""

import argparse
import collections
import itertools
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import leakage_average  # noqa: E402

CLASSES = ["sram", "scan", "register", "port", "other"]
CLASS_TITLES = {"sram": "SRAM inputs", "scan": "scan inputs", "register": "register to register", "port": "ports",
                "other": "other"}
EDGES = ("rise", "fall")
MAX_CHAIN = 8
# a branch's load is rounded down to this step, which can only understate a chain's delay
LOAD_STEP = 0.1

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
# a simple attribute may end at the line end instead of a semicolon, as some of the kit's files have it
UNTERMINATED = re.compile(r"^(\s*\w+\s*:\s*[^;{}\n]*[^;{}\s])[ \t]*$", re.M)
LIBERTY_TYPE = re.compile(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}")
TIME_UNIT = re.compile(r"\btime_unit\s*:\s*\"?\s*([0-9.]+)\s*([a-zA-Z]+)\s*\"?\s*;")
CAP_UNIT = re.compile(r"\bcapacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*\"?([a-zA-Z]+)\"?\s*\)")
TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class InputError(Exception):
    pass


# liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group_body(tokens, position, group, where):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        if position + 1 >= len(tokens):
            break
        following = tokens[position + 1]
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            if end >= len(tokens):
                break
            group.attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = position + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end + 1 >= len(tokens):
                break
            arguments = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            if tokens[end + 1] == "{":
                child = Group(token, arguments)
                position = parse_group_body(tokens, end + 2, child, where)
                group.groups.append(child)
            else:
                group.attributes[token] = arguments
                position = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            raise InputError(f"{where}: Liberty statement not understood at '{token} {following}'")
    raise InputError(f"{where}: Liberty group {group.kind} ({', '.join(group.arguments)}) not closed")


def numbers(text, where):
    try:
        return [float(value) for value in re.split(r"[,\s]+", " ".join(text).replace("\\", " ").strip()) if value]
    except ValueError:
        raise InputError(f"{where}: table values not understood")


class Table:
    def __init__(self, group, where, time_scale, cap_scale):
        index_1 = group.attributes.get("index_1")
        index_2 = group.attributes.get("index_2")
        values = group.attributes.get("values")
        if index_1 is None or index_2 is None or values is None:
            raise InputError(f"{where}: table {group.kind} needs index_1, index_2 and values")
        self.slews = [value * time_scale for value in numbers(index_1, where)]
        self.loads = [value * cap_scale for value in numbers(index_2, where)]
        flat = [value * time_scale for value in numbers(values, where)]
        if len(flat) != len(self.slews) * len(self.loads):
            raise InputError(f"{where}: table {group.kind} has {len(flat)} values for "
                             f"{len(self.slews)} x {len(self.loads)} indices")
        self.values = [flat[row * len(self.loads):(row + 1) * len(self.loads)] for row in range(len(self.slews))]

    def lookup(self, slew, load):
        # bilinear, extrapolated from the end intervals as the timer does
        def bracket(axis, value):
            index = 0
            while index < len(axis) - 2 and value > axis[index + 1]:
                index += 1
            span = axis[index + 1] - axis[index]
            return index, (value - axis[index]) / span

        row, row_part = bracket(self.slews, slew)
        column, column_part = bracket(self.loads, load)
        low = self.values[row][column] + column_part * (self.values[row][column + 1] - self.values[row][column])
        high = (self.values[row + 1][column]
                + column_part * (self.values[row + 1][column + 1] - self.values[row + 1][column]))
        return low + row_part * (high - low)


class Cell:
    def __init__(self, name, group, where, time_scale, cap_scale, bus_types):
        self.name = name
        try:
            self.area = float(group.attributes["area"])
        except (KeyError, ValueError):
            raise InputError(f"{where}: cell {name} has no area")
        self.sequential = any(group.children(kind) for kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.memory = bool(group.children("memory"))
        self.directions = {}
        self.capacitance = {}
        self.clock_pins = set()
        self.functions = {}
        self.timing = {}
        self.bus_bits = {}
        pins = [(pin, None) for pin in group.children("pin")]
        for bus in group.children("bus"):
            kind = bus.attributes.get("bus_type")
            if kind not in bus_types:
                raise InputError(f"{where}: bus {bus.arguments[0]} of {name} has an unknown type {kind}")
            self.bus_bits[bus.arguments[0]] = bus_types[kind]
            pins += [(Group("pin", [f"{bus.arguments[0]}[{bit}]"]), bus) for bit in bus_types[kind]]
        for pin, bus in pins:
            attributes = dict(bus.attributes) if bus is not None else {}
            attributes.update(pin.attributes)
            pin_name = pin.arguments[0]
            direction = attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise InputError(f"{where}: pin {pin_name} of {name} has no direction")
            self.directions[pin_name] = direction
            if "capacitance" in attributes:
                self.capacitance[pin_name] = float(attributes["capacitance"]) * cap_scale
            if attributes.get("clock") == "true":
                self.clock_pins.add(pin_name)
            if "function" in attributes:
                self.functions[pin_name] = attributes["function"].strip()
            for timing in pin.children("timing"):
                tables = {}
                for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    found = timing.children(kind)
                    if found:
                        tables[kind] = Table(found[0], f"{where}: {name}/{pin_name}", time_scale, cap_scale)
                self.timing[(timing.attributes.get("related_pin", "").strip('"'), pin_name)] = tables

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(path):
    """Returns the text of each cell of a Liberty file, with the file's units and bus types."""
    with leakage_average.open_text(path) as handle:
        text = leakage_average.COMMENT.sub(" ", handle.read()).replace("\\\n", " ")
    text = UNTERMINATED.sub(r"\1;", text)
    starts = list(LIBERTY_CELL.finditer(text))
    if not starts:
        raise InputError(f"{path}: no cells")
    header = text[:starts[0].start()]
    time_unit = TIME_UNIT.search(header)
    cap_unit = CAP_UNIT.search(header)
    if time_unit is None or cap_unit is None:
        raise InputError(f"{path}: no time_unit or capacitive_load_unit")
    try:
        time_scale = float(time_unit.group(1)) * TIME_SCALE[time_unit.group(2).lower()]
        cap_scale = float(cap_unit.group(1)) * CAP_SCALE[cap_unit.group(2).lower()]
    except KeyError:
        raise InputError(f"{path}: units {time_unit.group(0)} {cap_unit.group(0)} not understood")
    bus_types = {}
    for name, body in LIBERTY_TYPE.findall(header):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+?)\s*;", body))
        try:
            first, last = int(fields["bit_from"]), int(fields["bit_to"])
        except (KeyError, ValueError):
            raise InputError(f"{path}: type {name} has no bit_from and bit_to")
        step = 1 if last >= first else -1
        bus_types[name] = list(range(first, last + step, step))

    cells = {}
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        cells.setdefault(start.group(1), (path, text[start.end():end], time_scale, cap_scale, bus_types))
    return cells


class Library:
    """Cells of several Liberty files, the first file that has a cell giving it; each is parsed when first used."""

    def __init__(self, paths):
        self.sources = {}
        self.cells = {}
        for path in paths:
            for name, source in read_liberty(path).items():
                self.sources.setdefault(name, source)

    def __contains__(self, name):
        return name in self.sources

    def __getitem__(self, name):
        if name not in self.cells:
            path, body, time_scale, cap_scale, bus_types = self.sources[name]
            group = Group("cell", [name])
            parse_group_body(LIBERTY_TOKEN.findall(body), 0, group, path)
            self.cells[name] = Cell(name, group, path, time_scale, cap_scale, bus_types)
        return self.cells[name]


def read_leakage(paths):
    leakage = {}
    for path in paths:
        for name, value in leakage_average.read_liberty(path, "VDD").items():
            leakage.setdefault(name, value)
    return leakage


# netlist

class Netlist:
    def __init__(self):
        self.instances = {}
        self.connections = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}

    def root(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net


def statements(path):
    """Yields (line, tokens) for each statement of a Verilog netlist, endmodule as a statement of its own."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    line = 1
    position = 0
    statement = []
    start_line = None
    for match in VERILOG_TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group(0)
        if token == "endmodule" and not statement:
            yield line, [token]
            continue
        if start_line is None:
            start_line = line
        if token == ";":
            yield start_line, statement
            statement = []
            start_line = None
        else:
            statement.append(token)
    if statement:
        raise InputError(f"{path}: the netlist ends inside a statement at line {start_line}")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position, netlist, where):
    """Returns (bits, position) for a net expression, most significant bit first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while True:
            part, position = parse_expression(tokens, position, netlist, where)
            bits += part
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return bits, position + 1
            else:
                raise InputError(f"{where}: concatenation not understood at '{tokens[position]}'")
    if re.fullmatch(r"[0-9]+", token) and position + 1 < len(tokens) and tokens[position + 1].startswith("'"):
        width = int(token)
        return [None] * width, position + 2
    if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token):
        name = net_name(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == "]" and tokens[position + 2].isdigit():
                return [f"{name}[{tokens[position + 2]}]"], position + 4
            if tokens[position + 3] == ":" and tokens[position + 5] == "]":
                first, last = int(tokens[position + 2]), int(tokens[position + 4])
                step = 1 if last >= first else -1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position + 6
            raise InputError(f"{where}: bit select of {name} not understood")
        if name in netlist.widths:
            return [f"{name}[{bit}]" for bit in netlist.widths[name]], position + 1
        return [name], position + 1
    raise InputError(f"{where}: net expression not understood at '{token}'")


def read_netlist(path, library):
    netlist = Netlist()
    modules = 0
    for line, tokens in statements(path):
        where = f"{path}:{line}"
        head = tokens[0] if tokens else ""
        if head == "endmodule":
            continue
        if head == "module":
            modules += 1
            continue
        if head in DECLARATIONS:
            position = 1
            bits = None
            if len(tokens) > 5 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
                first, last = int(tokens[2]), int(tokens[4])
                step = 1 if last >= first else -1
                bits = list(range(first, last + step, step))
                position = 6
            names = tokens[position:]
            if not names or any(not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*|,", name) for name in names):
                raise InputError(f"{where}: declaration not understood: {' '.join(tokens[:8])}")
            for name in (net_name(name) for name in names if name != ","):
                if bits is not None:
                    netlist.widths[name] = bits
                if head in ("input", "output", "inout"):
                    for bit_name in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                        netlist.ports[bit_name] = head
            continue
        if head == "assign":
            try:
                left, position = parse_expression(tokens, 1, netlist, where)
                if tokens[position] != "=":
                    raise IndexError
                right, position = parse_expression(tokens, position + 1, netlist, where)
            except IndexError:
                raise InputError(f"{where}: assignment not understood: {' '.join(tokens[:8])}")
            if position != len(tokens) or len(left) != len(right):
                raise InputError(f"{where}: assignment not understood: {' '.join(tokens[:8])}")
            for target, source in zip(left, right):
                if target is None:
                    raise InputError(f"{where}: assignment to a constant")
                netlist.aliases[netlist.root(target)] = netlist.root(source) if source is not None else None
            continue

        # an instance: master, instance name, then named connections
        if (len(tokens) < 4 or not re.fullmatch(r"[A-Za-z_][\w$]*", head) or tokens[2] != "("
                or tokens[-1] != ")"):
            raise InputError(f"{where}: statement not understood: {' '.join(tokens[:8])}")
        if head not in library:
            raise InputError(f"{where}: master {head} is in none of the Liberty files")
        master = library[head]
        instance = net_name(tokens[1])
        connections = {}
        position = 3
        try:
            while tokens[position] != ")":
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise InputError(f"{where}: connection of {instance} not understood")
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    bits, position = [], position + 4
                else:
                    bits, position = parse_expression(tokens, position + 3, netlist, where)
                    if tokens[position] != ")":
                        raise InputError(f"{where}: connection {pin} of {instance} not understood")
                    position += 1
                if tokens[position] == ",":
                    position += 1
                if pin in master.bus_bits:
                    if len(bits) != len(master.bus_bits[pin]):
                        raise InputError(f"{where}: {instance}/{pin} has {len(bits)} bits, "
                                         f"the bus {len(master.bus_bits[pin])}")
                    for bit, net in zip(master.bus_bits[pin], bits):
                        connections[f"{pin}[{bit}]"] = net
                elif pin in master.directions:
                    if len(bits) > 1:
                        raise InputError(f"{where}: {instance}/{pin} has {len(bits)} bits")
                    connections[pin] = bits[0] if bits else None
                else:
                    raise InputError(f"{where}: {head} has no pin {pin}")
        except IndexError:
            raise InputError(f"{where}: instance {instance} not closed")
        if position != len(tokens) - 1:
            raise InputError(f"{where}: text after the connections of {instance}")
        if instance in netlist.instances:
            raise InputError(f"{where}: instance {instance} given twice")
        netlist.instances[instance] = head
        netlist.connections[instance] = connections
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist of one module is needed")
    if not netlist.instances:
        raise InputError(f"{path}: no instances")
    return netlist


def build_nets(netlist, library):
    """Returns the driver and the loads of every net, ports included."""
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in netlist.ports.items():
        net = netlist.root(port)
        if net is None:
            continue
        if direction == "input":
            drivers[net] = ("port", port)
        elif direction == "output":
            loads[net].append(("port", port))
    for instance, connections in netlist.connections.items():
        master = library[netlist.instances[instance]]
        for pin, net in connections.items():
            net = netlist.root(net) if net is not None else None
            if net is None:
                continue
            if master.directions[pin] == "output":
                if net in drivers:
                    raise InputError(f"net {net} has two drivers, {drivers[net][1]} and {instance}/{pin}")
                drivers[net] = ("pin", f"{instance}/{pin}")
            elif master.directions[pin] == "input":
                loads[net].append(("pin", f"{instance}/{pin}"))
    return drivers, loads


# classification

def is_buffer(master):
    inputs, outputs = master.inputs(), master.outputs()
    return len(inputs) == 1 and len(outputs) == 1 and master.functions.get(outputs[0]) == inputs[0]


def pin_kind(master, pin):
    """Returns the class of an input pin that ends a timing path, or None for a logic input."""
    if master.memory:
        return "sram"
    if master.clock_gate:
        return "other"
    if master.sequential:
        if pin in master.clock_pins:
            return "other"
        return "scan" if pin == "SI" else "register"
    return None


class Design:
    """The netlist with its nets, and the endpoint classes that each net's fanout reaches through logic."""

    def __init__(self, netlist, library, hold):
        self.netlist = netlist
        self.library = library
        self.hold = hold
        self.drivers, self.loads = build_nets(netlist, library)
        self.cones = {}

    def master(self, instance):
        return self.library[self.netlist.instances[instance]]

    def output_net(self, instance):
        master = self.master(instance)
        net = self.netlist.connections[instance].get(master.outputs()[0])
        return self.netlist.root(net) if net is not None else None

    def input_net(self, instance):
        master = self.master(instance)
        net = self.netlist.connections[instance].get(master.inputs()[0])
        return self.netlist.root(net) if net is not None else None

    def from_input_port(self, source):
        """True when a driver is an input port, directly or through buffers such as the port buffer."""
        while source is not None and source[0] == "pin":
            instance = source[1].rsplit("/", 1)[0]
            if instance in self.hold or not is_buffer(self.master(instance)):
                return False
            source = self.drivers.get(self.input_net(instance))
        return source is not None and source[0] == "port"

    def to_output_ports(self, instance):
        """True when a buffer drives only output ports, directly or through further buffers."""
        net = self.output_net(instance)
        if net is None or not self.loads.get(net):
            return False
        for kind, name in self.loads[net]:
            if kind == "port":
                continue
            following = name.rsplit("/", 1)[0]
            if following in self.hold or not is_buffer(self.master(following)):
                return False
            if not self.to_output_ports(following):
                return False
        return True

    def cone(self, net):
        """The classes of the timing endpoints that a net reaches through combinational logic."""
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.cones or (current in visiting and not expanded):
                continue
            pending = []
            result = set()
            for kind, name in self.loads.get(current, []):
                if kind == "port":
                    result.add("port")
                    continue
                instance, pin = name.rsplit("/", 1)
                master = self.master(instance)
                endpoint = pin_kind(master, pin)
                if endpoint is not None:
                    result.add(endpoint)
                    continue
                for output in master.outputs():
                    following = self.netlist.connections[instance].get(output)
                    if following is not None:
                        pending.append(self.netlist.root(following))
            if not expanded and any(following not in self.cones for following in pending):
                visiting.add(current)
                stack.append((current, True))
                stack += [(following, False) for following in pending if following not in self.cones]
                continue
            for following in pending:
                result |= self.cones.get(following, set())
            self.cones[current] = frozenset(result)
        return set(self.cones[net])


def endpoint_kind(load, design):
    """Returns (class, description) of a load that is not a hold-repair cell."""
    kind, name = load
    if kind == "port":
        return "port", "output port"
    instance, pin = name.rsplit("/", 1)
    master = design.master(instance)
    endpoint = pin_kind(master, pin)
    if endpoint == "sram":
        return "sram", f"{master.name} {pin.split('[')[0]}"
    if endpoint == "scan":
        return "scan", "SI"
    if endpoint == "register":
        return "register", pin
    if master.clock_gate:
        return "other", f"clock gate {pin}"
    if endpoint == "other":
        return "other", f"register clock {pin}"
    if is_buffer(master) and design.to_output_ports(instance):
        return "port", "output port through its buffer"
    reached = design.cone(design.output_net(instance)) if design.output_net(instance) else set()
    names = " and ".join(CLASS_TITLES[kind] for kind in CLASSES if kind in reached) or "no endpoint"
    return "other", f"logic whose fanout ends on {names}"


class Tree:
    """Hold-repair cells hanging from one net, from the chain head down to the endpoints."""

    def __init__(self, head, source):
        self.head = head
        self.source = source
        self.cells = []
        self.endpoints = []
        self.parent = {}
        self.children = collections.defaultdict(list)
        self.ends = collections.defaultdict(list)


def build_trees(netlist, library, pattern):
    hold_cells = sorted(name for name in netlist.instances if pattern.fullmatch(name))
    if not hold_cells:
        raise InputError(f"no instance matches {pattern.pattern}")
    hold = set(hold_cells)
    design = Design(netlist, library, hold)
    drivers, loads = design.drivers, design.loads
    pins = {}
    for cell in hold_cells:
        master = library[netlist.instances[cell]]
        if not is_buffer(master):
            raise InputError(f"hold cell {cell} is a {master.name}, which is not a buffer")
        inputs, outputs = master.inputs(), master.outputs()
        connections = netlist.connections[cell]
        if connections.get(inputs[0]) is None or connections.get(outputs[0]) is None:
            raise InputError(f"hold cell {cell} has an open pin")
        pins[cell] = (inputs[0], outputs[0], netlist.root(connections[inputs[0]]),
                      netlist.root(connections[outputs[0]]))

    trees = []
    owner = {}
    for cell in hold_cells:
        input_pin, _, input_net, _ = pins[cell]
        driver = drivers.get(input_net)
        if driver is None:
            raise InputError(f"hold cell {cell} has no driver on {cell}/{input_pin}")
        if driver[0] == "pin" and driver[1].rsplit("/", 1)[0] in hold:
            continue
        tree = Tree(cell, driver)
        trees.append(tree)
        stack = [cell]
        while stack:
            current = stack.pop()
            if current in owner:
                raise InputError(f"hold cell {current} is reached twice")
            owner[current] = tree
            tree.cells.append(current)
            output_net = pins[current][3]
            if not loads.get(output_net):
                raise InputError(f"hold cell {current} cannot be classified: it drives nothing")
            for load in loads[output_net]:
                if load[0] == "pin" and load[1].rsplit("/", 1)[0] in hold:
                    child = load[1].rsplit("/", 1)[0]
                    tree.parent[child] = current
                    tree.children[current].append(child)
                    stack.append(child)
                else:
                    tree.endpoints.append(load)
                    tree.ends[current].append(load)
    missed = [cell for cell in hold_cells if cell not in owner]
    if missed:
        raise InputError(f"hold cells in a loop, so without an endpoint: {', '.join(missed[:5])}")
    return hold_cells, pins, trees, design


def classify(trees, design):
    """Classes every endpoint and cell. A chain from an input port is a port chain, whatever it drives."""
    endpoint_class = {}
    endpoint_detail = {}
    cell_classes = {}
    for tree in trees:
        from_port = design.from_input_port(tree.source)
        for load in tree.endpoints:
            kind, detail = endpoint_kind(load, design)
            endpoint_detail[load] = f"input port to {detail}" if from_port else detail
            endpoint_class[load] = "port" if from_port else kind

        def below(cell):
            found = collections.Counter(endpoint_class[load] for load in tree.ends[cell])
            for child in tree.children[cell]:
                found += below(child)
            cell_classes[cell] = found
            return found

        below(tree.head)

    # a cell that serves endpoints of several classes goes to the class of most of them, ties to the earlier class
    cell_class = {}
    for cell, found in cell_classes.items():
        if not found:
            raise InputError(f"hold cell {cell} cannot be classified: it reaches no endpoint")
        cell_class[cell] = max(CLASSES, key=lambda name: (found[name], -CLASSES.index(name)))
    shared = sorted(cell for cell, found in cell_classes.items() if len(+found) > 1)
    return endpoint_class, endpoint_detail, cell_class, shared


# timing of today's cells

def read_timing(path, delay):
    """Returns {pin: (arrival rise, arrival fall, slew rise, slew fall, slack)} and {net: wire cap} of one delay."""
    pins = {}
    wires = {}
    units = None
    found = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "units" and len(fields) == 3:
                units = (fields[1], fields[2])
            elif fields[0] == "delay" and len(fields) == 2:
                found = fields[1]
            elif fields[0] == "cell" and len(fields) == 3:
                continue
            elif fields[0] == "net" and len(fields) == 3:
                try:
                    wires[fields[1].replace("\\", "")] = float(fields[2])
                except ValueError:
                    raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
            elif fields[0] in ("pin", "load", "port") and len(fields) == 7:
                try:
                    values = tuple(None if value == "none" else float(value) for value in fields[2:])
                except ValueError:
                    raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
                pins[fields[1].replace("\\", "")] = values
            else:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
    if units != ("ps", "fF"):
        raise InputError(f"{path}: units {units} where ps and fF are needed")
    if found != delay:
        raise InputError(f"{path}: {found} delays where {delay} delays are needed")
    if not pins:
        raise InputError(f"{path}: no pins")
    return pins, wires


def timing_of(timing, name, index, what):
    if name not in timing:
        raise InputError(f"the timing has no pin {name}")
    value = timing[name][index]
    if value is None:
        raise InputError(f"the timing has no {what} at {name}")
    return value


# the hold-buffer estimate

def chain_delay(cells, slews, load, wire):
    """Delays of a chain at its last load, each edge from its own input slew, from the Liberty tables."""
    delays = []
    for edge, slew in zip(EDGES, slews):
        total = 0.0
        for index, cell in enumerate(cells):
            if index + 1 < len(cells):
                following = cells[index + 1].capacitance[cells[index + 1].inputs()[0]] + wire
            else:
                following = load
            tables = cell.timing[(cell.inputs()[0], cell.outputs()[0])]
            total += tables[f"cell_{edge}"].lookup(slew, following)
            slew = tables[f"{edge}_transition"].lookup(slew, following)
        delays.append(total)
    return delays


def candidates(buffers, slews, load, wire, derate, area, leakage):
    """Chains of hold buffers up to MAX_CHAIN long, cheapest first, without those that a cheaper one outdelays."""
    found = []
    ordered = sorted(buffers, key=lambda cell: cell.name, reverse=True)
    for length in range(1, MAX_CHAIN + 1):
        for chain in itertools.combinations_with_replacement(ordered, length):
            delays = [derate * delay for delay in chain_delay(list(chain), slews, load, wire)]
            found.append((sum(area[cell.name] for cell in chain), sum(leakage[cell.name] for cell in chain),
                          delays, [cell.name for cell in chain]))
    found.sort(key=lambda item: (item[0], item[1]))
    kept = []
    for item in found:
        if not any(all(other[2][edge] >= item[2][edge] for edge in range(2)) for other in kept):
            kept.append(item)
    return kept


def cheapest(kept, needed):
    for item in kept:
        if all(item[2][edge] >= needed[edge] for edge in range(2)):
            return item
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat final netlist")
    parser.add_argument("--timing-hold", required=True, help="earliest arrivals at the hold cells and loads at FF")
    parser.add_argument("--timing-setup", required=True, help="latest arrivals at the hold cells and loads at SS")
    parser.add_argument("--liberty-tt", action="append", required=True, help="standard-cell Liberty at TT")
    parser.add_argument("--liberty-ss", action="append", required=True, help="standard-cell Liberty at SS")
    parser.add_argument("--liberty-ff", action="append", required=True, help="standard-cell Liberty at FF")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro, such as the SRAM")
    parser.add_argument("--hold-cells", default=r"hold[0-9]+", help="regular expression of hold-repair instances")
    parser.add_argument("--hold-buffers", default="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R "
                        "HB4xp67_ASAP7_75t_R", help="library hold buffers to estimate with")
    parser.add_argument("--early-derate", type=float, required=True, help="early cell derate of the constraints")
    parser.add_argument("--late-derate", type=float, required=True, help="late cell derate of the constraints")
    parser.add_argument("--report", required=True, help="summary written here")
    parser.add_argument("--endpoints", help="one line per endpoint written here")
    arguments = parser.parse_args()

    try:
        report = run(arguments)
    except (InputError, leakage_average.InputError, OSError, EOFError, UnicodeDecodeError) as error:
        print(f"hold_cells: {error}")
        return 1
    with open(arguments.report, "w") as handle:
        handle.write(report)
    print(report, end="")
    return 0


def run(arguments):
    for path in (arguments.netlist, arguments.timing_hold, arguments.timing_setup, *arguments.liberty_tt,
                 *arguments.liberty_ss, *arguments.liberty_ff, *arguments.macro_liberty):
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    hold_buffers = arguments.hold_buffers.split()

    # views: typical for the netlist's masters and area, fast and slow for the tables, typical and slow for leakage
    library = Library(arguments.liberty_tt + arguments.macro_liberty)
    netlist = read_netlist(arguments.netlist, library)
    hold_cells, pins, trees, design = build_trees(netlist, library, re.compile(arguments.hold_cells))
    endpoint_class, endpoint_detail, cell_class, shared = classify(trees, design)

    masters = {netlist.instances[cell] for cell in hold_cells} | set(hold_buffers)
    leakage = {"TT": read_leakage(arguments.liberty_tt), "SS": read_leakage(arguments.liberty_ss)}
    for corner, values in leakage.items():
        for master in sorted(masters):
            if values.get(master) is None:
                raise InputError(f"{master} has no leakage free of state at {corner}")
    fast = Library(arguments.liberty_ff + arguments.macro_liberty)
    slow = Library(arguments.liberty_ss + arguments.macro_liberty)
    for name in sorted(masters):
        for corner, views in (("TT", library), ("FF", fast), ("SS", slow)):
            if name not in views:
                raise InputError(f"{name} is not in the {corner} Liberty files")
            cell = views[name]
            if len(cell.timing.get((cell.inputs()[0], cell.outputs()[0]), {})) != 4:
                raise InputError(f"{name} has no delay and transition tables at {corner}")
            if cell.inputs()[0] not in cell.capacitance:
                raise InputError(f"{name} has no input capacitance at {corner}")
    area = {name: library[name].area for name in masters}
    buffers = [fast[name] for name in hold_buffers]

    # today's chains, hold at FF and setup at SS
    hold, wires = read_timing(arguments.timing_hold, "min")
    setup, _ = read_timing(arguments.timing_setup, "max")
    hold_nets = [pins[cell][3] for cell in hold_cells]
    missing = [net for net in hold_nets if net not in wires]
    if missing:
        raise InputError(f"the timing has no wire capacitance for {len(missing)} hold nets, such as {missing[0]}")
    wire = statistics.median(wires[net] for net in hold_nets)
    heads = [f"{tree.head}/{pins[tree.head][0]}" for tree in trees]
    slews = {corner: [statistics.median(timing_of(timing, head, 2 + edge, "slew") for head in heads)
                      for edge in range(2)] for corner, timing in (("FF", hold), ("SS", setup))}

    rows = []
    for tree in trees:
        head = f"{tree.head}/{pins[tree.head][0]}"
        for cell in tree.cells:
            for load in tree.ends[cell]:
                chain = [cell]
                while chain[-1] != tree.head:
                    chain.append(tree.parent[chain[-1]])
                name = load[1]
                rows.append({
                    "endpoint": name, "class": endpoint_class[load], "detail": endpoint_detail[load],
                    "source": tree.source[1], "cells": chain[::-1],
                    "hold delay": [timing_of(hold, name, edge, "arrival") - timing_of(hold, head, edge, "arrival")
                                   for edge in range(2)],
                    "hold slack": timing_of(hold, name, 4, "hold slack"),
                    "setup delay": None, "setup slack": None})
                # a chain that only a false path reaches, such as one from scan_in, has no setup check at all
                if any(value is not None for value in setup.get(head, ())[:2] + setup.get(name, ())[:2]
                       + setup.get(name, (None,) * 5)[4:]):
                    rows[-1]["setup delay"] = [timing_of(setup, name, edge, "arrival")
                                               - timing_of(setup, head, edge, "arrival") for edge in range(2)]
                    rows[-1]["setup slack"] = timing_of(setup, name, 4, "setup slack")

    # the hold-buffer chains, one for each run of cells between branch points, so a shared run is paid for once
    load_of = {}
    for tree in trees:
        for load in tree.endpoints:
            if load[0] == "port":
                load_of[load] = 0.0
                continue
            instance, pin = load[1].rsplit("/", 1)
            master = library[netlist.instances[instance]]
            if pin not in master.capacitance:
                raise InputError(f"{master.name}/{pin} has no capacitance")
            load_of[load] = master.capacitance[pin]
    class_loads = {}
    for kind in CLASSES:
        values = [load_of[load] for load in load_of if endpoint_class[load] == kind]
        if values:
            class_loads[kind] = statistics.median(values) + wire
    tables = {}
    segments = []
    for tree in trees:
        starts = [tree.head]
        while starts:
            first = starts.pop()
            cells = [first]
            while len(tree.children[cells[-1]]) == 1 and not tree.ends[cells[-1]]:
                cells.append(tree.children[cells[-1]][0])
            last = cells[-1]
            starts += tree.children[last]
            if not tree.children[last] and len(tree.ends[last]) == 1:
                stop = tree.ends[last][0][1]
                kind = endpoint_class[tree.ends[last][0]]
                final = class_loads[kind]
            else:
                stop = f"{last}/{pins[last][1]}"
                below = collections.Counter(endpoint_class[load] for load in tree.ends[last])
                below.update(cell_class[child] for child in tree.children[last])
                kind = max(CLASSES, key=lambda name: (below[name], -CLASSES.index(name)))
                final = (wires[pins[last][3]] + sum(load_of[load] for load in tree.ends[last])
                         + sum(library[netlist.instances[child]].capacitance[pins[child][0]]
                               for child in tree.children[last]))
                final = math.floor(final / LOAD_STEP) * LOAD_STEP
            if final not in tables:
                tables[final] = candidates(buffers, slews["FF"], final, wire, arguments.early_derate, area,
                                            leakage["TT"])
            start = f"{first}/{pins[first][0]}"
            needed = [timing_of(hold, stop, edge, "arrival") - timing_of(hold, start, edge, "arrival")
                      for edge in range(2)]
            choice = cheapest(tables[final], needed)
            if choice is None:
                raise InputError(f"no chain of up to {MAX_CHAIN} hold buffers gives the "
                                 f"{max(needed):.1f} ps of {first} to {stop}")
            late = chain_delay([slow[name] for name in choice[3]], slews["SS"], final, wire)
            segments.append({"class": kind, "cells": cells, "buffers": choice[3],
                             "setup delay": [arguments.late_derate * delay for delay in late]})

    # the same chains at SS, against each endpoint's setup slack
    segment_of = {cell: segment for segment in segments for cell in segment["cells"]}
    for row in rows:
        used = {id(segment_of[cell]): segment_of[cell] for cell in row["cells"]}.values()
        row["buffers"] = [name for segment in used for name in segment["buffers"]]
        row["buffer setup delay"] = [sum(segment["setup delay"][edge] for segment in used) for edge in range(2)]
        if row["setup delay"] is not None:
            row["setup increase"] = max(row["buffer setup delay"][edge] - row["setup delay"][edge]
                                        for edge in range(2))

    # each cell alone at the median endpoint load, for comparison
    reference = statistics.median(load_of.values()) + wire
    basis = [(name, area[name], leakage["TT"][name], leakage["SS"][name],
              chain_delay([fast[name]], slews["FF"], reference, wire),
              chain_delay([slow[name]], slews["SS"], reference, wire))
             for name in sorted({netlist.instances[cell] for cell in hold_cells}) + hold_buffers]

    if arguments.endpoints:
        with open(arguments.endpoints, "w") as handle:
            handle.write("endpoint\tclass\tpin\tsource\tcells\thold_delay_rise_ps\thold_delay_fall_ps\t"
                         "hold_slack_ps\tsetup_delay_rise_ps\tsetup_delay_fall_ps\tsetup_slack_ps\t"
                         "buffer_setup_delay_rise_ps\tbuffer_setup_delay_fall_ps\tbuffers\n")
            for row in sorted(rows, key=lambda row: row["endpoint"]):
                values = [*row["hold delay"], row["hold slack"], *(row["setup delay"] or [None, None]),
                          row["setup slack"], *row["buffer setup delay"]]
                handle.write("\t".join([row["endpoint"], row["class"], row["detail"], row["source"],
                                        " ".join(row["cells"])]
                                       + ["none" if value is None else f"{value:.2f}" for value in values]
                                       + [" ".join(row["buffers"])]) + "\n")

    report = Report(arguments, netlist, hold_cells, trees, cell_class, endpoint_class, endpoint_detail, area,
                    leakage)
    return (report.classes(shared)
            + report.estimate(rows, segments, wire, slews, class_loads, basis, reference)
            + report.setup(rows))


class Report:
    def __init__(self, arguments, netlist, hold_cells, trees, cell_class, endpoint_class, endpoint_detail, area,
                 leakage):
        self.arguments = arguments
        self.netlist = netlist
        self.hold_cells = hold_cells
        self.trees = trees
        self.cell_class = cell_class
        self.endpoint_class = endpoint_class
        self.endpoint_detail = endpoint_detail
        self.area = area
        self.leakage = leakage

    def cells_of(self, kind):
        return [self.netlist.instances[cell] for cell in self.hold_cells if self.cell_class[cell] == kind]

    def classes(self, shared):
        masters = collections.Counter(self.netlist.instances[cell] for cell in self.hold_cells)
        lines = [f"netlist {self.arguments.netlist}",
                 f"timing {self.arguments.timing_hold} (hold) {self.arguments.timing_setup} (setup)",
                 f"hold cells {len(self.hold_cells)} in {len(self.trees)} chains, "
                 + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
                 "",
                 "endpoint classes",
                 "rule: a chain that starts at an input port, directly or through its buffer, is a port chain "
                 "whatever it drives, and other chains take the class of the pin that they end on (SI of a "
                 "flip-flop is a scan input, its other data pins are register pins, a gate input is other); a "
                 "cell that serves several classes goes to the class of most of its endpoints",
                 "leakage: the Liberty leakage_power value without a when condition, related to VDD",
                 f"{'class':22} {'cells':>6} {'area um2':>9} {'leak TT nW':>11} {'leak SS nW':>11} {'endpoints':>9}"]
        totals = [0, 0.0, 0.0, 0.0, 0]
        for kind in CLASSES:
            cells = self.cells_of(kind)
            values = (len(cells), sum(self.area[name] for name in cells),
                      sum(self.leakage["TT"][name] for name in cells) * 1e9,
                      sum(self.leakage["SS"][name] for name in cells) * 1e9,
                      sum(1 for load in self.endpoint_class if self.endpoint_class[load] == kind))
            lines.append(f"{CLASS_TITLES[kind]:22} {values[0]:6d} {values[1]:9.2f} {values[2]:11.2f} "
                         f"{values[3]:11.2f} {values[4]:9d}")
            totals = [total + value for total, value in zip(totals, values)]
        lines.append(f"{'total':22} {totals[0]:6d} {totals[1]:9.2f} {totals[2]:11.2f} {totals[3]:11.2f} "
                     f"{totals[4]:9d}")
        lines.append(f"cells serving several classes {len(shared)}")
        lines.append("endpoints by pin")
        details = collections.Counter((self.endpoint_class[load], self.endpoint_detail[load])
                                      for load in self.endpoint_class)
        for (kind, detail), count in sorted(details.items(),
                                            key=lambda item: (CLASSES.index(item[0][0]), item[0][1])):
            lines.append(f"  {CLASS_TITLES[kind]:22} {detail:60} {count:6d}")
        return "\n".join(lines) + "\n\n"

    def estimate(self, rows, segments, wire, slews, class_loads, basis, reference):
        lines = ["estimate: hold buffers in place of today's cells",
                 "delay of a chain: the timer's earliest arrival at the endpoint less that at the chain head's "
                 "input, each edge, at FF on the final netlist with sign-off's parasitics",
                 f"replacement: the cheapest chain of {' '.join(self.arguments.hold_buffers.split())} (least area, "
                 f"then least TT leakage) whose Liberty delay at FF, derated by {self.arguments.early_derate} as "
                 f"the timer does, is at least today's on both edges, one chain for each run of cells between "
                 f"branch points",
                 f"input slew {slews['FF'][0]:.1f} ps rise, {slews['FF'][1]:.1f} ps fall (median at the chain "
                 f"heads), wire {wire:.3f} fF on each net (median of today's hold nets), last load the class's "
                 f"median endpoint pin plus that wire ("
                 + ", ".join(f"{CLASS_TITLES[kind]} {load:.3f} fF" for kind, load in class_loads.items())
                 + f") or, after a branch point, today's load rounded down to {LOAD_STEP} fF",
                 f"cells alone from Liberty, not derated, at that slew and {reference:.3f} fF (median endpoint "
                 f"pin plus wire), SS at "
                 f"{slews['SS'][0]:.1f} ps and {slews['SS'][1]:.1f} ps",
                 f"  {'cell':22} {'area um2':>9} {'leak TT pW':>10} {'leak SS pW':>10} {'FF rise ps':>10} "
                 f"{'FF fall ps':>10} {'SS rise ps':>10} {'SS fall ps':>10}"]
        for name, cell_area, leak_tt, leak_ss, fast, slow in basis:
            lines.append(f"  {name:22} {cell_area:9.5f} {leak_tt * 1e12:10.2f} {leak_ss * 1e12:10.2f} "
                         f"{fast[0]:10.2f} {fast[1]:10.2f} {slow[0]:10.2f} {slow[1]:10.2f}")
        lines.append("not modelled: placement and routing of the new cells, their wire delay, and the load that "
                     "removing today's cells takes off each driver")
        lines.append(f"{'class':22} {'endpoints':>9} {'delay median ps':>15} {'delay max ps':>12} {'cells':>6} "
                     f"{'HB cells':>8} {'area um2':>9} {'HB area':>9} {'leak TT nW':>10} {'HB TT':>9} "
                     f"{'leak SS nW':>10} {'HB SS':>9}")
        sums = [0] * 9
        for kind in CLASSES:
            delays = [min(row["hold delay"]) for row in rows if row["class"] == kind]
            cells = self.cells_of(kind)
            chosen = [name for segment in segments if segment["class"] == kind for name in segment["buffers"]]
            if not delays and not cells and not chosen:
                continue
            values = (len(delays), len(cells), len(chosen),
                      sum(self.area[name] for name in cells), sum(self.area[name] for name in chosen),
                      sum(self.leakage["TT"][name] for name in cells) * 1e9,
                      sum(self.leakage["TT"][name] for name in chosen) * 1e9,
                      sum(self.leakage["SS"][name] for name in cells) * 1e9,
                      sum(self.leakage["SS"][name] for name in chosen) * 1e9)
            median = statistics.median(delays) if delays else 0.0
            largest = max(delays) if delays else 0.0
            lines.append(f"{CLASS_TITLES[kind]:22} {values[0]:9d} {median:15.1f} {largest:12.1f} {values[1]:6d} "
                         f"{values[2]:8d} {values[3]:9.2f} {values[4]:9.2f} {values[5]:10.2f} {values[6]:9.2f} "
                         f"{values[7]:10.2f} {values[8]:9.2f}")
            sums = [total + value for total, value in zip(sums, values)]
        lines.append(f"{'total':22} {sums[0]:9d} {'':15} {'':12} {sums[1]:6d} {sums[2]:8d} {sums[3]:9.2f} "
                     f"{sums[4]:9.2f} {sums[5]:10.2f} {sums[6]:9.2f} {sums[7]:10.2f} {sums[8]:9.2f}")
        mix = collections.Counter(name for segment in segments for name in segment["buffers"])
        lines.append("hold buffers " + ", ".join(f"{name} {count}" for name, count in sorted(mix.items())))
        lines.append("delay: the smaller edge of each endpoint's chain; the whole table is an estimate, and assumes "
                     "that the hold buffers may be used")
        return "\n".join(lines) + "\n\n"

    def setup(self, rows):
        lines = ["setup at SS on the same endpoints, a first look and not a recheck",
                 "today: the timer's latest arrival at the endpoint less that at the chain head's input at SS; "
                 f"hold buffers: the Liberty delay at SS of the chains above, derated by "
                 f"{self.arguments.late_derate}, without wire delay; increase: the larger edge of the difference",
                 f"{'class':22} {'endpoints':>9} {'today median ps':>15} {'HB median ps':>12} "
                 f"{'increase median':>15} {'increase max':>12} {'least left ps':>13} {'slack used up':>13}"]
        unchecked = collections.Counter(row["class"] for row in rows if row["setup delay"] is None)
        for kind in CLASSES:
            chosen = [row for row in rows if row["class"] == kind and row["setup delay"] is not None]
            if not chosen:
                continue
            over = sum(1 for row in chosen if row["setup increase"] > row["setup slack"])
            lines.append(f"{CLASS_TITLES[kind]:22} {len(chosen):9d} "
                         f"{statistics.median(max(row['setup delay']) for row in chosen):15.1f} "
                         f"{statistics.median(max(row['buffer setup delay']) for row in chosen):12.1f} "
                         f"{statistics.median(row['setup increase'] for row in chosen):15.1f} "
                         f"{max(row['setup increase'] for row in chosen):12.1f} "
                         f"{min(row['setup slack'] - row['setup increase'] for row in chosen):13.1f} {over:13d}")
        lines.append("least left: the smallest setup slack less increase; slack used up: endpoints whose setup "
                     "slack at SS is smaller than the increase")
        lines.append("endpoints without a setup path at SS, left out: "
                     + (", ".join(f"{CLASS_TITLES[kind]} {unchecked[kind]}" for kind in CLASSES if unchecked[kind])
                        or "none"))
        return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
