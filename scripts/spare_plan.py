#!/usr/bin/env python3
"""Reads the spare-cell plan from a flow configuration and its includes."""

import argparse
import os
import re
import sys


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as config:
        text = re.sub(r"\\\n", " ", config.read())
    for line in text.splitlines():
        included = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
        if included:
            read_settings(os.path.join(os.path.dirname(path), included.group(1)), settings)
            continue
        setting = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if setting:
            settings[setting.group(1)] = setting.group(2)
    return settings


def read_plan(path):
    settings = read_settings(path)
    grid = settings.get("SPARE_GRID", "").split()
    if not grid:
        return None
    columns, rows = (int(value) for value in grid)
    group = {}
    for entry in settings["SPARE_GROUP"].split():
        master, count = entry.split(":")
        group[master] = int(count)
    return {"columns": columns, "rows": rows, "group": group, "reach_um": float(settings["SPARE_REACH_UM"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--count", help="print the number of spares whose master starts with this")
    args = parser.parse_args()
    plan = read_plan(args.config)
    if args.count is None:
        print(plan)
        return 0
    if plan is None:
        print(0)
        return 0
    groups = plan["columns"] * plan["rows"]
    print(groups * sum(count for master, count in plan["group"].items() if master.startswith(args.count)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
