#!/usr/bin/env python3
"""Writes the design description of a speed grade from that of its release."""

import argparse
import json
import os
import re
import sys


def sdc_period_ns(path, clock):
    """The clk_core period of a grade's constraints, which set it and source the shared func constraints."""
    with open(path) as channel:
        text = channel.read()
    settings = re.findall(r"^\s*set clk_core_period (\S+)\s*$", text, re.M)
    if len(settings) != 1:
        raise ValueError("%s sets clk_core_period %d times" % (path, len(settings)))
    shared = path
    sourced = re.findall(r"^source \[file join \[file dirname \[info script\]\] (.+)\]\s*$", text, re.M)
    if sourced:
        shared = os.path.normpath(os.path.join(os.path.dirname(path), *sourced[-1].split()))
        with open(shared) as channel:
            text = channel.read()

    # the clock and every one-period bound of the shared constraints take the period from the variable
    periods = re.findall(r"^create_clock -name %s -period (\S+) " % re.escape(clock), text, re.M)
    if periods != ["$clk_core_period"]:
        raise ValueError("%s creates %s with the periods %s, not once with $clk_core_period" % (shared, clock, periods))
    bounds = re.findall(r"^set_max_delay (\S+) ", text, re.M)
    literal = [bound for bound in bounds if bound != "$clk_core_period"]
    if not bounds or literal:
        raise ValueError("%s has %d one-period bounds, of which %d are not $clk_core_period" % (shared, len(bounds), len(literal)))
    return float(settings[0]) / 1000.0, len(bounds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the release")
    parser.add_argument("--clock", required=True, help="port of the clock whose period changes")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True, help="func constraints of the grade")
    parser.add_argument("--config", required=True, help="flow configuration of the grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        constrained, bounds = sdc_period_ns(args.sdc, args.clock)
        with open(args.design) as channel:
            design = json.load(channel)
    except (OSError, ValueError) as error:
        print("grade_design: %s" % error)
        return 1

    # the constraints and the description must agree to the picosecond
    if abs(constrained - args.period_ns) > 0.0005:
        print("grade_design: %s sets %s to %.4f ns, not %.4f ns" % (args.sdc, args.clock, constrained, args.period_ns))
        return 1

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        print("grade_design: %s has %d entries for clock %s" % (args.design, len(clocks), args.clock))
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    design["flow"]["config"] = args.config
    design["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
    print("grade_design: %s at %.4f ns with %d one-period bounds in %s" % (args.clock, args.period_ns, bounds, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
