#!/usr/bin/env python3
"""Runs the path class summary on its cases.

grade_reports holds four setup paths and one hold path at 813.8 ps, cut from the timer's reports, with
matching end and summary files, and must pass.
grade_reports_broken has one pin line of a path without its cell, and must fail on that line.
grade_reports_dropped lacks the path of one endpoint that the end report still lists, and must fail.
The grade's design description is written from the release's with the grade's constraints, and refused
with constraints at another period, and with shared constraints that give one crossing bound as a number.
"""

import json
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRIPT = os.path.join(ROOT, "scripts", "grade_paths.py")
DESIGN_SCRIPT = os.path.join(ROOT, "scripts", "grade_design.py")
GOOD = os.path.join(HERE, "grade_reports")


def run(case, output):
    arguments = [sys.executable, SCRIPT, "--reports", os.path.join(HERE, case), "--hold-reports", GOOD,
                 "--output", output]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def describe(sdc, output):
    arguments = [sys.executable, DESIGN_SCRIPT, "--design", os.path.join(ROOT, "design.json"), "--clock", "clk_core",
                 "--period-ns", "0.8138", "--sdc", os.path.join(ROOT, sdc), "--config", "flow/grade.mk",
                 "--out", output]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    results = []
    with tempfile.TemporaryDirectory() as directory:
        output = os.path.join(directory, "summary.txt")
        status, log = run("grade_reports", output)
        summary = open(output).read() if status == 0 else ""
        expected = [
            "quasi-peak multiply                   1    -66.47      -66.47             1",
            "enable and select broadcast           1    -45.90      -45.90             1",
            "histogram read-modify-write           1    -28.22      -28.22             1",
            "SRAM pins                             1    -42.75      -42.75             1",
            "total                                 4    -66.47     -183.34             4",
            "other                                      1        0      7.84",
        ]
        missing = [line for line in expected if line not in summary]
        results.append(("four setup paths land one in each of their classes, and the hold path in other",
                        status == 0 and not missing, log + "\n".join(f"missing: {line}" for line in missing)))
        status, log = run("grade_reports_broken", output)
        results.append(("a pin line without its cell is refused",
                        status == 1 and "line not understood" in log and "remap4987/Y" in log, log))
        status, log = run("grade_reports_dropped", output)
        results.append(("an endpoint missing from the full report is refused",
                        status == 1 and "endpoints differ" in log, log))

        design = os.path.join(directory, "design.json")
        status, log = describe("constraints/grade/tignish_spe.func.sdc", design)
        clocks = json.load(open(design))["clocks"] if status == 0 else []
        core = [clock for clock in clocks if clock["port"] == "clk_core"]
        results.append(("the grade's description takes clk_core at 0.8138 ns from its constraints",
                        status == 0 and len(core) == 1 and core[0]["period_ns"] == 0.8138
                        and core[0]["target_ns"] == 0.8138, log))
        status, log = describe("constraints/tignish_spe.func.sdc", os.path.join(directory, "refused.json"))
        results.append(("constraints at 904 ps are refused for the grade",
                        status == 1 and "not 0.8138 ns" in log, log))

        # a copy of the shared constraints with the pclk to clk_core bound written as 904
        os.makedirs(os.path.join(directory, "constraints", "grade"))
        shared = open(os.path.join(ROOT, "constraints", "tignish_spe.func.sdc")).read()
        literal, count = re.subn(r"^set_max_delay \$clk_core_period (-ignore_clock_latency -from \[get_clocks pclk\])",
                                 r"set_max_delay 904 \1", shared, flags=re.M)
        open(os.path.join(directory, "constraints", "tignish_spe.func.sdc"), "w").write(literal)
        grade = os.path.join(directory, "constraints", "grade", "tignish_spe.func.sdc")
        open(grade, "w").write(open(os.path.join(ROOT, "constraints", "grade", "tignish_spe.func.sdc")).read())
        status, log = describe(grade, os.path.join(directory, "literal.json"))
        results.append(("shared constraints with a crossing bound of 904 ps are refused for the grade",
                        count == 1 and status == 1 and "1 are not $clk_core_period" in log, log))
    failed = 0
    for name, passed, log in results:
        print(f"grade-cases: {'PASS' if passed else 'FAIL'} {name}")
        if not passed:
            print(log)
            failed += 1
    print(f"grade-cases: {failed} of {len(results)} cases failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
