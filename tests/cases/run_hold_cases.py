#!/usr/bin/env python3
"""Runs the hold-cell classification on its cases, with the RVT views at TT, SS and FF.

hold_cells_good.v holds three chains of hold cells: hold1 after the buffer of input port data into a D pin (a
port chain), hold2 and hold3 into an SI pin (scan), and hold4 into a D pin (register to register). With
hold_cells_good_hold.txt the chains add 12.1, 34.2 and 12.6 ps on the rising edge at FF. The port and register
chains then take one HB1xp67 each (about 13.5 ps at the cases' slew and load, derated by 0.95) and the scan
chain one HB4xp67 (about 35 ps). hold_cells_good_setup.txt gives the register endpoint 1 ps of setup slack at SS, which the
slower hold buffer uses up, and the others hundreds of ps.
The other cases must fail: a hold cell whose output drives nothing (hold_cells_open.v), a netlist statement
without its brackets (hold_cells_garbled.v), a timing line that is not understood, an endpoint without an
arrival, hold timing given as setup timing, and a missing timing file.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts", "hold_cells.py")


def run(netlist, hold, setup, liberty, folder):
    report = os.path.join(folder, "summary.txt")
    endpoints = os.path.join(folder, "endpoints.tsv")
    for path in (report, endpoints):
        if os.path.exists(path):
            os.remove(path)
    arguments = [sys.executable, SCRIPT, "--netlist", os.path.join(HERE, netlist),
                 "--timing-hold", os.path.join(HERE, hold), "--timing-setup", os.path.join(HERE, setup),
                 "--early-derate", "0.95", "--late-derate", "1.05", "--report", report, "--endpoints", endpoints]
    for corner, paths in liberty.items():
        for path in paths:
            arguments += [f"--liberty-{corner}", path]
    result = subprocess.run(arguments, capture_output=True, text=True)
    rows = {}
    if os.path.exists(endpoints):
        with open(endpoints) as handle:
            for line in handle.readlines()[1:]:
                fields = line.rstrip("\n").split("\t")
                rows[fields[0]] = fields
    return result.returncode, result.stdout + result.stderr, rows


def class_row(output, title, table):
    """Fields of a class's row in the classes (0), estimate (1) or setup (2) table of the report."""
    found = [line for line in output.splitlines() if re.match(rf"^{re.escape(title)}\s+[0-9]", line)]
    if len(found) <= table:
        return None
    return found[table][len(title):].split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tt", nargs="+", required=True)
    parser.add_argument("--ss", nargs="+", required=True)
    parser.add_argument("--ff", nargs="+", required=True)
    arguments = parser.parse_args()
    liberty = {"tt": arguments.tt, "ss": arguments.ss, "ff": arguments.ff}
    results = []

    with tempfile.TemporaryDirectory() as folder:
        status, output, rows = run("hold_cells_good.v", "hold_cells_good_hold.txt", "hold_cells_good_setup.txt", liberty, folder)
        classes = {title: class_row(output, title, 0) for title in ("SRAM inputs", "scan inputs",
                                                                    "register to register", "ports", "other")}
        estimate = class_row(output, "register to register", 1)
        results.append((
            "three chains are classed as port, scan and register chains",
            status == 0 and "hold cells 4 in 3 chains" in output
            and classes["scan inputs"] is not None and classes["scan inputs"][0] == "2"
            and classes["scan inputs"][-1] == "1"
            and classes["register to register"] is not None and classes["register to register"][0] == "1"
            and classes["ports"] is not None and classes["ports"][0] == "1" and classes["ports"][-1] == "1"
            and classes["SRAM inputs"] is not None and classes["SRAM inputs"][0] == "0"
            and rows.get("stage_reg[0]/D", [""] * 3)[1:3] == ["port", "input port to D"]
            and rows.get("stage_reg[1]/SI", [""] * 3)[1] == "scan", output))
        results.append((
            "chain delays are the arrival differences, and each chain takes one hold buffer",
            status == 0 and rows.get("stage_reg[1]/SI", [""] * 8)[4:7] == ["hold2 hold3", "34.20", "35.20"]
            and rows.get("stage_reg[0]/D", [""] * 8)[5] == "12.10"
            and estimate is not None and estimate[4] == "1"
            and "hold buffers HB1xp67_ASAP7_75t_R 2, HB4xp67_ASAP7_75t_R 1\n" in output, output))
        setup_rows = {title: class_row(output, title, 2) for title in ("scan inputs", "register to register", "ports")}
        results.append((
            "only the register endpoint has its setup slack used up",
            status == 0 and all(row is not None for row in setup_rows.values())
            and [setup_rows[title][-1] for title in ("scan inputs", "register to register", "ports")] == ["0", "1", "0"]
            and rows.get("stage_reg[2]/D", [""] * 11)[8:11] == ["30.30", "31.30", "1.00"], output))

        status, output, _ = run("hold_cells_open.v", "hold_cells_good_hold.txt", "hold_cells_good_setup.txt", liberty, folder)
        results.append(("a hold cell that drives nothing is refused",
                        status == 1 and "hold cell hold5 cannot be classified: it drives nothing" in output
                        and not os.path.exists(os.path.join(folder, "summary.txt")), output))

        status, output, _ = run("hold_cells_garbled.v", "hold_cells_good_hold.txt", "hold_cells_good_setup.txt", liberty, folder)
        results.append(("a statement that is not understood is refused",
                        status == 1 and "hold_cells_garbled.v:19: statement not understood: BUFx4_ASAP7_75t_R hold3" in output, output))

        status, output, _ = run("hold_cells_good.v", "hold_cells_unparsed_hold.txt", "hold_cells_good_setup.txt", liberty,
                                     folder)
        results.append(("a timing line that is not understood is refused",
                        status == 1 and "hold_cells_unparsed_hold.txt:23: line not understood" in output, output))

        status, output, _ = run("hold_cells_good.v", "hold_cells_no_arrival_hold.txt", "hold_cells_good_setup.txt", liberty,
                                     folder)
        results.append(("an endpoint without an arrival is refused",
                        status == 1 and "the timing has no arrival at stage_reg[2]/D" in output, output))

        status, output, _ = run("hold_cells_good.v", "hold_cells_good_hold.txt", "hold_cells_good_hold.txt", liberty,
                                folder)
        results.append(("hold timing given for setup is refused",
                        status == 1 and "hold_cells_good_hold.txt: min delays where max delays are needed" in output,
                        output))

        status, output, _ = run("hold_cells_good.v", "hold_cells_good_hold.txt", "hold_cells_missing_setup.txt",
                                liberty, folder)
        results.append(("a missing timing file is refused",
                        status == 1 and "hold_cells_missing_setup.txt is missing" in output, output))

    failed = 0
    for name, passed, output in results:
        print(f"hold-cases: {'PASS' if passed else 'FAIL'} {name}")
        if not passed:
            print(output)
            failed += 1
    print(f"hold-cases: {failed} of {len(results)} cases failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
