#!/usr/bin/env python3
"""Copies the block's pin shapes onto their metal layers in the merged GDS."""

import argparse
import re
import sys

import klayout.db as db


def layer_pairs(lyt, suffix):
    """(pin layer, drawing layer) pairs from the layer map of a KLayout technology file."""
    with open(lyt) as handle:
        text = handle.read()
    entries = dict(re.findall(r"'([\w.]+)\s*:\s*(\d+/\d+)'", text))
    pairs = []
    for name, target in entries.items():
        if name.endswith(suffix) and name[:-len(suffix)] in entries:
            pairs.append((target, entries[name[:-len(suffix)]]))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="technology file whose layer map names NAME and NAME.PIN")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pairs = layer_pairs(args.lyt, ".PIN")
    if not pairs:
        print("gds_pins: the layer map names no pin layers")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    copied = 0
    for pin, drawing in pairs:
        pin_layer = layout.find_layer(db.LayerInfo(*map(int, pin.split("/"))))
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(db.LayerInfo(*map(int, drawing.split("/"))))
        for shape in top.shapes(pin_layer).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing_layer).insert(shape)
                copied += 1
        print("gds_pins: %s onto %s" % (pin, drawing))
    if not copied:
        print("gds_pins: no pin shapes in %s" % top.name)
        return 1
    layout.write(args.out)
    print("gds_pins: %d pin shapes of %s copied onto their metal" % (copied, top.name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
