#!/usr/bin/env python3
"""Runs the floorplan check on its cases, which make_floorplan_cases.py writes.

floorplan_good.def is a reduced copy of a floorplan DEF of this design (the die, the bottom and top rows,
the six SRAMs, two pins of each group and the channel blockages). floorplan_pin_moved.def is the same with
hist_data[63] moved from the east end of the south edge into the FFT stream, and floorplan_die_moved.def
has a die one site wider than the fixed outline; the check must refuse both. rows32_corners_good.def is the
32-row derivative's placed DEF reduced in the same way, which must pass with the derivative's settings, and
rows32_corners_open.def lacks the blockages of the two corners beside its SRAM row, which must fail on each
corner. Utilisation and scan chains need the whole design, so they are left to the check of a real build.
"""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CHECKS = "outline,macros,keepouts,pins,layers,spares"


def run(case, config="config.mk"):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--def", os.path.join(HERE, case), "--config", os.path.join(ROOT, "flow", config), "--only", CHECKS]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    passed = failed = 0
    status, output = run("floorplan_good.def")
    if status == 0 and "FAIL" not in output:
        passed += 1
        print("ok: floorplan_good.def passes")
    else:
        failed += 1
        print("not ok: floorplan_good.def should pass\n" + output)
    status, output = run("floorplan_pin_moved.def")
    refused = [line for line in output.splitlines() if line.startswith("FAIL pins: south edge")]
    if status == 1 and refused:
        passed += 1
        print("ok: floorplan_pin_moved.def is refused: " + refused[0])
    else:
        failed += 1
        print("not ok: floorplan_pin_moved.def should fail on the south pin order\n" + output)
    status, output = run("floorplan_die_moved.def")
    refused = [line for line in output.splitlines() if line.startswith("FAIL outline: die")]
    if status == 1 and refused:
        passed += 1
        print("ok: floorplan_die_moved.def is refused: " + refused[0])
    else:
        failed += 1
        print("not ok: floorplan_die_moved.def should fail on the fixed die\n" + output)
    status, output = run("rows32_corners_good.def", "rows32.mk")
    corners = [line for line in output.splitlines() if line.startswith("PASS keepouts: soft blockage over the")
               and "corner" in line]
    if status == 0 and "FAIL" not in output and len(corners) == 2:
        passed += 1
        print("ok: rows32_corners_good.def passes with both corners blocked")
    else:
        failed += 1
        print("not ok: rows32_corners_good.def should pass with both corners blocked\n" + output)
    status, output = run("rows32_corners_open.def", "rows32.mk")
    refused = [line for line in output.splitlines() if line.startswith("FAIL ")]
    corners = [line for line in refused if re.match(r"FAIL keepouts: soft blockage over the (west|east) corner", line)]
    if status == 1 and len(corners) == 2 and len(refused) == 2:
        passed += 1
        print("ok: rows32_corners_open.def is refused: " + " / ".join(corners))
    else:
        failed += 1
        print("not ok: rows32_corners_open.def should fail on both corners alone\n" + output)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
