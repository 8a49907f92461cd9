#!/usr/bin/env python3
"""Compares the layout files of a build with those of a reference build, apart from their dates."""

import argparse
import os
import struct
import sys

# GDS record types whose data is a creation and modification date
GDS_DATES = {0x0102, 0x0502}
# text lines that hold a date
TEXT_DATES = ("*DATE",)


def gds_records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: a record header is cut off at byte %d" % (path, position))
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: a record of %d bytes at byte %d does not fit" % (path, length, position))
        body = data[position + 4:position + length]
        yield kind, b"" if kind in GDS_DATES else body
        position += length


def text_lines(path):
    with open(path, errors="replace") as stream:
        for line in stream:
            if not line.startswith(TEXT_DATES):
                yield line


def compare(build, reference):
    reader = gds_records if build.endswith(".gds") else text_lines
    count = 0
    for count, (ours, theirs) in enumerate(zip_all(reader(build), reader(reference)), 1):
        if ours != theirs:
            return "differs at %s %d" % ("record" if reader is gds_records else "line", count)
    return None if count else "is empty"


def zip_all(first, second):
    missing = object()
    while True:
        a, b = next(first, missing), next(second, missing)
        if a is missing and b is missing:
            return
        yield a, b


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--reference", required=True, help="reference build folder")
    parser.add_argument("files", nargs="+", help="paths inside both folders")
    args = parser.parse_args()

    failed = 0
    for name in args.files:
        build, reference = os.path.join(args.build, name), os.path.join(args.reference, name)
        try:
            difference = compare(build, reference)
        except (OSError, ValueError) as error:
            difference = str(error)
        print("compare_builds: %s %s" % (name, difference or "equal apart from dates"))
        failed += difference is not None
    print("compare_builds: %d of %d files differ" % (failed, len(args.files)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
