import re
from collections import defaultdict

NAME = re.compile(r"^spare_(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_")
CORE_CLOCK = "clk_core"
APB_CLOCK = "pclk"
CLOCK_PORTS = (CORE_CLOCK, APB_CLOCK)
CLOCK_REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_ENABLE = "scan_en"


def kind_of(master):
    return master.split("_ASAP7")[0]


def is_spare(name):
    return name.startswith("spare_")


def tie_net(column, row):
    return "spare_%d_%d_low" % (column, row)


class Plan:
    def __init__(self, settings):
        grid = settings["SPARE_GRID"].split()
        if len(grid) != 2 or not all(value.isdigit() and int(value) > 0 for value in grid):
            raise ValueError("SPARE_GRID '%s' is not a column and a row count" % settings["SPARE_GRID"])
        self.columns, self.rows = int(grid[0]), int(grid[1])
        self.group = []
        for entry in settings["SPARE_GROUP"].split():
            match = re.match(r"^(\S+):(\d+)$", entry)
            if not match or int(match.group(2)) < 1:
                raise ValueError("SPARE_GROUP entry '%s' is not MASTER:COUNT" % entry)
            self.group.append((kind_of(match.group(1)), match.group(1), int(match.group(2))))
        if not self.group:
            raise ValueError("SPARE_GROUP is empty")
        self.kinds = {kind: (master, count) for kind, master, count in self.group}
        if len(self.kinds) != len(self.group):
            raise ValueError("SPARE_GROUP names a kind twice")
        self.tie_kind = next((kind for kind in self.kinds if kind.startswith("TIELO")), None)
        if self.tie_kind is None:
            raise ValueError("SPARE_GROUP has no TIELO cell to drive the group's tie net")
        self.reach_um = float(settings["SPARE_REACH_UM"])
        outside = settings.get("SPARE_REACH_OUTSIDE_UM", "").strip()
        self.reach_outside_um = float(outside) if outside else None
        pclk_groups = settings.get("SPARE_PCLK_GROUPS", "").strip()
        if pclk_groups and not (pclk_groups.isdigit() and int(pclk_groups) <= self.groups):
            raise ValueError("SPARE_PCLK_GROUPS '%s' is not a count of groups" % pclk_groups)
        self.pclk_groups = int(pclk_groups) if pclk_groups else None

    @property
    def flops_per_group(self):
        return sum(count for kind, _, count in self.group if kind.startswith("SDF"))

    @property
    def group_size(self):
        return sum(count for _, _, count in self.group)

    @property
    def groups(self):
        return self.columns * self.rows

    def expected(self):
        names = {}
        for row in range(self.rows):
            for column in range(self.columns):
                for kind, master, count in self.group:
                    for index in range(count):
                        names["spare_%d_%d_%s_%d" % (column, row, kind, index)] = master
        return names


def read_plan(settings):
    """The plan, or None where the settings give no SPARE_GRID."""
    if not settings.get("SPARE_GRID", "").strip():
        return None
    return Plan(settings)


class Audit:
    """Names, kinds, masters and group contents of the spare_* cells against the plan."""

    def __init__(self, plan, masters):
        self.malformed = []
        self.unplanned = []
        self.off_grid = []
        self.wrong_master = []
        beyond = []
        self.tiles = {}
        self.counts = defaultdict(lambda: defaultdict(int))
        for name, master in sorted(masters.items()):
            match = NAME.match(name)
            if not match:
                self.malformed.append(name)
                continue
            column, row, kind, index = int(match.group(1)), int(match.group(2)), match.group(3), int(match.group(4))
            if kind not in plan.kinds:
                self.unplanned.append((name, master))
                continue
            if column >= plan.columns or row >= plan.rows:
                self.off_grid.append(name)
                continue
            self.tiles[name] = (column, row, kind)
            self.counts[(column, row)][kind] += 1
            if index >= plan.kinds[kind][1]:
                beyond.append(name)
            if master != plan.kinds[kind][0]:
                self.wrong_master.append((name, master, plan.kinds[kind][0]))
        missing = sorted(set(plan.expected()) - set(masters), key=sort_key)
        self.group_faults = []
        self.bad_groups = set()
        for row in range(plan.rows):
            for column in range(plan.columns):
                found = self.counts.get((column, row), {})
                for kind, _, count in plan.group:
                    if found.get(kind, 0) != count:
                        self.group_faults.append("tile %d,%d has %s %d of %d" % (column, row, kind, found.get(kind, 0), count))
                        self.bad_groups.add((column, row))
        for name in missing:
            self.group_faults.append("%s is missing" % name)
            self.bad_groups.add(tuple(int(value) for value in NAME.match(name).group(1, 2)))
        for name in beyond:
            self.group_faults.append("%s is numbered beyond the plan's count" % name)
            self.bad_groups.add(self.tiles[name][:2])


def sort_key(name):
    match = NAME.match(name)
    if not match:
        return (1, name)
    return (0, int(match.group(2)), int(match.group(1)), match.group(3), int(match.group(4)))


