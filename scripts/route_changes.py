#!/usr/bin/env python3
"""Lists the nets whose wiring differs between two DEFs of one layout, with the metal layers of each."""

import argparse
import re
import sys

LAYER = re.compile(r"\b(M\d+|V\d+)\b")


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        start = re.search(r"^%s \d+ ;" % section, text, re.M)
        if not start:
            continue
        end = text.index("END %s" % section, start.end())
        for entry in text[start.end():end].split(";\n"):
            match = re.match(r"\s*- (\S+)", entry)
            if not match:
                continue
            name = match.group(1)
            head, _, wiring = entry.partition("+ ROUTED")
            nets[(section, name)] = (" ".join(head.split()), " ".join(wiring.split()))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    args = parser.parse_args()
    start = read_nets(args.start)
    final = read_nets(args.final)
    if not start or not final:
        print("route_changes: no nets read")
        return 1
    changed = 0
    layers_all = set()
    for key in sorted(set(start) | set(final)):
        before = start.get(key)
        after = final.get(key)
        if before == after:
            continue
        changed += 1
        section, name = key
        if before is None or after is None:
            state = "added" if before is None else "removed"
        else:
            state = "connections and wiring" if before[0] != after[0] else "wiring"
        old_layers = set(LAYER.findall(before[1])) if before else set()
        new_layers = set(LAYER.findall(after[1])) if after else set()
        layers_all |= old_layers | new_layers
        print("%s %s: %s; layers before %s, after %s" % (section.lower(), name, state,
              " ".join(sorted(old_layers)) or "none", " ".join(sorted(new_layers)) or "none"))
    print("route_changes: %d nets changed, on %s" % (changed, " ".join(sorted(layers_all)) or "no layer"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
