#!/usr/bin/env python3
"""Prints how many spare cells of a kind the flow configuration's plan gives, 0 where it has none."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402
from check_floorplan import read_config  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--count", required=True, help="master name prefix, such as SDF")
    args = parser.parse_args()
    plan = spares.read_plan(read_config(args.config))
    if plan is None:
        print(0)
        return 0
    print(plan.groups * sum(count for _, master, count in plan.group if master.startswith(args.count)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
