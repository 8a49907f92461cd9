#!/usr/bin/env python3
"""Traces the scan chains of a layout netlist from scan_in to scan_out."""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx\d+")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse(path):
    """Instances as (cell, name, {pin: net}) and the net aliases of the top module's assigns."""
    words = tokens(open(path).read())
    instances = []
    aliases = []
    position = 0

    def net_at(index):
        name = words[index]
        if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            return f"{name}[{words[index + 2]}]", index + 4
        return name, index + 1

    while position < len(words):
        word = words[position]
        if word in ("module", "input", "output", "inout", "wire"):
            while words[position] != ";":
                position += 1
            position += 1
        elif word == "endmodule":
            position += 1
        elif word == "assign":
            left, position = net_at(position + 1)
            if words[position] != "=":
                raise ValueError(f"{path}: unexpected assign near {left}")
            right, position = net_at(position + 1)
            if words[position] != ";":
                raise ValueError(f"{path}: assign of {left} is not a plain net")
            aliases.append((left, right))
            position += 1
        else:
            cell, name = word, words[position + 1]
            position += 2
            if words[position] != "(":
                raise ValueError(f"{path}: unexpected text after {cell} {name}")
            pins = {}
            position += 1
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise ValueError(f"{path}: {name} is not connected by pin name")
                pin = words[position + 1]
                position += 3
                if words[position] == ")":
                    position += 1
                    continue
                if words[position] == "{":
                    bus = []
                    position += 1
                    while words[position] != "}":
                        if words[position] == ",":
                            position += 1
                            continue
                        net, position = net_at(position)
                        bus.append(net)
                    pins[pin] = tuple(bus)
                    position += 2
                    continue
                net, position = net_at(position)
                pins[pin] = net
                position += 1
            position += 2
            instances.append((cell, name, pins))
    return instances, aliases


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def clock_root(instances, nets, drivers, net):
    """The port that clocks a net, through the tree's buffers, inverters and clock gates."""
    for _ in range(100):
        net = nets.find(net)
        if net not in drivers:
            return net
        cell, _, pins = instances[drivers[net]]
        net = pins["CLK"] if CLOCK_GATE.match(cell) else pins["A"]
    raise ValueError(f"the clock of {net} has no root within 100 cells")


def trace(instances, aliases, chain_count):
    nets = Nets(aliases)
    sinks = defaultdict(list)
    drivers = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                sinks[nets.find(net)].append((index, pin))
        if REPEATER.match(cell) and "Y" in pins:
            drivers[nets.find(pins["Y"])] = index
        elif CLOCK_GATE.match(cell):
            drivers[nets.find(pins["GCLK"])] = index
    ends = {nets.find(f"scan_out[{chain}]"): chain for chain in range(chain_count)}
    owner = {}
    chains = []
    for chain in range(chain_count):
        net = nets.find(f"scan_in[{chain}]")
        inverted = 0
        length = 0
        clocks = set()
        while True:
            # the next scan input or the chain's port, through buffers and inverters
            targets = []
            stack = [(net, 0)]
            seen = set()
            while stack:
                here, parity = stack.pop()
                if here in seen:
                    continue
                seen.add(here)
                if here in ends:
                    targets.append(("port", ends[here], parity))
                for index, pin in sinks[here]:
                    cell = instances[index][0]
                    if pin == "SI" and SCAN_FLOP.match(cell):
                        targets.append(("flop", index, parity))
                    elif pin == "A" and REPEATER.match(cell) and "Y" in instances[index][2]:
                        stack.append((nets.find(instances[index][2]["Y"]), parity ^ bool(INVERTER.match(cell))))
            where = f"chain {chain} after {length} flip-flops"
            if len(targets) != 1:
                found = ", ".join(f"{kind} {instances[item][1] if kind == 'flop' else item}" for kind, item, _ in targets)
                raise ValueError(f"{where}: the chain continues to {len(targets)} places ({found or 'none'})")
            kind, item, parity = targets[0]
            inverted ^= parity
            if kind == "port":
                if item != chain:
                    raise ValueError(f"{where}: the chain ends at scan_out[{item}]")
                break
            if item in owner:
                raise ValueError(f"{where}: {instances[item][1]} is already on chain {owner[item]}")
            owner[item] = chain
            clocks.add(clock_root(instances, nets, drivers, instances[item][2]["CLK"]))
            length += 1
            inverted ^= 1
            net = nets.find(instances[item][2]["QN"])
        if len(clocks) != 1:
            raise ValueError(f"chain {chain} is clocked by {', '.join(sorted(clocks)) or 'nothing'}")
        chains.append((length, inverted, clocks.pop()))
    flops = [index for index, (cell, _, _) in enumerate(instances) if SCAN_FLOP.match(cell)]
    missing = [instances[index][1] for index in flops if index not in owner]
    if missing:
        raise ValueError(f"{len(missing)} scan flip-flops are on no chain, for example {missing[0]}")
    return chains, len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="also write a table of the chains for the integration notes")
    parser.add_argument("--spare-flops", type=int, default=0, help="spare scan flip-flops that the plan gives")
    arguments = parser.parse_args()

    instances, aliases = parse(arguments.netlist)
    try:
        chains, flops = trace(instances, aliases, arguments.chains)
    except ValueError as error:
        print(f"scan_chains: {error}")
        return 1
    # one line a chain, {inverted, length[15:0]}: inverted counts each scan flip-flop (SDFH has only QN)
    # and each inverter on the way
    with open(arguments.out, "w") as out:
        for length, inverted, _ in chains:
            out.write(f"{inverted << 16 | length:05x}\n")
    if arguments.table:
        with open(arguments.table, "w") as out:
            out.write(f"# generated by scripts/scan_chains.py from {arguments.netlist}\n")
            out.write("chain clock length scan_in scan_out inverting\n")
            for chain, (length, inverted, clock) in enumerate(chains):
                out.write(f"{chain} {clock} {length} scan_in[{chain}] scan_out[{chain}] {'yes' if inverted else 'no'}\n")
    for chain, (length, inverted, clock) in enumerate(chains):
        print(f"scan_chains: chain {chain}, {clock}, {length} flip-flops, {'inverting' if inverted else 'not inverting'}")
    print(f"scan_chains: {flops} scan flip-flops, all on the {arguments.chains} chains")
    spares = sum(1 for cell, name, _ in instances if SCAN_FLOP.match(cell) and name.lstrip("\\").startswith("spare_"))
    print(f"scan_chains: {spares} of them spare flip-flops (plan {arguments.spare_flops})")
    if spares != arguments.spare_flops:
        print("scan_chains: the spare flip-flops on the chains differ from the plan")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