def listed(items, limit=5):
    items = list(items)
    text = "; ".join(items[:limit])
    return text + (" and %d more" % (len(items) - limit) if len(items) > limit else "")


def read_lef_pins(paths):
    """Signal pin directions of every macro of the LEF files."""
    pins = {}
    for path in paths:
        macro = pin = direction = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin, direction = words[1], None
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    pins[macro][pin] = direction or "INOUT"
                    pin = None
    return pins


class Connectivity:
    """Drivers, loads and the clock, scan enable and scan paths of a DEF's nets, by the cells' LEF pins."""

    def __init__(self, layout, lef_pins):
        self.layout = layout
        self.lef_pins = lef_pins
        self.net_of = {}
        for net, members in layout.nets.items():
            for member in members:
                self.net_of[member] = net
        self.clock = self.reach_forward([layout_net for port in CLOCK_PORTS
                                         for layout_net in [self.net_of.get(("PIN", port))] if layout_net],
                                        re.compile(r"^(BUF|INV|HB|ICG)"))
        scan_enable = self.net_of.get(("PIN", SCAN_ENABLE))
        self.scan_enable = self.reach_forward([scan_enable] if scan_enable else [], re.compile(r"^BUF"))
        self.traces = {}

    def master(self, inst):
        component = self.layout.components.get(inst)
        return component[0] if component else None

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.layout.pins.get(pin, {})
            return "OUTPUT" if port.get("direction") == "INPUT" else "INPUT"
        return self.lef_pins.get(self.master(inst), {}).get(pin)

    def outputs(self, inst):
        return [pin for pin, direction in self.lef_pins.get(self.master(inst), {}).items() if direction == "OUTPUT"]

    def inputs(self, inst):
        return [pin for pin, direction in self.lef_pins.get(self.master(inst), {}).items() if direction == "INPUT"]

    def drivers(self, net):
        return [member for member in self.layout.nets.get(net, []) if self.direction(*member) == "OUTPUT"]

    def loads(self, net):
        return [member for member in self.layout.nets.get(net, []) if self.direction(*member) != "OUTPUT"]

    def reach_forward(self, roots, through):
        """Nets reached from the roots through cells whose master matches, from any input to every output."""
        found = set()
        queue = list(roots)
        while queue:
            net = queue.pop()
            if net in found:
                continue
            found.add(net)
            for inst, pin in self.loads(net):
                master = self.master(inst)
                if inst != "PIN" and master and through.match(master):
                    queue += [self.net_of[(inst, output)] for output in self.outputs(inst) if (inst, output) in self.net_of]
        return found

    def clock_root(self, inst, pin="CLK"):
        """The trace of a register's clock pin back to a port, through repeaters and clock gates."""
        net = self.net_of.get((inst, pin))
        if net is None:
            return ClockTrace(None, 0, 0, "%s/%s is on no net" % (inst, pin))
        return self.trace_net(net, set())

    def trace_net(self, net, visiting):
        if net in self.traces:
            return self.traces[net]
        if net in visiting:
            return ClockTrace(None, 0, 0, "the clock loops back to %s" % net)
        visiting.add(net)
        drivers = self.drivers(net)
        if len(drivers) != 1:
            trace = ClockTrace(None, 0, 0, "%s has %d drivers%s" % (
                net, len(drivers), (" (%s)" % " ".join("%s/%s" % member for member in drivers)) if drivers else ""))
        elif drivers[0][0] == "PIN":
            trace = ClockTrace(drivers[0][1], 0, 0, None)
        else:
            source, output = drivers[0]
            master = self.master(source) or ""
            inputs = self.inputs(source)
            if CLOCK_GATE.match(master):
                feed = "CLK"
            elif CLOCK_REPEATER.match(master) and len(inputs) == 1:
                feed = inputs[0]
            else:
                feed = None
            upstream = self.net_of.get((source, feed)) if feed else None
            if feed is None:
                trace = ClockTrace(None, 0, 0, "%s is driven by %s/%s (%s), not a buffer, inverter or clock gate" % (
                    net, source, output, master or "no master"))
            elif upstream is None:
                trace = ClockTrace(None, 0, 0, "%s/%s is on no net" % (source, feed))
            else:
                above = self.trace_net(upstream, visiting)
                trace = ClockTrace(above.root, above.inversions + bool(CLOCK_INVERTER.match(master)),
                                   above.gates + bool(CLOCK_GATE.match(master)), above.fault)
        visiting.discard(net)
        self.traces[net] = trace
        return trace

    def scan_source(self, inst):
        """The flip-flop or scan input port that feeds this flip-flop's SI, through buffers and inverters."""
        net = self.net_of.get((inst, "SI"))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None
            source, pin = drivers[0]
            if source == "PIN":
                return pin if pin.startswith("scan_in") else None
            master = self.master(source) or ""
            if master.startswith("SDFH") and pin == "QN":
                return source
            if not re.match(r"^(BUF|INV)", master):
                return None
            net = self.net_of.get((source, "A"))
        return None

    def scan_sinks(self, inst):
        """Flip-flops or scan output ports that this flip-flop's QN feeds through buffers and inverters, and the
        loads on that path that lead to neither."""
        sinks = []
        others = []
        queue = [self.net_of.get((inst, "QN"))]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads(net):
                master = self.master(load) or ""
                if load == "PIN":
                    (sinks if pin.startswith("scan_out") else others).append((load, pin))
                elif master.startswith("SDFH") and pin == "SI":
                    sinks.append((load, pin))
                elif re.match(r"^(BUF|INV)", master) and pin == "A":
                    queue.append(self.net_of.get((load, "Y")))
                else:
                    others.append((load, pin))
        return sinks, others


