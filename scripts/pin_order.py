#!/usr/bin/env python3
"""Writes the block's pin order from a DEF, or compares such a table with a LEF abstract."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import NORTH, SOUTH  # noqa: E402

COLUMNS = ["group", "port", "direction", "edge", "layer", "x_um", "y_um", "rank"]


def group_key(label):
    return re.sub(r"\W+", "_", label.lower()).strip("_")


GROUPS = [(group_key(label), edge, prefixes) for edge, groups in (("south", SOUTH), ("north", NORTH))
          for label, prefixes in groups]


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for key, _, prefixes in GROUPS:
        if any(name.startswith(prefix) or base == prefix for prefix in prefixes):
            return key
    return None


def edge_of(x, y, width, height, tolerance=1.0):
    distances = {"south": y, "north": height - y, "west": x, "east": width - x}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit("pin_order: %s has no PINS section" % path)
    pins = {}
    for body in section.group(1).split(";"):
        body = body.strip()
        if not body:
            continue
        name = re.match(r"-\s+(\S+)", body).group(1).replace("\\", "")
        use = re.search(r"\+ USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        layer = re.search(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", body)
        if not (layer and place):
            raise SystemExit("pin_order: port %s has no placed shape in %s" % (name, path))
        if place.group(3) != "N":
            raise SystemExit("pin_order: port %s is placed in orientation %s, which this script does not turn"
                             % (name, place.group(3)))
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x = (int(place.group(1)) + (x0 + x1) / 2) / dbu - die[0]
        y = (int(place.group(2)) + (y0 + y1) / 2) / dbu - die[1]
        pins[name] = {"direction": direction.group(1).lower() if direction else "inout",
                      "layer": layer.group(1), "x": x, "y": y}
    return pins, die[2] - die[0], die[3] - die[1]


def read_lef(path, macro):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not body:
        raise SystemExit("pin_order: %s has no macro %s" % (path, macro))
    size = re.search(r"^\s*SIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)\s*;", body.group(1), re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[-4:])
                shapes.append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
        if len(shapes) != 1:
            raise SystemExit("pin_order: pin %s of the abstract has %d shapes, not one" % (name, len(shapes)))
        layer, x, y = shapes[0]
        pins[name.replace("\\", "")] = {"direction": direction.group(1).lower() if direction else "inout",
                                        "layer": layer, "x": x, "y": y}
    return pins, float(size.group(1)), float(size.group(2))


def table(pins, width, height):
    edges = {}
    for name, pin in pins.items():
        pin["edge"] = edge_of(pin["x"], pin["y"], width, height)
        pin["group"] = group_of(name)
        if pin["edge"] is None:
            raise SystemExit("pin_order: port %s at (%.3f, %.3f) is on no edge" % (name, pin["x"], pin["y"]))
        if pin["group"] is None:
            raise SystemExit("pin_order: port %s belongs to no group" % name)
        edges.setdefault(pin["edge"], []).append(name)
    for edge, names in edges.items():
        along = "y" if edge in ("west", "east") else "x"
        for rank, name in enumerate(sorted(names, key=lambda name: pins[name][along]), 1):
            pins[name]["rank"] = rank
    order = {key: index for index, (key, _, _) in enumerate(GROUPS)}
    return sorted(pins, key=lambda name: (order[pins[name]["group"]], pins[name]["edge"], pins[name]["rank"]))


def write(pins, width, height, source, out):
    names = table(pins, width, height)
    rows = [COLUMNS] + [[pins[name]["group"], name, pins[name]["direction"], pins[name]["edge"], pins[name]["layer"],
                         "%.3f" % pins[name]["x"], "%.3f" % pins[name]["y"], str(pins[name]["rank"])] for name in names]
    widths = [max(len(row[column]) for row in rows) for column in range(len(COLUMNS))]
    with open(out, "w") as handle:
        handle.write("# generated by scripts/pin_order.py from %s, do not edit\n" % source)
        handle.write("# block %.3f x %.3f um, pin centres in um from its south-west corner, "
                     "rank from the west end of each edge\n" % (width, height))
        for row in rows:
            handle.write("  ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip() + "\n")
    print("pin_order: %d ports in %d groups written to %s" % (len(names), len({pins[name]["group"] for name in names}),
                                                              out))


def read_table(path):
    pins = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if header is None:
                if words != COLUMNS:
                    raise SystemExit("pin_order: %s line %d is not the header %s" % (path, number, " ".join(COLUMNS)))
                header = words
                continue
            if len(words) != len(COLUMNS):
                raise SystemExit("pin_order: %s line %d has %d fields, not %d" % (path, number, len(words), len(COLUMNS)))
            row = dict(zip(COLUMNS, words))
            if row["port"] in pins:
                raise SystemExit("pin_order: %s line %d repeats port %s" % (path, number, row["port"]))
            row["x"] = float(row.pop("x_um"))
            row["y"] = float(row.pop("y_um"))
            row["rank"] = int(row["rank"])
            pins[row.pop("port")] = row
    if header is None:
        raise SystemExit("pin_order: %s holds no table" % path)
    return pins


def compare(order_path, lef_path, macro, tolerance):
    listed = read_table(order_path)
    abstract, width, height = read_lef(lef_path, macro)
    expected = {name: dict(pin) for name, pin in abstract.items()}
    table(expected, width, height)
    faults = []
    for name in sorted(set(listed) - set(expected)):
        faults.append("%s is in the pin order but not in the abstract" % name)
    for name in sorted(set(expected) - set(listed)):
        faults.append("%s is in the abstract but not in the pin order" % name)
    for name in sorted(set(listed) & set(expected)):
        row, pin = listed[name], expected[name]
        for key in ("group", "direction", "edge", "layer", "rank"):
            if row[key] != pin[key]:
                faults.append("%s: %s %s in the pin order, %s in the abstract" % (name, key, row[key], pin[key]))
        distance = max(abs(row["x"] - pin["x"]), abs(row["y"] - pin["y"]))
        if distance > tolerance:
            faults.append("%s: at (%.3f, %.3f) in the pin order, (%.3f, %.3f) in the abstract" % (
                name, row["x"], row["y"], pin["x"], pin["y"]))
    for fault in faults[:20]:
        print("pin_order: FAIL " + fault)
    if len(faults) > 20:
        print("pin_order: %d more faults" % (len(faults) - 20))
    verdict = "FAIL" if faults else "PASS"
    print("pin_order: %s %d ports of the pin order against %d signal pins of %s in %s, %d faults" % (
        verdict, len(listed), len(expected), macro, os.path.basename(lef_path), len(faults)))
    return 1 if faults else 0


def summary(path):
    pins = read_table(path)
    groups = {}
    for name, pin in pins.items():
        groups.setdefault(pin["group"], []).append(pin)
    order = [key for key, _, _ in GROUPS]
    rows = []
    for key in sorted(groups, key=lambda key: order.index(key) if key in order else len(order)):
        members = groups[key]
        along = "y" if members[0]["edge"] in ("west", "east") else "x"
        places = sorted(pin[along] for pin in members)
        steps = [second - first for first, second in zip(places, places[1:])]
        pitch = "%.3f" % (sum(steps) / len(steps)) if steps else "-"
        if steps and max(steps) - min(steps) > 0.001:
            pitch += " (%.3f to %.3f)" % (min(steps), max(steps))
        rows.append([key, str(len(members)), "/".join(sorted({pin["edge"] for pin in members})),
                     "%.3f to %.3f" % (places[0], places[-1]), pitch, "/".join(sorted({pin["layer"] for pin in members}))])
    header = ["group", "ports", "edge", "span_um", "pitch_um", "layer"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="DEF to write the pin order from")
    parser.add_argument("--out", help="pin order to write")
    parser.add_argument("--source", help="name of the DEF in the table's first line (default: its path)")
    parser.add_argument("--check", help="pin order to compare with the abstract")
    parser.add_argument("--lef", help="LEF abstract")
    parser.add_argument("--summary", help="pin order whose groups to list with their span and pitch")
    parser.add_argument("--macro", default="tignish_spe")
    parser.add_argument("--tolerance-um", type=float, default=0.001)
    args = parser.parse_args()
    if args.def_path and args.out:
        pins, width, height = read_def(args.def_path)
        write(pins, width, height, args.source or args.def_path, args.out)
        return 0
    if args.summary:
        return summary(args.summary)
    if args.check and args.lef:
        return compare(args.check, args.lef, args.macro, args.tolerance_um)
    parser.error("give --def with --out, --check with --lef, or --summary")


if __name__ == "__main__":
    sys.exit(main())
