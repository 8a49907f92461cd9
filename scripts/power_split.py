#!/usr/bin/env python3
"""Splits the sign-off power report's instances into SRAMs, registers, clock tree and other logic.

Reads power/instances.tsv of a sign-off run (instance, cell, internal, switching and leakage power in
watts) and prints each group's power in mW, and the leakage by threshold voltage and of all standard cells.
"""

import argparse
import csv
import re
import sys

GROUPS = [
    ("SRAMs", lambda name, cell: cell.startswith("fakeram7_")),
    ("clock tree", lambda name, cell: name.startswith("clkbuf_") or cell.startswith("ICGx")),
    ("registers", lambda name, cell: re.match(r"(SDF|DFF)", cell) is not None),
    ("other logic", lambda name, cell: True),
]
FIELDS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()

    sums = {group: [0.0] * len(FIELDS) for group, _ in GROUPS}
    counts = {group: 0 for group, _ in GROUPS}
    leakage_by_vt = {}
    rows = 0
    with open(arguments.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [field for field in ["instance", "cell"] + FIELDS if field not in (reader.fieldnames or [])]
        if missing:
            print("power_split: %s lacks the columns %s" % (arguments.instances, ", ".join(missing)))
            return 1
        for row in reader:
            rows += 1
            values = [float(row[field]) for field in FIELDS]
            group = next(group for group, test in GROUPS if test(row["instance"], row["cell"]))
            counts[group] += 1
            sums[group] = [total + value for total, value in zip(sums[group], values)]
            vt = re.search(r"_ASAP7_75t_(SL|R|L)$", row["cell"])
            key = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt.group(1)] if vt else "macro"
            leakage_by_vt[key] = leakage_by_vt.get(key, 0.0) + values[2]
    if rows == 0:
        print("power_split: %s has no instances" % arguments.instances)
        return 1

    print("group          cells  internal_mW  switching_mW  leakage_mW  total_mW")
    totals = [0.0] * len(FIELDS)
    for group, _ in GROUPS:
        values = sums[group]
        totals = [total + value for total, value in zip(totals, values)]
        print("%-12s %7d %12.3f %13.3f %11.4f %9.3f" % (group, counts[group], *[value * 1e3 for value in values]))
    print("%-12s %7d %12.3f %13.3f %11.4f %9.3f" % ("total", rows, *[value * 1e3 for value in totals]))
    for key in sorted(leakage_by_vt):
        print("leakage %s %.4f mW" % (key, leakage_by_vt[key] * 1e3))
    standard = sum(value for key, value in leakage_by_vt.items() if key != "macro")
    print("leakage standard cells %.2f uW" % (standard * 1e6))
    return 0


if __name__ == "__main__":
    sys.exit(main())
