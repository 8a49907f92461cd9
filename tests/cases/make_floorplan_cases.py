#!/usr/bin/env python3
"""Writes the floorplan check's cases from a floorplan DEF of this design.

floorplan_good.def keeps the die, the bottom and top rows, the six SRAMs, two pins of each group and the
channel blockages. floorplan_pin_moved.def moves hist_data[63] from the east end of the south edge into
the FFT stream, and floorplan_die_moved.def widens the die by one placement site; the check must refuse
both. With --lef, the abstract of the same build is cut to those pins as pin_order_abstract.lef, the
views' pin order case, with abstract_reordered.lef (its pins and shapes in reverse order) and
abstract_pin_moved.lef (trace_data[95] one M5 track east) for the abstract comparison. With
--rows32-place, the derivative's placed DEF is cut in the same way to rows32_corners_good.def, and
rows32_corners_open.def is that without the blockages of the two corners beside its SRAM row. Usage:
make_floorplan_cases.py build/flow/floorplan/tignish_spe.def [--lef build/flow/views/tignish_spe.lef]
  [--rows32-place build/rows32/flow/place/tignish_spe.def]
"""

import argparse
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
PINS = ["fft_valid", "fft_q1[17]", "clk_core", "rst_core_n", "trace_valid", "trace_data[95]", "hist_valid",
        "hist_data[63]", "pclk", "presetn", "paddr[0]", "pslverr", "irq", "scan_en", "scan_out[15]"]


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("the DEF has no %s section" % name)
    return match.group(1)


def reduce(text, srams=6):
    header = re.search(r"^VERSION.*?^DIEAREA[^\n]*\n", text, re.S | re.M).group(0)
    rows = re.findall(r"^ROW [^\n]*\n", text, re.M)
    macros = [line for line in section(text, "COMPONENTS").split(";\n") if "fakeram7_256x256" in line]
    pins = {}
    for block in section(text, "PINS").split(";\n"):
        match = re.match(r"\s*- (\S+) ", block)
        if match and match.group(1) in PINS:
            pins[match.group(1)] = block.rstrip() + " ;\n"
    missing = sorted(set(PINS) - set(pins))
    if missing or len(macros) != srams:
        raise ValueError("the DEF lacks pins %s or has %d SRAMs" % (missing, len(macros)))
    blockages = section(text, "BLOCKAGES")
    out = header + rows[0] + rows[-1] + "\n"
    out += "COMPONENTS %d ;\n" % srams + "".join(sorted(line.strip("\n") + " ;\n" for line in macros)) + "END COMPONENTS\n\n"
    out += "PINS %d ;\n" % len(pins) + "".join(pins[name] for name in sorted(pins)) + "END PINS\n\n"
    out += "BLOCKAGES %d ;\n" % blockages.count(";") + blockages + "END BLOCKAGES\n\nEND DESIGN\n"
    return out


def reduce_lef(text):
    head = re.search(r"^VERSION.*?^  SIZE[^\n]*\n", text, re.S | re.M).group(0)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M):
        if match.group(1) in PINS:
            pins[match.group(1)] = match.group(0)
    missing = sorted(set(PINS) - set(pins))
    if missing:
        raise ValueError("the abstract lacks pins %s" % missing)
    return head + "".join(pins[name] for name in sorted(pins)) + "END tignish_spe\nEND LIBRARY\n"


def reorder_lef(text):
    head, body = re.match(r"(.*?^  SIZE[^\n]*\n)(.*)", text, re.S | re.M).groups()
    pins = re.findall(r"^  PIN (?:\S+)\n.*?^  END \S+\n", body, re.S | re.M)
    reordered = []
    for pin in reversed(pins):
        reordered.append(re.sub(r"((?:^        RECT[^\n]*\n)+)",
                                lambda match: "".join(reversed(match.group(1).splitlines(True))), pin, flags=re.M))
    return head + "".join(reordered) + body[body.rindex("END tignish_spe"):]


def move_lef_pin(text, pin, step_um):
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return "%s%.3f %.3f %.3f %.3f ;" % (match.group(1), x0 + step_um, y0, x1 + step_um, y1)

    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S | re.M).group(0)
    return text.replace(block, re.sub(r"(RECT\s+)([-0-9. ]+?)\s*;", shift, block))


def open_corners(text):
    rows = re.findall(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
    west = int(rows[0][0])
    east = west + int(rows[0][1]) * int(rows[0][2])
    blockages = section(text, "BLOCKAGES")
    kept = [line for line in blockages.splitlines(True)
            if not re.search(r"RECT \( %d \d+ \)|\( %d \d+ \) ;" % (west, east), line)]
    if len(kept) != len(blockages.splitlines()) - 2:
        raise ValueError("the derivative's DEF does not have two corner blockages")
    return text.replace("BLOCKAGES %d ;\n" % blockages.count(";") + blockages,
                        "BLOCKAGES %d ;\n" % len(kept) + "".join(kept))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef")
    parser.add_argument("--rows32-place")
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()
    good = reduce(text)
    fft_x = re.search(r"- fft_q1\[17\] .*?FIXED \( (\d+) ", good, re.S).group(1)
    moved = re.sub(r"(- hist_data\[63\] .*?FIXED \( )\d+", lambda match: match.group(1) + str(int(fft_x) - 40000), good,
                   count=1, flags=re.S)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", good)
    wider = good.replace(die.group(0), "DIEAREA ( 0 0 ) ( %d %s )" % (int(die.group(1)) + 54, die.group(2)))
    for name, content in (("floorplan_good.def", good), ("floorplan_pin_moved.def", moved),
                          ("floorplan_die_moved.def", wider)):
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write(content)
    if arguments.lef:
        abstract = reduce_lef(open(arguments.lef).read())
        for name, content in (("pin_order_abstract.lef", abstract), ("abstract_reordered.lef", reorder_lef(abstract)),
                              ("abstract_pin_moved.lef", move_lef_pin(abstract, "trace_data[95]", 0.048))):
            with open(os.path.join(HERE, name), "w") as handle:
                handle.write(content)
    if arguments.rows32_place:
        derivative = reduce(open(arguments.rows32_place).read(), srams=4)
        for name, content in (("rows32_corners_good.def", derivative), ("rows32_corners_open.def", open_corners(derivative))):
            with open(os.path.join(HERE, name), "w") as handle:
                handle.write(content)


if __name__ == "__main__":
    main()
