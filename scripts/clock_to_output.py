#!/usr/bin/env python3
"""Clock-to-output ranges of the hand-off timing models, as an RST table.

usage: clock_to_output.py --views VIEWS_DIR --run RUN_NAME

For each mode and corner model (VIEWS_DIR/egress_shaper[_shift]_CORNER.lib)
the outputs are grouped by the clock of their arcs, with the scan outputs
apart, and each group gets the earliest early arc and the latest late arc,
read as the views check reads them: a sharp clock edge and no load beyond
the pin's own. A model that can't be read, or a group with no arc at some
corner, fails the run.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_liberty_timing import InputError, model_timing  # noqa: E402

CORNERS = ("ss", "tt", "ff")
MODES = (("func", ""), ("shift", "_shift"))


def label(ports):
    bases = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports})
    families = {}
    for base in bases:
        families.setdefault(base.split("_")[0], []).append(base)
    parts = []
    for family, members in sorted(families.items()):
        parts.append(f"``{members[0]}``" if len(members) == 1 else f"``{family}_*``")
    text = ", ".join(parts)
    return f"{text} ({len(ports):,})" if len(ports) > 1 else text


def groups_of(path):
    ports, figures, _ = model_timing(path, 0.0)
    groups = {}
    for (port, clock, kind), value in figures.items():
        if kind not in ("early", "late") or ports.get(port) != "output":
            continue
        scan = port.startswith("scan_out")
        key = ("scan_out", "all" if scan else clock) if scan else ("other", clock)
        group = groups.setdefault(key, {"ports": set(), "clocks": set(), "early": [], "late": []})
        group["ports"].add(port)
        group["clocks"].add(clock)
        group[kind].append(value)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--top", default="egress_shaper")
    args = parser.parse_args()
    rows = []
    try:
        for mode, suffix in MODES:
            by_corner = {}
            for corner in CORNERS:
                path = os.path.join(args.views, f"{args.top}{suffix}_{corner}.lib")
                if not os.path.isfile(path):
                    raise InputError(f"cannot read {path}")
                by_corner[corner] = groups_of(path)
            keys = sorted(set().union(*(set(groups) for groups in by_corner.values())))
            for key in keys:
                cells = []
                for corner in CORNERS:
                    group = by_corner[corner].get(key)
                    if group is None or not group["early"] or not group["late"]:
                        raise InputError(f"{mode} {key[1]} outputs have no early or late arc at {corner}")
                    cells.append(f"{min(group['early']):.1f} to {max(group['late']):.1f}")
                group = by_corner["ss"][key]
                clocks = sorted(group["clocks"])
                clock = "all of " + ", ".join(f"``{name}``" for name in clocks) if key[0] == "scan_out" and \
                    len(clocks) > 1 else ", ".join(f"``{name}``" for name in clocks)
                rows.append((mode, label(group["ports"]), clock, cells))
    except (InputError, ValueError, KeyError) as error:
        print(f"clock to output: FAIL, {error}")
        sys.exit(2)
    print(f".. list-table:: Clock to output in ps, {args.run}, Liberty views (made by ``make clock-to-output``)")
    print("   :header-rows: 1")
    print("   :widths: 14 30 14 14 14 14")
    print()
    for header in ("Mode", "Outputs", "Clock", "SS", "TT", "FF"):
        print(f"   {'*' if header == 'Mode' else ' '} - {header}")
    for mode, outputs, clock, cells in rows:
        print(f"   * - ``{mode}``")
        print(f"     - {outputs}")
        print(f"     - {clock}")
        for cell in cells:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
