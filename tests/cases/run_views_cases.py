#!/usr/bin/env python3
"""Runs the hand-off views' own comparisons on their cases.

Pin order: pin_order_abstract.lef is the abstract of the build that floorplan_good.def comes from, cut to its
15 pins by make_floorplan_cases.py.
The pin order written from floorplan_good.def must match it, and the one written from floorplan_pin_moved.def,
where hist_data[63] sits in the FFT stream, must not.

Abstracts: the same abstract must compare equal with abstract_reordered.lef, its pins in reverse order, and
differ from abstract_pin_moved.lef in the one shape of trace_data[95], which lies one M5 track east.

Port slacks: ../fixtures/port_slacks_report.json holds the func slack items of a sign-off timing run, and each
read-back is compared with it at the Makefile's PORT_SLACK_TOLERANCE_PS.
port_slacks_readback.tsv is the func read-back of the views' constraints on the same layout, with the views'
own extraction, which has the rules and settings of sign-off's, and must pass.
port_slacks_router_extraction.tsv is the same read-back on the router's own extraction, with about 8% more wire
capacitance. Its func port slacks lie within the tolerance, so it must fail on the wire capacitance of its SPEF,
which spef_total_router.spef stands in for with the router's total of 81.52 pF, against sign-off's 75.67 pF
(spef_total_signoff.spef). port_slacks_no_reference.tsv is the read-back with every -reference_pin removed, which
counts the port budgets from the clock's source instead of the mean arrival at the registers, and must fail.
"""

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRIPTS = os.path.join(ROOT, "scripts")


def run(arguments):
    result = subprocess.run([sys.executable] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def pin_order(work, case):
    table = os.path.join(work, case + ".pins")
    status, output = run([os.path.join(SCRIPTS, "pin_order.py"), "--def", os.path.join(HERE, case),
                          "--source", case, "--out", table])
    if status:
        return status, output
    return run([os.path.join(SCRIPTS, "pin_order.py"), "--check", table,
                "--lef", os.path.join(HERE, "pin_order_abstract.lef")])


def tolerance_ps():
    with open(os.path.join(ROOT, "Makefile")) as handle:
        match = re.search(r"^PORT_SLACK_TOLERANCE_PS := ([0-9.]+)$", handle.read(), re.M)
    if not match:
        raise SystemExit("run_views_cases: the Makefile sets no PORT_SLACK_TOLERANCE_PS")
    return match.group(1)


def port_slacks(readback, spef):
    spef = os.path.join(HERE, spef)
    return run([os.path.join(SCRIPTS, "port_slacks.py"),
                "--signoff", os.path.join(ROOT, "tests", "fixtures", "port_slacks_report.json"),
                "--corner", "slow=SS", "--corner", "fast=FF", "--readback", os.path.join(HERE, readback),
                "--spef", "slow=" + spef, "--spef", "fast=" + spef, "--tolerance-ps", tolerance_ps()])


def main():
    results = []
    with tempfile.TemporaryDirectory() as work:
        status, output = pin_order(work, "floorplan_good.def")
        results.append(("pin order of floorplan_good.def matches the abstract",
                        status == 0 and "pin_order: PASS" in output, output))
        status, output = pin_order(work, "floorplan_pin_moved.def")
        refused = [line for line in output.splitlines() if line.startswith("pin_order: FAIL hist_data[63]")]
        results.append(("pin order of floorplan_pin_moved.def is refused at hist_data[63]",
                        status == 1 and bool(refused), output))
    status, output = run([os.path.join(SCRIPTS, "compare_lef.py"), os.path.join(HERE, "pin_order_abstract.lef"),
                          os.path.join(HERE, "abstract_reordered.lef")])
    results.append(("abstract_reordered.lef compares equal with pin_order_abstract.lef",
                    status == 0 and "compare_lef: PASS tignish_spe, 15 pins and 15 pin shapes" in output, output))
    status, output = run([os.path.join(SCRIPTS, "compare_lef.py"), os.path.join(HERE, "pin_order_abstract.lef"),
                          os.path.join(HERE, "abstract_pin_moved.lef")])
    differences = [line for line in output.splitlines() if line.startswith("compare_lef: pin ")]
    results.append(("abstract_pin_moved.lef differs from pin_order_abstract.lef in the shape of trace_data[95] alone",
                    status == 1 and differences == [
                        "compare_lef: pin trace_data[95] shape M5 RECT 186.336 0 186.36 0.084 only in pin_order_abstract.lef",
                        "compare_lef: pin trace_data[95] shape M5 RECT 186.384 0 186.408 0.084 only in abstract_pin_moved.lef"]
                    and "2 differences" in output, output))
    status, output = port_slacks("port_slacks_readback.tsv", "spef_total_signoff.spef")
    results.append(("port slacks of the read-back agree with sign-off", status == 0 and "port_slacks: PASS" in output,
                    output))
    status, output = port_slacks("port_slacks_router_extraction.tsv", "spef_total_router.spef")
    results.append(("the router's own extraction is refused by its wire capacitance",
                    status == 1 and "81.52 pF in spef_total_router.spef, 75.67 pF in the sign-off run's extraction, "
                    "FAIL" in output, output))
    status, output = port_slacks("port_slacks_no_reference.tsv", "spef_total_signoff.spef")
    results.append(("port slacks without reference pins are refused", status == 1 and "port_slacks: FAIL" in output,
                    output))

    failed = 0
    for text, ok, output in results:
        print("%s: %s" % ("ok" if ok else "not ok", text))
        if not ok:
            failed += 1
            print(output)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
