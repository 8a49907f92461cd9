#!/usr/bin/env python3
"""Runs the output driver check on its cases.

port_driver_flop.v drives irq from a flip-flop through an inverter and a buffer, and must pass.
port_driver_gate.v puts an AND gate between the flip-flop and the port, as version 1 did, and must fail.
"""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts", "check_port_driver.py")


def check(case, lefs):
    arguments = [sys.executable, CHECK, "--netlist", os.path.join(HERE, case), "--port", "irq"]
    for lef in lefs:
        arguments += ["--lef", lef]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    lefs = sys.argv[1:]
    if not lefs:
        sys.exit("run_driver_cases: give the cells' LEF files")
    results = []
    status, output = check("port_driver_flop.v", lefs)
    results.append(("irq from a flip-flop through an inverter and a buffer passes",
                    status == 0 and "PASS irq" in output, output))
    status, output = check("port_driver_gate.v", lefs)
    results.append(("irq behind an AND gate is refused at the gate",
                    status == 1 and "FAIL irq: gate (AND2x2_ASAP7_75t_R)" in output, output))
    failed = 0
    for name, passed, output in results:
        print(f"driver-cases: {'PASS' if passed else 'FAIL'} {name}")
        if not passed:
            print(output)
            failed += 1
    print(f"driver-cases: {failed} of {len(results)} cases failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