class ClockTrace:
    def __init__(self, root, inversions, gates, fault):
        self.root = root
        self.inversions = inversions
        self.gates = gates
        self.fault = fault


class SpareState:
    def __init__(self):
        self.used = []
        self.faults = []
        self.tie_net = None
        self.tie_cell = None
        self.clock_net = None
        self.scan_source = None
        self.scan_sinks = []

    @property
    def state(self):
        return "used" if self.used else "unused"


def spare_state(connectivity, plan, name, column, row, kind):
    """The unused state of a spare: used pins are a use, the rest are faults whether used or not."""
    state = SpareState()
    net_of = connectivity.net_of
    low = tie_net(column, row)
    low_drivers = connectivity.drivers(low)
    tie_cell = "spare_%d_%d_%s_0" % (column, row, plan.tie_kind)
    if low_drivers == [(tie_cell, "L")]:
        state.tie_net, state.tie_cell = low, tie_cell
    if kind.startswith("TIELO"):
        if net_of.get((name, "L")) != low:
            state.faults.append("L is on %s, not %s" % (net_of.get((name, "L")), low))
        else:
            group = {inst for inst, _ in connectivity.loads(low) if inst.startswith("spare_%d_%d_" % (column, row))}
            strangers = sorted("%s/%s" % member for member in connectivity.loads(low)
                               if member[0] not in group)
            state.used += strangers
        return state
    if kind.startswith("TIEHI"):
        net = net_of.get((name, "H"))
        if net is not None:
            state.used.append("H=%s" % net)
        return state

    flop = kind.startswith("SDF")
    tied = ["D"] if flop else connectivity.inputs(name)
    if not connectivity.inputs(name):
        state.faults.append("master %s has no LEF pins" % connectivity.master(name))
    for pin in tied:
        net = net_of.get((name, pin))
        if net is None:
            state.faults.append("%s is open" % pin)
        elif net != low:
            state.used.append("%s=%s" % (pin, net))
    if not flop:
        for pin in connectivity.outputs(name):
            net = net_of.get((name, pin))
            if net is not None:
                state.used.append("%s=%s" % (pin, net))
        return state

    state.clock_net = net_of.get((name, "CLK"))
    if state.clock_net not in connectivity.clock:
        state.faults.append("CLK is on %s, not a clock net" % state.clock_net)
    if net_of.get((name, "SE")) not in connectivity.scan_enable:
        state.faults.append("SE is on %s, not the scan_en tree" % net_of.get((name, "SE")))
    state.scan_source = connectivity.scan_source(name)
    if state.scan_source is None:
        state.faults.append("SI is on no scan chain")
    sinks, others = connectivity.scan_sinks(name)
    state.scan_sinks = [inst if inst != "PIN" else pin for inst, pin in sinks]
    if len(sinks) != 1:
        state.faults.append("QN feeds %d scan inputs, not one" % len(sinks))
    if others:
        state.used.append("QN=%s" % listed("%s/%s" % member for member in others))
    return state


class Nearest:
    """Nearest point by Manhattan distance, from a grid of buckets."""

    def __init__(self, points, bucket_um=16.0):
        self.bucket = bucket_um
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // bucket_um), int(point[1] // bucket_um))].append(point)
        keys = list(self.buckets)
        self.bounds = (min(key[0] for key in keys), max(key[0] for key in keys),
                       min(key[1] for key in keys), max(key[1] for key in keys)) if keys else None

    def query(self, x, y):
        column, row = int(x // self.bucket), int(y // self.bucket)
        if self.bounds is None:
            return None
        west, east, south, north = self.bounds
        last = max(column - west, east - column, row - south, north - row)
        best = None
        for ring in range(last + 1):
            for key in ring_keys(column, row, ring):
                for point in self.buckets.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, point)
            # every point of a further ring is at least this far in one axis
            if best is not None and best[0] <= ring * self.bucket:
                break
        return best


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = []
    for offset in range(-ring, ring + 1):
        keys += [(column + offset, row - ring), (column + offset, row + ring)]
    for offset in range(-ring + 1, ring):
        keys += [(column - ring, row + offset), (column + ring, row + offset)]
    return keys
