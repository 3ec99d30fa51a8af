#!/usr/bin/env python3
"""Hold slack taken apart, by interface, from the tables of scripts/hold_parts.tcl.

usage: hold_parts.py --margin PS TABLE... [--json OUT]

Each table holds one corner and mode. For every interface and table it prints
the endpoints under the margin, the mean of each term of their slack, and how
many of them each cost alone puts under the margin: those whose slack would
reach the margin without that term. A cost is the skew (where the capture
edge comes later), the derates on the part of the tree that launch and capture
don't share, the capture pin's hold time, the uncertainty, and the margin
itself (endpoints that meet hold but not the margin). A table that can't be
read, or holds no line, fails the run.
"""

import argparse
import json
import sys

CLASSES = ("scan", "register", "ingress", "crossing", "sram", "port")
NAMES = {
    "scan": "Scan shift (SI)",
    "register": "Other register paths",
    "ingress": "Ingress inputs",
    "crossing": "clk_core to clk_mac and back",
    "sram": "SRAM inputs",
    "port": "Other input ports",
}
COLUMNS = ("class", "endpoint", "startpoint", "launch", "capture", "slack", "launch_edge",
           "capture_edge", "skew", "ocv", "credit", "clock_to_q", "wire", "hold", "uncertainty")


class InputError(Exception):
    pass


def read_table(path):
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("# "):
            raise InputError(f"{path}: no heading line")
        words = first[2:].split()
        heading = dict(zip(words[0::2], words[1::2]))
        if "corner" not in heading or "mode" not in heading:
            raise InputError(f"{path}: heading names no corner or mode")
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise InputError(f"{path}: unexpected columns {header}")
        rows = []
        for number, line in enumerate(handle, start=3):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in COLUMNS[5:]:
                    row[key] = float(row[key])
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}") from error
            if row["class"] not in CLASSES:
                raise InputError(f"{path}:{number}: unknown class {row['class']}")
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no endpoint")
    return heading, rows


def summarize(rows, margin):
    under = [row for row in rows if row["slack"] < margin]
    costs = {
        "skew": lambda row: max(0.0, row["skew"]),
        "ocv": lambda row: max(0.0, row["ocv"]),
        "hold": lambda row: max(0.0, row["hold"]),
        "uncertainty": lambda row: max(0.0, row["uncertainty"]),
    }
    result = {"endpoints": len(rows), "under": len(under),
              "violating": sum(1 for row in under if row["slack"] < 0.0)}
    if under:
        for key in ("slack", "skew", "ocv", "credit", "clock_to_q", "wire", "hold", "uncertainty"):
            result[f"mean_{key}"] = sum(row[key] for row in under) / len(under)
        # the delay that a repair to the margin has to add
        result["need_ps"] = sum(margin - row["slack"] for row in under)
    puts = {}
    for name, cost in costs.items():
        puts[name] = sum(1 for row in under if row["slack"] + cost(row) >= margin)
    puts["margin"] = sum(1 for row in under if row["slack"] >= 0.0)
    result["puts_under"] = puts
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--json")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    try:
        report = []
        for path in args.tables:
            heading, rows = read_table(path)
            for name in CLASSES:
                chosen = [row for row in rows if row["class"] == name]
                if not chosen:
                    continue
                entry = {"corner": heading["corner"], "mode": heading["mode"],
                         "wires": heading.get("wires", ""), "class": name}
                entry.update(summarize(chosen, args.margin))
                report.append(entry)
    except (OSError, InputError) as error:
        print(f"hold parts: ERROR {error}", file=sys.stderr)
        return 2

    print(f"margin {args.margin:g} ps; means over the endpoints under it; "
          "'puts under' counts the endpoints that the cost alone puts under the margin")
    print(f"{'mode':<6}{'corner':<7}{'interface':<31}{'under':>6}{'viol':>6}{'slack':>7}{'skew':>7}{'ocv':>6}"
          f"{'c2q':>6}{'wire':>6}{'hold':>6}{'unc':>5} | {'skew':>5}{'ocv':>6}{'hold':>6}{'unc':>6}{'marg':>6}")
    for entry in report:
        if not entry["under"]:
            continue
        puts = entry["puts_under"]
        print(f"{entry['mode']:<6}{entry['corner']:<7}{NAMES[entry['class']]:<31}{entry['under']:>6}"
              f"{entry['violating']:>6}{entry['mean_slack']:>7.1f}{entry['mean_skew']:>7.1f}{entry['mean_ocv']:>6.1f}"
              f"{entry['mean_clock_to_q']:>6.1f}{entry['mean_wire']:>6.1f}{entry['mean_hold']:>6.1f}"
              f"{entry['mean_uncertainty']:>5.1f} | {puts['skew']:>5}{puts['ocv']:>6}{puts['hold']:>6}"
              f"{puts['uncertainty']:>6}{puts['margin']:>6}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"margin_ps": args.margin, "tables": args.tables, "rows": report}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
