#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402
from check_floorplan import Def, platform_lefs, read_config  # noqa: E402

COLUMNS = ["kind", "instance", "master", "x_um", "y_um", "orientation", "tile", "tie_net", "tie_cell", "clock_net",
           "scan_from", "scan_to", "state", "pins"]


def main():
    parser = argparse.ArgumentParser(description="Writes the spare cells of a layout as a table for metal-only fixes.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--config", required=True, help="the flow's configuration, for the spare plan")
    parser.add_argument("--out", required=True, help="tab-separated table to write")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's tech, cell and SRAM LEFs)")
    args = parser.parse_args()

    plan = spares.read_plan(read_config(args.config))
    if plan is None:
        sys.exit("spare_table: %s plans no spares (SPARE_GRID is unset)" % args.config)
    layout = Def(args.layout)
    found = {name: component[0] for name, component in layout.components.items() if spares.is_spare(name)}
    if not found:
        sys.exit("spare_table: %s holds no spare_* cells" % args.layout)
    audit = spares.Audit(plan, found)
    connectivity = spares.Connectivity(layout, spares.read_lef_pins(args.lef or platform_lefs()))
    order = {kind: index for index, (kind, _, _) in enumerate(plan.group)}

    def place(name):
        match = spares.NAME.match(name)
        if not match or name not in audit.tiles:
            return (1, 0, 0, 0, 0, name)
        return (0, int(match.group(2)), int(match.group(1)), order[match.group(3)], int(match.group(4)), name)

    rows = []
    states = {}
    used = []
    faults = []
    for name in sorted(found, key=place):
        master, status, x, y, orient = layout.components[name]
        position = ["%.3f" % x, "%.3f" % y, orient] if x is not None else ["-", "-", status]
        if name not in audit.tiles:
            rows.append([spares.kind_of(master), name, master] + position + ["-"] * 6 + ["unplanned", "-"])
            states["unplanned"] = states.get("unplanned", 0) + 1
            continue
        column, row, kind = audit.tiles[name]
        state = spares.spare_state(connectivity, plan, name, column, row, kind)
        flop = kind.startswith("SDF")
        tie = kind.startswith("TIEHI")
        rows.append([kind, name, master] + position + [
            "%d,%d" % (column, row),
            "-" if tie else state.tie_net or "none",
            "-" if tie else state.tie_cell or "none",
            (state.clock_net or "none") if flop else "-",
            (state.scan_source or "none") if flop else "-",
            (" ".join(state.scan_sinks) or "none") if flop else "-",
            state.state,
            " ".join(state.used + state.faults) or "-"])
        states[state.state] = states.get(state.state, 0) + 1
        if state.used:
            used.append("%s (%s)" % (name, ", ".join(state.used)))
        faults += ["%s %s" % (name, fault) for fault in state.faults]

    with open(args.out, "w") as handle:
        handle.write("# spares of %s by tile, x and y the placement origin in um\n" % args.layout)
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    groups = len({(column, row) for column, row, _ in audit.tiles.values()})
    print("spare_table: %d spares in %d groups of a %d x %d grid written to %s" % (
        len(rows), groups, plan.columns, plan.rows, args.out))
    print("spare_table: %s" % ", ".join("%d %s" % (count, state) for state, count in sorted(states.items())))
    for line in used:
        print("spare_table: used %s" % line)
    for line in faults:
        print("spare_table: fault %s" % line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
