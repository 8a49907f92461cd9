#!/usr/bin/env python3
"""Sums the state-independent Liberty leakage of every cell in a flat netlist."""

import argparse
import collections
import fnmatch
import gzip
import re
import sys

UNITS = {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3, "w": 1.0}
COMMENT = re.compile(r"/\*.*?\*/", re.S)
LEAKAGE_UNIT = re.compile(r"\bleakage_power_unit\s*:\s*\"?\s*([0-9.]+)\s*([a-zA-Z]+)\s*\"?\s*;")
CELL = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
LEAKAGE_START = re.compile(r"\bleakage_power\s*\(")
LEAKAGE_GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")

KEYWORDS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign", "parameter",
            "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\S")


class InputError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, supply):
    """Returns {cell: leakage in W} from the one leakage_power group of each cell without a when."""
    with open_text(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    unit = LEAKAGE_UNIT.search(text)
    if unit is None:
        raise InputError(f"{path}: no leakage_power_unit")
    scale = float(unit.group(1)) * UNITS.get(unit.group(2).lower(), 0.0)
    if scale == 0.0:
        raise InputError(f"{path}: leakage_power_unit {unit.group(1)}{unit.group(2)} not understood")

    leakage = {}
    starts = list(CELL.finditer(text))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        name = start.group(1)
        groups = LEAKAGE_GROUP.findall(body)
        if len(groups) != len(LEAKAGE_START.findall(body)):
            raise InputError(f"{path}: a leakage_power group of {name} not understood")
        values = []
        for group in groups:
            attributes = {key: value.strip('"').strip() for key, value in ATTRIBUTE.findall(group)}
            if "when" in attributes or attributes.get("related_pg_pin") != supply:
                continue
            try:
                values.append(float(attributes["value"]) * scale)
            except (KeyError, ValueError):
                raise InputError(f"{path}: the leakage of {name} without a state has no value")
        if len(values) == 1:
            leakage[name] = values[0]
        elif len(values) > 1:
            raise InputError(f"{path}: {name} has {len(values)} leakage values without a state for {supply}")
        else:
            leakage[name] = None
    if not leakage:
        raise InputError(f"{path}: no cells read")
    return leakage


def read_netlist(path):
    """Returns the count of instances of each master in a netlist of one module."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", " ", COMMENT.sub(" ", handle.read()))
    masters = collections.Counter()
    modules = 0
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            if statement:
                raise InputError(f"{path}: statement before endmodule not closed: {' '.join(statement[:6])}")
            continue
        if token != ";":
            statement.append(token)
            continue
        head = statement[0] if statement else ""
        if head in ("module", "macromodule"):
            modules += 1
        elif head not in KEYWORDS:
            # master, optional parameters, instance name, then its connections
            position = 1
            if len(statement) > 1 and statement[1] == "#":
                depth = 0
                for position in range(2, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    if depth == 0:
                        break
                position += 1
            if (not re.match(r"^[A-Za-z_\\]", head) or position + 1 >= len(statement)
                    or statement[position + 1] != "("):
                raise InputError(f"{path}: statement not understood: {' '.join(statement[:6])}")
            masters[head] += 1
        statement = []
    if statement:
        raise InputError(f"{path}: the netlist ends inside a statement")
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, a flat netlist of one module is needed")
    if not masters:
        raise InputError(f"{path}: no instances")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist, such as a final netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the standard cells")
    parser.add_argument("--skip", action="append", default=[], help="master (or glob) left out, such as the SRAM")
    parser.add_argument("--supply", default="VDD", help="power pin that the leakage is related to")
    arguments = parser.parse_args()

    try:
        masters = read_netlist(arguments.netlist)
        leakage = {}
        for path in arguments.liberty:
            for name, value in read_liberty(path, arguments.supply).items():
                if name in leakage and leakage[name] != value:
                    raise InputError(f"{name} has different leakage in two of the Liberty files")
                leakage[name] = value
    except (InputError, OSError, EOFError) as error:
        print(f"leakage_average: {error}")
        return 1

    skipped = collections.Counter()
    missing = []
    unstated = []
    total = 0.0
    cells = 0
    for master, count in sorted(masters.items()):
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.skip):
            skipped[master] += count
        elif master not in leakage:
            missing.append(f"{master} ({count})")
        elif leakage[master] is None:
            unstated.append(f"{master} ({count})")
        else:
            total += leakage[master] * count
            cells += count
    if missing:
        print(f"leakage_average: masters not in the Liberty files: {', '.join(missing)}")
    if unstated:
        print(f"leakage_average: masters without a leakage value free of state for {arguments.supply}: "
              f"{', '.join(unstated)}")
    if missing or unstated:
        return 1

    for master, count in sorted(skipped.items()):
        print(f"skipped {master} {count}")
    print(f"cells {cells}")
    print(f"leakage state average {total * 1e6:.6g} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
