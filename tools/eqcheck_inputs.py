#!/usr/bin/env python3
"""Writes the inputs of an eqcheck job: the layout netlist without the scan outputs, and the job file."""

import argparse
import re
import sys


def remove_outputs(text, prefix):
    # the port list, then the output declaration; the nets stay as wires of the same names
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port and port != prefix]
    if len(kept) == len(ports):
        sys.exit("eqcheck_inputs: the netlist has no port %s" % prefix)
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(prefix), re.M)
    if not declaration.search(text):
        sys.exit("eqcheck_inputs: no output declaration of %s" % prefix)
    return declaration.sub(r"\1wire\2 %s;" % prefix, text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    for port in args.remove:
        text = remove_outputs(text, port)
    with open(args.out_netlist, "w") as handle:
        handle.write(text)

    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in args.hold)
    lines = [
        "input_paths:",
        "  - ['%s', '%s.boxes']" % (args.reference, args.reference),
        "  - ['%s', '%s.boxes']" % (args.out_netlist, args.reference),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % path for path in args.liberty),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clock),
        "control_rule: off",
        "constants: {%s}" % constants,
        "hints: ['%s']" % args.hints,
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.job, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
