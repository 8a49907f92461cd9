#!/usr/bin/env python3
"""Fan-in cones of the changed endpoints of a synthesized netlist, for the ECO stage.

Each cone is traced from its endpoint back to register and macro outputs, input ports and tie cells. The
result is a table that the ECO stage reads: the cells and nets to build, and the leaves, which it finds in the
routed database by register, macro or port name.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for kind, _, high, low, name in DECLARATION.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        instances[clean(name)] = (master, pins)
    if not instances:
        sys.exit(f"eco_cones: no cells read from {path}")
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--endpoints", required=True,
                        help="file of endpoints, one a line: port:NAME (an output bit) or register:NAME (a register and "
                             "its data input)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)

    # driver of every net
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"eco_cones: no direction for {master}/{pin}")
            if direction == "OUTPUT":
                if net in driver:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                driver[net] = (name, pin)

    cells = {}
    leaves = {}
    roots = []

    def source(net):
        """Reference to the value on a net of the patched netlist, tracing gates into the cone."""
        if net in ports and ports[net] == "input":
            leaves[net] = ("port", net, "")
            return f"port:{net}"
        if net not in driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = driver[net]
        master, pins = instances[name]
        if SEQUENTIAL.match(master):
            leaves[f"{name}/{pin}"] = ("cell", name, pin)
            return f"cell:{name}:{pin}"
        if name not in cells:
            cells[name] = None
            inputs = {}
            for input_pin, input_net in pins.items():
                if directions[(master, input_pin)] == "INPUT":
                    inputs[input_pin] = source(input_net)
            cells[name] = (master, inputs, {pin: net for pin, net in pins.items()
                                             if directions[(master, pin)] == "OUTPUT"})
        return f"net:{net}"

    endpoints = [line.strip() for line in open(args.endpoints) if line.strip() and not line.startswith("#")]
    if not endpoints:
        sys.exit(f"eco_cones: {args.endpoints} names no endpoint")
    for endpoint in endpoints:
        kind, _, name = endpoint.partition(":")
        if kind == "port":
            if ports.get(name) != "output":
                sys.exit(f"eco_cones: {name} is not an output port")
            roots.append(("port", name, "", source(name)))
        elif kind == "register":
            if name not in instances or not SEQUENTIAL.match(instances[name][0]):
                sys.exit(f"eco_cones: {name} is not a register of the netlist")
            master, pins = instances[name]
            inputs = {pin: source(net) for pin, net in pins.items()
                      if directions[(master, pin)] == "INPUT" and pin != "CLK"}
            outputs = {pin: net for pin, net in pins.items() if directions[(master, pin)] == "OUTPUT"}
            roots.append(("register", name, master, " ".join(f"{pin}={ref}" for pin, ref in sorted(inputs.items()))
                          + " " + " ".join(f"{pin}>net:{net}" for pin, net in sorted(outputs.items()))))
        else:
            sys.exit(f"eco_cones: unknown endpoint {endpoint}")

    with open(args.out, "w") as out:
        for kind, name, master, refs in roots:
            out.write(f"root\t{kind}\t{name}\t{master}\t{refs}\n")
        for name, (master, inputs, outputs) in sorted(cells.items()):
            connections = [f"{pin}={ref}" for pin, ref in sorted(inputs.items())]
            connections += [f"{pin}>net:{net}" for pin, net in sorted(outputs.items())]
            out.write(f"cell\t{name}\t{master}\t{' '.join(connections)}\n")
        for key, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"leaf\t{kind}\t{name}\t{pin}\n")
    print(f"eco_cones: {len(roots)} endpoints, {len(cells)} cells, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
