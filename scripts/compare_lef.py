#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter


def tokens(path):
    with open(path) as lef:
        for line in lef:
            for word in re.sub(r"#.*", "", line).replace(";", " ; ").split():
                yield word


def statement(stream):
    words = []
    for word in stream:
        if word == ";":
            return words
        words.append(word)
    raise ValueError("the file ends inside a statement")


def read_lef(path, macro=None):
    """SIZE, ORIGIN and pins (direction, use and shapes in database units) of one macro of a LEF file."""
    stream = tokens(path)
    units = 1000
    macros = {}
    for word in stream:
        if word == "DATABASE":
            units = int(statement(stream)[1])
        elif word == "PROPERTYDEFINITIONS":
            for inner in stream:
                if inner == "END" and next(stream) == word:
                    break
        elif word == "MACRO":
            name = next(stream)
            macros[name] = read_macro(stream, name, units)
    if not macros:
        raise ValueError("%s holds no macro" % path)
    if macro is None:
        if len(macros) != 1:
            raise ValueError("%s holds %d macros, name one: %s" % (path, len(macros), " ".join(sorted(macros))))
        macro = next(iter(macros))
    if macro not in macros:
        raise ValueError("%s has no macro %s" % (path, macro))
    return macro, macros[macro]


def read_macro(stream, name, units):
    macro = {"SIZE": None, "ORIGIN": None, "pins": {}, "units": units}

    def scaled(values):
        return tuple(round(float(value) * units) for value in values)

    for word in stream:
        if word == "END":
            ended = next(stream)
            if ended != name:
                raise ValueError("macro %s ends as %s" % (name, ended))
            return macro
        if word == "SIZE":
            words = statement(stream)
            macro["SIZE"] = scaled([words[0], words[2]])
        elif word == "ORIGIN":
            macro["ORIGIN"] = scaled(statement(stream))
        elif word == "PIN":
            pin = next(stream)
            macro["pins"][pin] = read_pin(stream, pin, scaled)
        elif word == "OBS":
            for inner in stream:
                if inner == "END":
                    break
                if inner != ";":
                    statement(stream)
        else:
            statement(stream)
    raise ValueError("macro %s has no END" % name)


def read_pin(stream, name, scaled):
    pin = {"DIRECTION": None, "USE": None, "shapes": Counter()}
    for word in stream:
        if word == "END":
            ended = next(stream)
            if ended != name:
                raise ValueError("pin %s ends as %s" % (name, ended))
            return pin
        if word in ("DIRECTION", "USE"):
            pin[word] = " ".join(statement(stream))
        elif word == "PORT":
            layer = None
            for inner in stream:
                if inner == "END":
                    break
                words = statement(stream)
                if inner == "LAYER":
                    layer = words[0]
                elif inner in ("RECT", "POLYGON"):
                    values = [value for value in words if re.match(r"^-?[0-9.]+$", value)]
                    if inner == "RECT" and words[0] == "MASK":
                        values = values[1:]
                    points = scaled(values)
                    if inner == "RECT":
                        points = (min(points[0], points[2]), min(points[1], points[3]),
                                  max(points[0], points[2]), max(points[1], points[3]))
                    pin["shapes"][(layer, inner, points)] += 1
                elif inner == "VIA":
                    pin["shapes"][("VIA", words[-1], scaled(words[-3:-1]))] += 1
        else:
            statement(stream)
    raise ValueError("pin %s has no END" % name)


def microns(values, units):
    return " ".join("%g" % (value / units) for value in values)


def shape_text(shape, units):
    layer, kind, points = shape
    return "%s %s %s" % (layer, kind, microns(points, units))


def main():
    parser = argparse.ArgumentParser(description="Compares the outline, pins and pin shapes of two LEF abstracts "
                                                 "of the block; obstructions are not compared.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--macro", help="macro to compare (default: the only one in each file)")
    parser.add_argument("--limit", type=int, default=20, help="differences to print")
    args = parser.parse_args()
    try:
        name_first, first = read_lef(args.first, args.macro)
        name_second, second = read_lef(args.second, args.macro)
    except (OSError, ValueError, StopIteration, IndexError) as error:
        print("compare_lef: FAIL could not read the abstracts: %s" % (error or "the file ends early"))
        return 1
    label_first, label_second = os.path.basename(args.first), os.path.basename(args.second)
    if label_first == label_second:
        label_first, label_second = args.first, args.second
    differences = []
    if name_first != name_second:
        differences.append("macro %s in %s, %s in %s" % (name_first, label_first, name_second, label_second))
    for key, default in (("SIZE", None), ("ORIGIN", (0, 0))):
        values = [first[key] or default, second[key] or default]
        if values[0] != values[1]:
            differences.append("%s %s in %s, %s in %s" % (
                key, microns(values[0] or (), first["units"]) or "none", label_first,
                microns(values[1] or (), second["units"]) or "none", label_second))
    for pin in sorted(set(first["pins"]) - set(second["pins"])):
        differences.append("pin %s only in %s" % (pin, label_first))
    for pin in sorted(set(second["pins"]) - set(first["pins"])):
        differences.append("pin %s only in %s" % (pin, label_second))
    shapes = 0
    for pin in sorted(set(first["pins"]) & set(second["pins"])):
        one, other = first["pins"][pin], second["pins"][pin]
        shapes += sum(one["shapes"].values())
        for key in ("DIRECTION", "USE"):
            if one[key] != other[key]:
                differences.append("pin %s %s %s in %s, %s in %s" % (pin, key, one[key], label_first, other[key],
                                                                    label_second))
        for shape in sorted((one["shapes"] - other["shapes"]).elements()):
            differences.append("pin %s shape %s only in %s" % (pin, shape_text(shape, first["units"]), label_first))
        for shape in sorted((other["shapes"] - one["shapes"]).elements()):
            differences.append("pin %s shape %s only in %s" % (pin, shape_text(shape, second["units"]), label_second))
    for line in differences[:args.limit]:
        print("compare_lef: " + line)
    if len(differences) > args.limit:
        print("compare_lef: %d more differences" % (len(differences) - args.limit))
    print("compare_lef: %s %s, %d pins and %d pin shapes in %s against %d pins in %s, %d differences" % (
        "FAIL" if differences else "PASS", name_first, len(first["pins"]), shapes, label_first, len(second["pins"]),
        label_second, len(differences)))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
