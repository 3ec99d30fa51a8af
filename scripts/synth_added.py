#!/usr/bin/env python3
"""Cells and area by kind that one synthesis summary adds over another."""
import argparse
import re
import sys

ROW = re.compile(r"^(kind \w+|flavour \w+|total)\s+(\d+)\s+[\d.]+%\s+([\d.]+)$")


def read_summary(path):
    rows = {}
    with open(path) as summary:
        for line in summary:
            match = ROW.match(line.strip())
            if match:
                rows[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    if "total" not in rows or "kind flop" not in rows:
        raise ValueError(f"{path}: no total or flop row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()
    try:
        base = read_summary(args.base)
        changed = read_summary(args.changed)
    except (OSError, ValueError) as error:
        print(f"synthesis added: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"{'group':<22} {'base':>9} {'changed':>9} {'added':>7} {'area added um2':>15}")
    for key in sorted(set(base) | set(changed), key=lambda key: (key == "total", key)):
        base_cells, base_area = base.get(key, (0, 0.0))
        cells, area = changed.get(key, (0, 0.0))
        print(f"{key:<22} {base_cells:>9} {cells:>9} {cells - base_cells:>+7} {area - base_area:>+15.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
