#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(HERE, "compare_releases")
REFERENCE = os.path.join(CASES, "reference")
BASE_FILES = ["base/flow/floorplan/tignish_spe.def", "base/flow/place/tignish_spe.def",
              "base/flow/final/tignish_spe.def", "base/flow/final/tignish_spe.v", "base/flow/final/tignish_spe.gds"]
COMPARED = 21


def compare(build):
    """The release comparison of make, run on a case tree against the cases' reference tree."""
    result = subprocess.run(["make", "--no-print-directory", "-s", "-C", ROOT, "compare-releases",
                             "COMPARED_BUILD=" + build, "REFERENCE=" + REFERENCE], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def tree(work, name, overlay=None, removed=()):
    """A copy of the reference tree with the overlay's files put over it and some files removed."""
    build = os.path.join(work, name)
    shutil.copytree(REFERENCE, build)
    if overlay:
        shutil.copytree(os.path.join(CASES, overlay), build, dirs_exist_ok=True)
    for path in removed:
        os.remove(os.path.join(build, path))
    return build


def verdict(status, output, differing):
    """Whether every compared file is reported, the base's five among them, and exactly the given ones differ."""
    files = dict(re.findall(r"^compare_builds: (\S+/\S+) (.+)$", output, re.M))
    total = re.search(r"^compare_builds: (\d+) of (\d+) files differ$", output, re.M)
    unequal = ["%s %s" % item for item in sorted(files.items()) if item[1] != "equal apart from dates"]
    return ((status != 0) == bool(differing) and total is not None
            and len(files) == COMPARED and total.groups() == (str(len(differing)), str(COMPARED))
            and all(name in files for name in BASE_FILES)
            and len(unequal) == len(differing)
            and all(any(re.match(pattern, line) for pattern in differing) for line in unequal)
            and all(any(re.match(pattern, line) for line in unequal) for pattern in differing))


def main():
    results = []
    with tempfile.TemporaryDirectory() as work:
        cases = [
            ("equal trees pass", tree(work, "equal"), []),
            ("the base's GDS with other dates passes", tree(work, "dates", "base_dates"), []),
            ("the base's final DEF with a register moved fails on that file",
             tree(work, "def_changed", "base_def_changed"),
             [r"^base/flow/final/tignish_spe\.def differs at line 8$"]),
            ("the base's GDS with its outline on another layer fails on that file",
             tree(work, "gds_changed", "base_gds_changed"),
             [r"^base/flow/final/tignish_spe\.gds differs at record 8$"]),
            ("the base's placed DEF missing fails on that file",
             tree(work, "place_missing", removed=["base/flow/place/tignish_spe.def"]),
             [r"^base/flow/place/tignish_spe\.def .*No such file or directory"]),
        ]
        for text, build, differing in cases:
            status, output = compare(build)
            results.append((text, verdict(status, output, differing), output))

    failed = 0
    for text, ok, output in results:
        print("%s: %s" % ("ok" if ok else "not ok", text))
        if not ok:
            failed += 1
            print(output)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
