#!/usr/bin/env python3
"""Lists the port paths of a sign-off run's report, and compares them with the slacks of the views' read-back."""

import argparse
import hashlib
import json
import os
import re
import sys

KINDS = ("setup", "hold", "output_setup", "output_hold")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_report(path, corners, inputs):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit("port_slacks: can't read the sign-off report %s: %s" % (path, error))
    recorded = report.get("inputs", {})
    for name in inputs:
        if recorded.get(name) != digest(name):
            raise SystemExit("port_slacks: %s was made from another %s than this build's; run the sign-off timing "
                             "check again" % (path, name))
    slack = report.get("checks", {}).get("slack")
    if not slack or slack.get("status") != "pass":
        raise SystemExit("port_slacks: %s has no passed slack check" % path)
    items = []
    for item in slack["items"]:
        words = item["name"].split("/")
        if len(words) != 3 or words[0] not in KINDS or words[2] not in corners.values():
            continue
        match = re.match(r"(-?[0-9.e+-]+) ns \(.*?\), (\S+) to (\S+)$", item["text"])
        if not match:
            raise SystemExit("port_slacks: can't read item %s: %s" % (item["name"], item["text"]))
        value, start, end = match.groups()
        if "/" in start and "/" in end:
            continue
        corner = [name for name, signoff in corners.items() if signoff == words[2]][0]
        items.append({"mode": words[1], "corner": corner, "item": words[0], "signoff_ps": float(value) * 1000,
                      "from": start, "to": end})
    if not items:
        raise SystemExit("port_slacks: %s names no port path at corners %s" % (path, " ".join(corners.values())))
    return items


def wire_capacitance_pf(path):
    scale = {"PF": 1.0, "FF": 1e-3}
    unit = 1.0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2]) * unit
    return total


def read_readback(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if len(words) == 6:
                    mode, corner, item, value, start, end = words
                    found[(mode, corner, item)] = (float(value), start, end)
                elif len(words) == 3:
                    found[(words[0], words[1], words[2])] = None
                else:
                    raise SystemExit("port_slacks: can't read line of %s: %s" % (path, line.rstrip()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with the timing check")
    parser.add_argument("--corner", action="append", required=True, help="views corner=sign-off corner, e.g. slow=SS")
    parser.add_argument("--input", action="append", default=[], help="file whose digest the report must hold")
    parser.add_argument("--paths", help="port paths to write for the read-back")
    parser.add_argument("--readback", nargs="*", help="read-back tables to compare")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--spef", action="append", default=[],
                        help="views corner=parasitics of the read-back, whose wire capacitance must equal the run's")
    parser.add_argument("--capacitance-tolerance-pct", type=float, default=0.5)
    parser.add_argument("--out", help="comparison table to write")
    args = parser.parse_args()
    corners = dict(pair.split("=", 1) for pair in args.corner)
    items = read_report(args.signoff, corners, args.input)

    if args.paths:
        with open(args.paths, "w") as handle:
            for item in items:
                handle.write("\t".join([item["mode"], item["corner"], item["item"], "%.3f" % item["signoff_ps"],
                                        item["from"], item["to"]]) + "\n")
        print("port_slacks: %d port paths of the sign-off run written to %s" % (len(items), args.paths))
        return 0

    readback = read_readback(args.readback or [])
    rows = []
    faults = 0
    largest = {}
    for item in items:
        key = (item["mode"], item["corner"])
        same = readback.get(key + ("path:" + item["item"],))
        worst = readback.get(key + (item["item"],)) if item["item"].startswith("output") else None
        checks = [same] + ([worst] if item["item"].startswith("output") else [])
        ok = all(check is not None and abs(check[0] - item["signoff_ps"]) <= args.tolerance_ps for check in checks)
        faults += not ok
        for check, what in zip(checks, [item["item"], item["item"] + " at the worst output"]):
            difference = None if check is None else check[0] - item["signoff_ps"]
            size = float("inf") if difference is None else abs(difference)
            if size > largest.get(key, (None, None, -1.0))[2]:
                largest[key] = (difference, what, size)
        rows.append([item["mode"], corners[item["corner"]], item["item"], "%s to %s" % (item["from"], item["to"]),
                     "%.1f" % item["signoff_ps"], "%.1f" % same[0] if same else "none",
                     "%+.1f" % (same[0] - item["signoff_ps"]) if same else "-",
                     "%.1f" % worst[0] if worst else "-", "PASS" if ok else "FAIL"])
    header = ["mode", "corner", "item", "sign-off path", "sign-off ps", "read-back ps", "difference",
              "worst output ps", "verdict"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    for mode, corner in sorted(largest, key=lambda key: (key[0], list(corners).index(key[1]))):
        difference, what, size = largest[(mode, corner)]
        lines.append("worst difference %s %s: %s" % (mode, corners[corner], "%+.1f ps, %s" % (difference, what)
                                                      if difference is not None else "no read-back of " + what))
    if args.spef:
        with open(args.signoff) as handle:
            figures = json.load(handle).get("figures", {})
        # the views' parasitics must be sign-off's own extraction, which the port slacks alone would not show
        for pair in args.spef:
            corner, spef = pair.split("=", 1)
            key = "wire_capacitance_%s_pf" % corners[corner]
            total = wire_capacitance_pf(spef)
            same = key in figures and abs(total - figures[key]) <= figures[key] * args.capacitance_tolerance_pct / 100
            faults += not same
            lines.append("wire capacitance %s: %.2f pF in %s, %s in the sign-off run's extraction, %s" % (
                corners[corner], total, os.path.basename(spef),
                "%.2f pF" % figures[key] if key in figures else "no figure", "PASS" if same else "FAIL"))
    verdict = "FAIL" if faults else "PASS"
    lines.append("port_slacks: %s %d port slacks of the sign-off run within %.1f ps in the read-back, %d faults" % (
        verdict, len(rows), args.tolerance_ps, faults))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
