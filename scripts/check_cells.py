#!/usr/bin/env python3
"""Holds a layout's cells to the specification's Vt mix and starting utilisation, and its spares to the plan."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402
from check_floorplan import read_config  # noqa: E402

CHECKS = ["vt", "utilisation", "spares"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def lef_sizes(paths):
    """Sizes of the sites and masters of LEF files, and the names of the masters of class BLOCK."""
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK" and name:
                    blocks.add(name)
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_def(path):
    """Units, rows and (name, master, placed) components of a DEF; the nets are not read."""
    rows = []
    components = []
    units = None
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
                if match:
                    rows.append(match.groups())
                if line.startswith("COMPONENTS"):
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" in line:
                words = statement.split()
                if len(words) >= 3 and words[0] == "-":
                    components.append((words[1].replace("\\", ""), words[2], "UNPLACED" not in words))
                statement = ""
    if units is None or not rows or not components:
        raise ValueError("%s has no units, rows or components" % path)
    return units, rows, components


def core_area(units, rows, sizes):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sizes[site]
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((x0, y0, x0 + (int(count_x) - 1) * int(step_x) / units + width,
                      y0 + (int(count_y) - 1) * int(step_y) / units + height))
    return (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
        (max(box[3] for box in boxes) - min(box[1] for box in boxes))


def utilisation(path, sizes):
    """Cells, taps and macros over the core, fill and decap aside, in percent, with the spares and without them,
    and the spares' count and area."""
    units, rows, components = read_def(path)
    area = spare_area = 0.0
    count = 0
    for name, master, placed in components:
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        area += width * height
        if spares.is_spare(name):
            spare_area += width * height
            count += 1
    core = core_area(units, rows, sizes)
    return 100.0 * area / core, 100.0 * (area - spare_area) / core, count, spare_area


def spare_counts(path, settings, report):
    _, _, components = read_def(path)
    found = {name: master for name, master, placed in components if spares.is_spare(name)}
    plan = spares.read_plan(settings)
    if plan is None:
        report(not found, "%d spare_* cells, and the flow's settings plan none%s" % (
            len(found), (": " + spares.listed(sorted(found))) if found else ""))
        return
    audit = spares.Audit(plan, found)
    kinds = {}
    for name, (column, row, kind) in audit.tiles.items():
        kinds[kind] = kinds.get(kind, 0) + 1
    report(len(found) == plan.groups * plan.group_size, "%d spare cells by kind: %s (plan %d x %d groups)" % (
        len(found), ", ".join("%s %d of %d" % (kind, kinds.get(kind, 0), plan.groups * count)
                              for kind, _, count in plan.group), plan.columns, plan.rows))
    report(not audit.unplanned and not audit.malformed and not audit.off_grid,
           "%d spares of no planned kind, name or tile%s" % (
               len(audit.unplanned) + len(audit.malformed) + len(audit.off_grid),
               (": " + spares.listed(["%s (%s)" % item for item in audit.unplanned] + audit.malformed + audit.off_grid))
               if audit.unplanned or audit.malformed or audit.off_grid else ""))
    report(not audit.group_faults, "%d of %d groups with exactly their %d planned cells%s" % (
        plan.groups - len(audit.bad_groups), plan.groups, plan.group_size,
        (": " + spares.listed(audit.group_faults)) if audit.group_faults else ""))
    report(not audit.wrong_master, "%d spares on another master than the plan's%s" % (
        len(audit.wrong_master), (": " + spares.listed("%s %s (%s)" % item for item in audit.wrong_master))
        if audit.wrong_master else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage")
    parser.add_argument("--config", help="the flow's configuration, for the spare plan")
    parser.add_argument("--slvt-max-pct", type=float)
    parser.add_argument("--utilisation-pct", type=float, help="starting utilisation of the specification")
    parser.add_argument("--utilisation-tolerance", type=float)
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's cell and SRAM LEFs)")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef")]
    checks = args.only.split(",") if args.only else CHECKS
    unknown = [name for name in checks if name not in CHECKS]
    if unknown:
        parser.error("unknown checks: %s" % " ".join(unknown))
    needed = {"vt": ["slvt_max_pct"], "utilisation": ["floorplan_def", "utilisation_pct", "utilisation_tolerance"],
              "spares": ["config"]}
    for check in checks:
        missing = ["--" + option.replace("_", "-") for option in needed[check] if getattr(args, option) is None]
        if missing:
            parser.error("the %s check needs %s" % (check, " ".join(missing)))
    sizes, blocks = lef_sizes(lefs)
    failures = 0

    def report(ok, text):
        nonlocal failures
        print("%s %s" % ("PASS" if ok else "FAIL", text))
        failures += 0 if ok else 1

    # Vt mix of the standard cells, physical-only cells aside
    if "vt" in checks:
        try:
            _, _, components = read_def(args.layout)
            counts = {"R": 0, "L": 0, "SL": 0}
            unknown = []
            for name, master, placed in components:
                if PHYSICAL.match(master) or master in blocks:
                    continue
                match = VT.search(master)
                if match:
                    counts[match.group(1)] += 1
                else:
                    unknown.append(master)
            cells = sum(counts.values())
            report(not unknown and cells > 0, "%d standard cells, %d of no known Vt%s" % (
                cells, len(unknown), (": " + " ".join(sorted(set(unknown))[:5])) if unknown else ""))
            share = 100.0 * counts["SL"] / max(cells, 1)
            report(share <= args.slvt_max_pct, "SLVT on %.1f %% of the cells (at most %.0f %%); LVT %.1f %%, RVT %.1f %%" % (
                share, args.slvt_max_pct, 100.0 * counts["L"] / max(cells, 1), 100.0 * counts["R"] / max(cells, 1)))
        except (OSError, ValueError, KeyError) as error:
            report(False, "Vt mix could not be counted: %s" % error)

    # utilisation at the floorplan, against the specification, and after routing, each with the spares and
    # without them
    if "utilisation" in checks:
        try:
            start, start_bare, _, _ = utilisation(args.floorplan_def, sizes)
            report(abs(start - args.utilisation_pct) <= args.utilisation_tolerance,
                   "starting utilisation %.1f %% (%.0f +- %.1f), %.1f %% without spares" % (
                       start, args.utilisation_pct, args.utilisation_tolerance, start_bare))
            final, final_bare, count, area = utilisation(args.layout, sizes)
            print("utilisation after routing %.1f %%, %+.1f points since the floorplan; %.1f %% without the %d spares "
                  "of %.1f um2" % (final, final - start, final_bare, count, area))
        except (OSError, ValueError, KeyError) as error:
            report(False, "utilisation could not be computed: %s" % error)

    # spares by kind, against the flow's plan
    if "spares" in checks:
        try:
            spare_counts(args.layout, read_config(args.config), report)
        except (OSError, ValueError, KeyError) as error:
            report(False, "spares could not be counted: %s" % error)

    print("%s: %d failures" % ("FAIL" if failures else "PASS", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
