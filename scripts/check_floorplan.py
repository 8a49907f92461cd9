#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan rules of the specification."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

SOUTH = [
    ("FFT stream", ["fft_"]),
    ("core clock and reset", ["clk_core", "rst_core_n"]),
    ("trace stream", ["trace_"]),
    ("histogram readout", ["hist_"]),
]
NORTH = [
    ("APB clock and reset", ["pclk", "presetn"]),
    ("APB", ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr"]),
    ("interrupt", ["irq"]),
    ("scan", ["scan_"]),
]
SRAM_MASTER = "fakeram7_256x256"
SITE_WIDTH = 0.054
OFF = ("", "0", "false", "no", "off")
CHECKS = ["utilisation", "outline", "macros", "keepouts", "pins", "layers", "chains", "spares"]


def read_config(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as config:
        text = re.sub(r"\\\n", " ", config.read())
    for line in text.splitlines():
        included = re.match(r"\s*include\s+(.*?)\s*$", line)
        if included:
            read_config(include_path(path, included.group(1)), settings)
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def include_path(config, target):
    # a leading make expression, $(FLOW_DIR)/ or $(dir $(abspath ...)), stands for the including file's folder
    while target.startswith("$("):
        depth = 0
        for index, character in enumerate(target):
            depth += {"(": 1, ")": -1}.get(character, 0)
            if character == ")" and depth == 0:
                break
        target = target[index + 1:]
    return os.path.join(os.path.dirname(config), target.lstrip("/"))


def platform_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef")]


def sram_row(settings):
    """The SRAMs west to east with their orientations: the western macro of each pair is mirrored."""
    if "SRAM_PAIRS" not in settings:
        raise KeyError("the flow's settings lack SRAM_PAIRS")
    row = []
    for pair in settings["SRAM_PAIRS"].split():
        west, east = pair.split(":")
        row += [(west, "FN"), (east, "N")]
    return row


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.dbu for value in die]
        self.rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
        self.components = {}
        for body in statements(self.section(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", body, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[self.unescape(name)] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
            elif body.startswith("-"):
                name, master = body.split()[1:3]
                self.components[self.unescape(name)] = (master, "UNPLACED", None, None, None)
        self.pins = {}
        for body in statements(self.section(text, "PINS")):
            if not body.startswith("-"):
                continue
            name = self.unescape(body.split()[1])
            layer = re.search(r"\+\s*LAYER\s+(\S+)", body)
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            use = re.search(r"\+\s*USE\s+(\S+)", body)
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", body)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "xy": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INOUT",
            }
        self.blockages = []
        for body in statements(self.section(text, "BLOCKAGES")):
            match = re.match(r"-\s+PLACEMENT(.*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body, re.S)
            if match:
                box = [int(value) / self.dbu for value in match.groups()[1:]]
                self.blockages.append(("SOFT" in match.group(1), box))
        self.nets = {}
        for body in statements(self.section(text, "NETS")):
            if not body.startswith("-"):
                continue
            name = self.unescape(body.split()[1])
            # the connections stand before the first option, and routed nets hold points in parentheses after it
            connections = re.split(r"\s\+\s", body, maxsplit=1)[0]
            self.nets[name] = [(self.unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")


class Checker:
    def __init__(self, layout, config, sizes, floorplan, lefs=(), spares_unused=False):
        self.layout = layout
        self.config = config
        self.sizes = sizes
        self.floorplan = floorplan
        self.lefs = lefs
        self.spares_unused = spares_unused
        self.sram_row = sram_row(config)
        self.failures = 0

    def note(self, check, text):
        print("INFO %s: %s" % (check, text))

    def report(self, check, ok, text):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", check, text))
        if not ok:
            self.failures += 1

    def setting(self, name):
        if name not in self.config:
            raise KeyError("the flow's settings lack %s" % name)
        return self.config[name]

    def core(self, layout):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
            width, height = self.sizes[site]
            x0, y0 = int(x) / layout.dbu, int(y) / layout.dbu
            x1 = x0 + (int(count_x) - 1) * int(step_x) / layout.dbu + width
            y1 = y0 + (int(count_y) - 1) * int(step_y) / layout.dbu + height
            boxes.append((x0, y0, x1, y1))
        if not boxes:
            raise ValueError("the DEF has no rows")
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def macro_boxes(self, layout):
        boxes = {}
        for name, (master, status, x, y, orient) in layout.components.items():
            if master != SRAM_MASTER:
                continue
            match = re.search(r"(?:^|[./])(u_[a-z0-9_]+)[./]u_macro$", name)
            wrapper = match.group(1) if match else name
            width, height = self.sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[wrapper] = (x, y, x + width, y + height, orient, status)
        return boxes

    def check_utilisation(self):
        layout = self.floorplan
        core = self.core(layout)
        area = 0.0
        for master, status, x, y, orient in layout.components.values():
            if re.match(r"(FILLER|DECAP)", master):
                continue
            width, height = self.sizes[master]
            area += width * height
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilisation = 100.0 * area / core_area
        target = float(self.setting("CORE_UTILIZATION_TARGET"))
        self.report("utilisation", abs(utilisation - target) <= 2.0,
                    "%.1f %% of the core at the floorplan (target %.0f +-2)" % (utilisation, target))

    def check_outline(self):
        core = self.core(self.layout)
        width, height = core[2] - core[0], core[3] - core[1]
        low, high = float(self.setting("CORE_ASPECT_MIN")), float(self.setting("CORE_ASPECT_MAX"))
        self.report("outline", width > height and low <= width / height <= high,
                    "core %.3f x %.3f um, aspect %.3f (long edge south, %.1f to %.1f)" % (width, height, width / height, low, high))
        fixed = [float(value) for value in self.setting("DIE_AREA").split()]
        self.report("outline", all(abs(a - b) < 1e-3 for a, b in zip(self.layout.die, fixed)),
                    "die %s um (fixed at %s)" % (" ".join("%.3f" % value for value in self.layout.die),
                                                 " ".join("%.3f" % value for value in fixed)))

    def check_macros(self):
        core = self.core(self.layout)
        boxes = self.macro_boxes(self.layout)
        names = [name for name, _ in self.sram_row]
        ordered = sorted(boxes, key=lambda name: boxes[name][0])
        self.report("macros", ordered == names, "west to east: %s" % " ".join(ordered))
        for name, orient in self.sram_row:
            if name not in boxes:
                self.report("macros", False, "%s is missing" % name)
                continue
            x0, y0, x1, y1, placed, status = boxes[name]
            inside = x0 >= core[0] - 1e-6 and y0 >= core[1] - 1e-6 and x1 <= core[2] + 1e-6 and y1 <= core[3] + 1e-6
            flush = abs(y1 - core[3]) < 1e-3
            fixed = status in ("FIXED", "FIRM", "COVER")
            self.report("macros", placed == orient and inside and flush and fixed,
                        "%s %s (wanted %s), %s, %s the core, %s" % (
                            name, placed, orient, status, "inside" if inside else "outside",
                            "flush with its north edge" if flush else "%.3f um below its north edge" % (core[3] - y1)))
        channel = float(self.setting("SRAM_CHANNEL_UM"))
        for west, east in zip(names[0::2], names[1::2]):
            if west in boxes and east in boxes:
                gap = boxes[east][0] - boxes[west][2]
                self.report("macros", abs(gap - channel) <= 0.5, "channel %s to %s %.3f um (%.1f)" % (west, east, gap, channel))

    def check_keepouts(self):
        boxes = self.macro_boxes(self.layout)
        names = [name for name, _ in self.sram_row]
        for west, east in zip(names[0::2], names[1::2]):
            if west not in boxes or east not in boxes:
                self.report("keepouts", False, "no channel between %s and %s" % (west, east))
                continue
            channel = (boxes[west][2], min(boxes[west][1], boxes[east][1]), boxes[east][0], max(boxes[west][3], boxes[east][3]))
            covered = any(soft and box[0] <= channel[0] + 1e-3 and box[2] >= channel[2] - 1e-3
                          and box[1] <= channel[1] + 1e-3 and box[3] >= channel[3] - 1e-3
                          for soft, box in self.layout.blockages)
            self.report("keepouts", covered, "soft blockage over the channel between %s and %s" % (west, east))
        halo = float(self.setting("SRAM_HALO_UM"))
        intruders = []
        for name, (master, status, x, y, orient) in self.layout.components.items():
            if master == SRAM_MASTER or x is None:
                continue
            width, height = self.sizes[master]
            for x0, y0, x1, y1, _, _ in boxes.values():
                if x < x1 + halo - 1e-3 and x + width > x0 - halo + 1e-3 and y < y1 + halo - 1e-3 and y + height > y0 - halo + 1e-3:
                    intruders.append(name)
        self.report("keepouts", not intruders, "%d cells inside the %.1f um halo of an SRAM%s" % (
            len(intruders), halo, (": " + " ".join(intruders[:5])) if intruders else ""))

        # corners beside the row: from the core's edge to the outer macro's halo, and from the macros' south
        # edge to the core's north edge, as the macro placement blocks them
        if self.config.get("SRAM_CORNERS_BLOCKED", "").strip().lower() in OFF:
            return
        placed = [boxes[name] for name in names if name in boxes]
        if not placed:
            self.report("keepouts", False, "no SRAMs beside which to find the corners")
            return
        core = self.core(self.layout)
        west = min(placed, key=lambda box: box[0])
        east = max(placed, key=lambda box: box[2])
        for side, corner in (("west", (core[0], west[1], west[0] - halo, core[3])),
                             ("east", (east[2] + halo, east[1], core[2], core[3]))):
            size = "%.3f to %.3f x %.3f to %.3f um" % (corner[0], corner[2], corner[1], corner[3])
            if corner[2] - corner[0] < SITE_WIDTH:
                self.note("keepouts", "the %s corner beside the SRAM row, %s, is narrower than a site" % (side, size))
                continue
            covered = any(soft and box[0] <= corner[0] + 1e-3 and box[2] >= corner[2] - 1e-3
                          and box[1] <= corner[1] + 1e-3 and box[3] >= corner[3] - 1e-3
                          for soft, box in self.layout.blockages)
            self.report("keepouts", covered, "soft blockage over the %s corner beside the SRAM row, %s" % (side, size))

    def check_pins(self):
        die = self.layout.die
        signal = {name: pin for name, pin in self.layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        grouped = set()
        for edge, groups, y_edge in (("south", SOUTH, die[1]), ("north", NORTH, die[3])):
            spans = []
            for label, prefixes in groups:
                names = [name for name in signal if any(
                    name == prefix or name.startswith(prefix) or re.sub(r"\[\d+\]$", "", name) == prefix for prefix in prefixes)]
                grouped.update(names)
                if not names:
                    self.report("pins", False, "no %s pins" % label)
                    continue
                off_edge = [name for name in names if signal[name]["xy"] is None or abs(signal[name]["xy"][1] - y_edge) > 1.0]
                self.report("pins", not off_edge, "%d %s pins on the %s edge%s" % (
                    len(names), label, edge, (", not there: " + " ".join(off_edge[:5])) if off_edge else ""))
                placed = [signal[name]["xy"][0] for name in names if signal[name]["xy"] is not None]
                if placed:
                    spans.append((label, min(placed), max(placed)))
            ordered = all(first[2] < second[1] for first, second in zip(spans, spans[1:]))
            self.report("pins", ordered, "%s edge west to east: %s" % (
                edge, ", ".join("%s %.1f-%.1f" % span for span in spans)))
        stray = sorted(set(signal) - grouped)
        self.report("pins", not stray, "every pin in a group%s" % ((": not " + " ".join(stray[:5])) if stray else ""))

    def check_layers(self):
        top = self.setting("MAX_ROUTING_LAYER")
        self.report("layers", top == "M7", "MAX_ROUTING_LAYER %s (M7)" % top)
        high = [name for name, pin in self.layout.pins.items()
                if pin["use"] not in ("POWER", "GROUND") and (pin["layer"] is None or int(pin["layer"][1:]) > 7)]
        self.report("layers", not high, "signal pins on M1 to M7%s" % ((": not " + " ".join(high[:5])) if high else ""))

    def check_chains(self):
        count = int(self.setting("SCAN_CHAINS"))
        loads = self.layout.nets
        net_of = {}
        for net, pins in self.layout.nets.items():
            for inst, pin in pins:
                net_of[(inst, pin)] = net
        flops = {name for name, component in self.layout.components.items() if component[0].startswith("SDFH")}
        on_chains = set()

        # the scan input or output that a net reaches, through buffers and inverters that repair has added
        def successors(net, chain):
            found = []
            queue = [net]
            visited = set()
            while queue:
                current = queue.pop(0)
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin == "scan_out[%d]" % chain:
                        found.append(("out", None))
                    elif pin == "SI" and inst in flops:
                        found.append(("flop", inst))
                    elif pin == "A" and re.match(r"(BUF|INV)", self.layout.components.get(inst, ("",))[0]):
                        queue.append(net_of.get((inst, "Y")))
            return found

        for chain in range(count):
            net = net_of.get(("PIN", "scan_in[%d]" % chain))
            length = 0
            ended = False
            fault = ""
            while net is not None:
                found = successors(net, chain)
                if len(found) != 1:
                    fault = ", %d scan loads after %d flops" % (len(found), length) if found else ""
                    break
                kind, inst = found[0]
                if kind == "out":
                    ended = True
                    break
                if inst in on_chains:
                    fault = ", loops back at %s" % inst
                    break
                length += 1
                on_chains.add(inst)
                net = net_of.get((inst, "QN"))
            self.report("chains", ended and length > 0, "chain %d: scan_in[%d] through %d flops %s scan_out[%d]%s" % (
                chain, chain, length, "to" if ended else "does not reach", chain, fault))
        missing = len(flops - on_chains)
        self.report("chains", missing == 0, "%d of %d scan flops on a chain" % (len(on_chains), len(flops)))

    def check_spares(self):
        layout = self.layout
        found = {name: component[0] for name, component in layout.components.items() if spares.is_spare(name)}
        plan = spares.read_plan(self.config)
        if plan is None:
            self.report("spares", not found, "%d spare_* cells, and the settings plan none%s" % (
                len(found), (": " + spares.listed(sorted(found))) if found else ""))
            return

        # count, names, kinds and masters
        audit = spares.Audit(plan, found)
        planned = plan.groups * plan.group_size
        self.report("spares", len(found) == planned, "%d spare cells, %d planned in %d x %d groups of %d" % (
            len(found), planned, plan.columns, plan.rows, plan.group_size))
        self.report("spares", not audit.malformed, "%d spare_* cells named otherwise than "
                    "spare_<column>_<row>_<kind>_<n>%s" % (len(audit.malformed), self.names(audit.malformed)))
        self.report("spares", not audit.unplanned, "%d spares of a kind that the plan does not have%s" % (
            len(audit.unplanned), self.names("%s (%s)" % item for item in audit.unplanned)))
        self.report("spares", not audit.off_grid, "%d spares of a tile off the %d x %d grid%s" % (
            len(audit.off_grid), plan.columns, plan.rows, self.names(audit.off_grid)))
        self.report("spares", not audit.group_faults, "%d of %d groups with exactly their %d planned cells%s" % (
            plan.groups - len(audit.bad_groups), plan.groups, plan.group_size, self.names(audit.group_faults)))
        self.report("spares", not audit.wrong_master, "%d spares on another master than the plan's%s" % (
            len(audit.wrong_master), self.names("%s %s (%s)" % item for item in audit.wrong_master)))

        # tiles, band and keep-outs
        core = self.core(layout)
        boxes = self.macro_boxes(layout)
        if not boxes:
            raise ValueError("the DEF has no SRAMs above the logic band")
        halo = float(self.setting("SRAM_HALO_UM"))
        band = (core[0], core[1], core[2], min(box[1] for box in boxes.values()) - halo)
        tile_width = (band[2] - band[0]) / plan.columns
        tile_height = (band[3] - band[1]) / plan.rows
        keepouts = [("the halo of " + name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo))
                    for name, (x0, y0, x1, y1, _, _) in boxes.items()]
        mouth = float(self.setting("SRAM_MOUTH_UM"))
        row = [name for name, _ in self.sram_row]
        for west, east in zip(row[0::2], row[1::2]):
            if west in boxes and east in boxes:
                keepouts.append(("the channel %s to %s" % (west, east), (
                    boxes[west][2], min(boxes[west][1], boxes[east][1]) - mouth, boxes[east][0], core[3])))
        keepouts += [("a placement blockage", box) for _, box in layout.blockages]
        unplaced, off_tile, off_band, blocked = [], [], [], []
        centres = {}
        for name, (column, row_index, kind) in sorted(audit.tiles.items(), key=lambda item: spares.sort_key(item[0])):
            master, status, x, y, _ = layout.components[name]
            if x is None or status not in ("PLACED", "FIXED", "FIRM"):
                unplaced.append(name)
                continue
            width, height = self.sizes[master]
            centre = (x + width / 2, y + height / 2)
            centres[name] = centre
            tile = (band[0] + column * tile_width, band[1] + row_index * tile_height,
                    band[0] + (column + 1) * tile_width, band[1] + (row_index + 1) * tile_height)
            if not (tile[0] - 1.0 <= centre[0] <= tile[2] + 1.0 and tile[1] - 1.0 <= centre[1] <= tile[3] + 1.0):
                off_tile.append("%s at (%.3f, %.3f) in tile %d,%d" % (
                    name, centre[0], centre[1], int((centre[0] - band[0]) // tile_width),
                    int((centre[1] - band[1]) // tile_height)))
            if not (x >= band[0] - 1e-3 and y >= band[1] - 1e-3 and x + width <= band[2] + 1e-3
                    and y + height <= band[3] + 1e-3):
                off_band.append("%s at (%.3f, %.3f)" % (name, x, y))
            for label, box in keepouts:
                if x < box[2] - 1e-3 and x + width > box[0] + 1e-3 and y < box[3] - 1e-3 and y + height > box[1] + 1e-3:
                    blocked.append("%s over %s" % (name, label))
                    break
        self.report("spares", not unplaced, "%d of %d spares placed%s" % (
            len(centres), len(audit.tiles), self.names(unplaced)))
        self.report("spares", not off_tile, "%d spares with their centre in their own tile of %.3f x %.3f um "
                    "(1.0 um allowance)%s" % (len(centres) - len(off_tile), tile_width, tile_height, self.names(off_tile)))
        self.report("spares", not off_band, "%d spares inside the logic band, x %.3f to %.3f and y %.3f to %.3f um%s" % (
            len(centres) - len(off_band), band[0], band[2], band[1], band[3], self.names(off_band)))
        self.report("spares", not blocked, "%d spares over an SRAM halo, a channel or a placement blockage%s" % (
            len(blocked), self.names(blocked)))

        # tie nets and the unused state
        connectivity = spares.Connectivity(layout, spares.read_lef_pins(self.lefs))
        groups = sorted({(column, row_index) for column, row_index, _ in audit.tiles.values()})
        untied = []
        for column, row_index in groups:
            net = spares.tie_net(column, row_index)
            drivers = connectivity.drivers(net) if net in layout.nets else []
            tie_cell = "spare_%d_%d_%s_0" % (column, row_index, plan.tie_kind)
            if drivers != [(tie_cell, "L")]:
                untied.append("%s driven by %s" % (net, " ".join("%s/%s" % member for member in drivers) or "nothing"))
        self.report("spares", not untied, "%d of %d groups with their tie net spare_<column>_<row>_low driven by "
                    "their %s alone%s" % (len(groups) - len(untied), len(groups), plan.tie_kind, self.names(untied)))
        faults, used = [], []
        for name, (column, row_index, kind) in sorted(audit.tiles.items(), key=lambda item: spares.sort_key(item[0])):
            state = spares.spare_state(connectivity, plan, name, column, row_index, kind)
            faults += ["%s %s" % (name, fault) for fault in state.faults]
            if state.used:
                used.append("%s (%s)" % (name, ", ".join(state.used)))
        self.report("spares", not faults, "%d faults of spare pins: no input open, every flip-flop clocked, on the "
                    "scan_en tree and on a scan chain%s" % (len(faults), self.names(faults)))
        text = "%d of %d spares used%s" % (len(used), len(audit.tiles), self.names(used, 20))
        if self.spares_unused:
            self.report("spares", not used, text + ", and every spare must be unused")
        else:
            self.note("spares", text)

        self.check_spare_clocks(plan, audit, connectivity, band, tile_width, tile_height)

        # reach from the logic to the nearest spare of each kind
        points = {kind: [] for kind in plan.kinds}
        for name, (column, row_index, kind) in audit.tiles.items():
            if name in centres:
                points[kind].append(centres[name] + (name,))
        nearest = {kind: spares.Nearest(kind_points) for kind, kind_points in points.items()}
        farthest = {kind: {True: (-1.0, None), False: (-1.0, None)} for kind in plan.kinds}
        counts = {True: 0, False: 0}
        for name, (master, status, x, y, _) in layout.components.items():
            if spares.is_spare(name) or not spares.STANDARD.search(master) or spares.PHYSICAL.match(master) or x is None:
                continue
            width, height = self.sizes[master]
            centre_x, centre_y = x + width / 2, y + height / 2
            inside = band[0] <= centre_x <= band[2] and band[1] <= centre_y <= band[3]
            counts[inside] += 1
            for kind, index in nearest.items():
                hit = index.query(centre_x, centre_y)
                if hit and hit[0] > farthest[kind][inside][0]:
                    farthest[kind][inside] = (hit[0], name)
        outside_bound = plan.reach_outside_um
        self.note("spares", "reach from %d logic cells in the band, and %d outside it%s" % (
            counts[True], counts[False], ", which are counted but not held to a bound" if outside_bound is None else ""))
        if not counts[True]:
            self.report("spares", False, "no logic cells in the band to measure the reach from")
        for kind in plan.kinds:
            if not points[kind]:
                self.report("spares", False, "reach of %s: no placed spare of that kind" % kind)
                continue
            distance, cell = farthest[kind][True]
            outside, outside_cell = farthest[kind][False]
            self.report("spares", distance <= plan.reach_um, "reach of %s %.1f um at most (%g um), at %s%s" % (
                kind, distance, plan.reach_um, cell, "; %.1f um outside the band, at %s" % (outside, outside_cell)
                if outside_cell and outside_bound is None else ""))
            if outside_cell and outside_bound is not None:
                self.report("spares", outside <= outside_bound, "reach of %s outside the band %.1f um at most (%g um), "
                            "at %s" % (kind, outside, outside_bound, outside_cell))

        # utilisation with and without the spares
        area = spare_area = 0.0
        for name, (master, _, _, _, _) in layout.components.items():
            if re.match(r"(FILLER|DECAP)", master):
                continue
            width, height = self.sizes[master]
            area += width * height
            if spares.is_spare(name):
                spare_area += width * height
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        self.note("spares", "utilisation %.2f %% of the core with the spares, %.2f %% without; %d spares of %.1f um2" % (
            100.0 * area / core_area, 100.0 * (area - spare_area) / core_area, len(found), spare_area))

    def check_spare_clocks(self, plan, audit, connectivity, band, tile_width, tile_height):
        if plan.pclk_groups is None:
            self.report("spares", False, "spare flip-flops not counted by clock: the settings lack SPARE_PCLK_GROUPS")
            return

        # each spare flip-flop traced back to its clock port
        roots = defaultdict(list)
        untraced, gated = [], []
        flops = sorted((name for name, (_, _, kind) in audit.tiles.items() if kind.startswith("SDF")), key=spares.sort_key)
        for name in flops:
            trace = connectivity.clock_root(name)
            if trace.root is None:
                untraced.append("%s %s" % (name, trace.fault))
                continue
            roots[trace.root].append(name)
            if trace.gates or trace.inversions % 2:
                gated.append("%s (clock gates %d, inverters %d)" % (name, trace.gates, trace.inversions))
        core, apb = spares.CORE_CLOCK, spares.APB_CLOCK
        planned_apb = plan.pclk_groups * plan.flops_per_group
        planned_core = plan.groups * plan.flops_per_group - planned_apb
        others = ["%d on %s" % (len(names), root) for root, names in sorted(roots.items()) if root not in (core, apb)]
        if untraced:
            others.append("%d traced to no port" % len(untraced))
        self.report("spares", len(roots[core]) == planned_core and len(roots[apb]) == planned_apb and not others,
                    "%d spare flip-flops on %s and %d on %s by their clock roots, %d and %d planned%s" % (
                        len(roots[core]), core, len(roots[apb]), apb, planned_core, planned_apb,
                        (", and " + ", ".join(others)) if others else ""))
        self.report("spares", not untraced, "%d spare flip-flops whose clock traces back to no port%s" % (
            len(untraced), self.names(untraced)))
        self.report("spares", not gated, "%d spare flip-flops behind a clock gate or an odd number of inverters%s" % (
            len(gated), self.names(gated)))

        # tiles ranked by their own pclk registers, as the insertion ranked them after global placement
        registers = defaultdict(int)
        unrooted = []
        counted = 0
        for name, (master, _, x, y, _) in self.layout.components.items():
            if spares.is_spare(name) or not master.startswith("SDFH") or x is None:
                continue
            width, height = self.sizes[master]
            column = int((x + width / 2 - band[0]) // tile_width)
            row = int((y + height / 2 - band[1]) // tile_height)
            if not (0 <= column < plan.columns and 0 <= row < plan.rows):
                continue
            counted += 1
            trace = connectivity.clock_root(name)
            if trace.root is None:
                unrooted.append("%s %s" % (name, trace.fault))
            elif trace.root == apb:
                registers[(column, row)] += 1
        self.report("spares", not unrooted, "%d of %d registers in the logic band traced to a clock port, for the "
                    "ranking of tiles by %s registers%s" % (counted - len(unrooted), counted, apb, self.names(unrooted)))
        ranking = sorted(registers.items(), key=lambda item: (-item[1], item[0]))
        chosen = sorted({audit.tiles[name][:2] for name in roots[apb]})
        wanted = plan.pclk_groups
        if wanted == 0:
            ok = not chosen
        elif len(ranking) < wanted:
            ok = False
        else:
            threshold = ranking[wanted - 1][1]
            required = {tile for tile, count in ranking if count > threshold}
            allowed = {tile for tile, count in ranking if count >= threshold}
            ok = len(chosen) == wanted and required <= set(chosen) <= allowed
        shown = ", ".join("%d,%d %d" % (tile + (count,)) for tile, count in ranking[:wanted + 1]) or "none"
        self.report("spares", ok, "%s spare flip-flops in tiles %s, planned in the top %d of the tiles ranked by %s "
                    "registers (%s of %d tiles with any)" % (apb, " ".join("%d,%d" % tile for tile in chosen) or "none",
                                                             wanted, apb, shown, len(ranking)))

    @staticmethod
    def names(items, limit=5):
        items = list(items)
        return (": " + spares.listed(items, limit)) if items else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for utilisation (default: --def)")
    parser.add_argument("--config", required=True, help="the flow's configuration")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's tech, cell and SRAM LEFs)")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    parser.add_argument("--spares-unused", action="store_true",
                        help="fail on a used spare, for a layout whose spares must all be unused")
    args = parser.parse_args()

    lefs = args.lef or platform_lefs()
    checks = args.only.split(",") if args.only else CHECKS
    unknown = [name for name in checks if name not in CHECKS]
    if unknown:
        parser.error("unknown checks: %s" % " ".join(unknown))

    layout = Def(args.layout)
    floorplan = Def(args.floorplan_def) if args.floorplan_def else layout
    checker = Checker(layout, read_config(args.config), read_lef_sizes(lefs), floorplan, lefs, args.spares_unused)
    for name in checks:
        try:
            getattr(checker, "check_" + name)()
        except (KeyError, ValueError, TypeError, OSError) as error:
            checker.report(name, False, "could not run: %s" % error)
    print("%s: %d failures" % ("FAIL" if checker.failures else "PASS", checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
