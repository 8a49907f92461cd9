#!/usr/bin/env python3
"""Runs the state-average leakage sum on its cases, with the RVT views at TT.

leakage_cells.v holds five RVT cells and an SRAM. With the SRAM skipped it must pass at the sum of the
cells' values without a state (BUFx2 136.426 pW twice, INVx1 51.1588, AND2x2 149.786, SDFHx1 270.551), and
fail on the SRAM when it is not skipped.
leakage_flavour.v uses an SLVT cell whose views are not given, and must fail.
leakage_states_only.v uses KEEPERx1 of leakage_states_only.lib, which has leakage only for states and one
value without a state related to VSS, and must fail.
"""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts", "leakage_average.py")
EXPECTED_UW = (2 * 136.426 + 51.1588 + 149.786 + 270.551) * 1e-6


def run(netlist, liberty, skip):
    arguments = [sys.executable, SCRIPT, "--netlist", os.path.join(HERE, netlist)]
    for path in liberty:
        arguments += ["--liberty", path]
    for master in skip:
        arguments += ["--skip", master]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    liberty = sys.argv[1:]
    if not liberty:
        sys.exit("run_leakage_cases: give the RVT Liberty files at TT")
    results = []

    status, output = run("leakage_cells.v", liberty, ["fakeram7_256x256"])
    total = re.search(r"^leakage state average (\S+) uW$", output, re.M)
    results.append(("five RVT cells sum to their values without a state, the SRAM skipped",
                    status == 0 and total is not None and abs(float(total.group(1)) - EXPECTED_UW) < 1e-9
                    and "cells 5\n" in output and "skipped fakeram7_256x256 1\n" in output, output))

    status, output = run("leakage_cells.v", liberty, [])
    results.append(("an SRAM that is not skipped is refused",
                    status == 1 and "not in the Liberty files: fakeram7_256x256 (1)" in output, output))

    status, output = run("leakage_flavour.v", liberty, [])
    results.append(("a cell of a flavour whose views are not given is refused",
                    status == 1 and "not in the Liberty files: INVx1_ASAP7_75t_SL (1)" in output, output))

    status, output = run("leakage_states_only.v", liberty + [os.path.join(HERE, "leakage_states_only.lib")], [])
    results.append(("a cell with leakage only for states is refused",
                    status == 1 and "free of state for VDD: KEEPERx1 (1)" in output, output))

    failed = 0
    for name, passed, output in results:
        print(f"leakage-cases: {'PASS' if passed else 'FAIL'} {name}")
        if not passed:
            print(output)
            failed += 1
    print(f"leakage-cases: {failed} of {len(results)} cases failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
