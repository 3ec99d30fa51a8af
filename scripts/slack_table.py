#!/usr/bin/env python3
"""Worst setup and hold slack by clock, mode and corner from the timing
reports of two sign-off runs, as a table for a run record."""
import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
GROUP = re.compile(r"^Path Group: (\S+)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def worst(path):
    slacks = {}
    group = None
    with open(path) as report:
        for line in report:
            match = GROUP.match(line)
            if match:
                group = match.group(1)
                continue
            match = SLACK.match(line)
            if match and group is not None:
                value = float(match.group(1)) * 1000.0
                slacks[group] = min(value, slacks.get(group, value))
                group = None
    if not slacks:
        raise ValueError(f"{path}: no slack read")
    return slacks


def read_run(folder):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                path = os.path.join(folder, "timing", mode, corner, f"{kind}.rpt")
                for group, value in worst(path).items():
                    if group in ("asynchronous", "path"):
                        continue
                    figures[(kind, mode, corner, group)] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sign-off output folder of the earlier run")
    parser.add_argument("after", help="sign-off output folder of the later run")
    parser.add_argument("--names", nargs=2, default=("before", "after"))
    args = parser.parse_args()
    try:
        before = read_run(args.before)
        after = read_run(args.after)
    except (OSError, ValueError) as error:
        print(f"slack table: FAIL, {error}", file=sys.stderr)
        return 1
    keys = sorted(set(before) | set(after), key=lambda key: (key[0] != "setup", MODES.index(key[1]),
                                                              key[3], CORNERS.index(key[2])))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Check\n     - Mode\n     - Clock\n     - Corner")
    print(f"     - {args.names[0]} (ps)\n     - {args.names[1]} (ps)")
    for key in keys:
        kind, mode, corner, group = key
        first = f"{before[key]:+.1f}" if key in before else "none"
        second = f"{after[key]:+.1f}" if key in after else "none"
        print(f"   * - {kind}\n     - ``{mode}``\n     - ``{group}``\n     - {corner}\n     - {first}\n     - {second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
