#!/usr/bin/env python3
"""Checks that output ports come straight from a flip-flop: only buffers and inverters may lie between."""

import argparse
import re
import sys

from eco_cones import SEQUENTIAL, read_directions, read_netlist

REPEATER = re.compile(r"^(BUF|INV|HB)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get((master, pin)) == "OUTPUT":
                driver[net] = (name, master, pin)

    failures = 0
    for port in args.port:
        if ports.get(port) != "output":
            print(f"FAIL {port}: not an output port of the netlist")
            failures += 1
            continue
        net = port
        path = []
        while True:
            if net not in driver:
                print(f"FAIL {port}: net {net} has no driver")
                failures += 1
                break
            name, master, pin = driver[net]
            path.append(f"{name} ({master})")
            if SEQUENTIAL.match(master):
                print(f"PASS {port}: driven by {' <- '.join(path)}")
                break
            if not REPEATER.match(master):
                print(f"FAIL {port}: {name} ({master}) lies between the port and its flip-flop: {' <- '.join(path)}")
                failures += 1
                break
            inputs = [net for pin, net in instances[name][1].items() if directions[(master, pin)] == "INPUT"]
            net = inputs[0]
    print(f"{'PASS' if failures == 0 else 'FAIL'}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
