#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box_of, core_of, read_lefs, read_settings, utilization
from hold_buffers import InputError, area_of, is_physical, platform_lefs, read_def_components

# limit of the specification, section Sizing
SLVT_LIMIT_PCT = 35.0

FLAVOURS = [("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")]
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


def figures(path, masters, settings):
    design = read_def_components(path)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        raise InputError(f"{path}: masters without a LEF: {' '.join(unknown[:5])}")
    core = core_of(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        raise InputError(f"{path}: the core is empty")

    counts = {key: 0 for key, _ in FLAVOURS}
    areas = {key: 0.0 for key, _ in FLAVOURS}
    tap_area = 0.0
    halo = settings["macro_halo"]
    keepouts = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            if component["location"] is None:
                raise InputError(f"{path}: macro {name} is not placed")
            box = box_of(component, masters)
            keepouts.append((max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                             min(box[2] + halo, core[2]), min(box[3] + halo, core[3])))
            continue
        if master["class"].startswith("CORE WELLTAP"):
            tap_area += area_of(master)
            continue
        if is_physical(master):
            continue
        match = FLAVOUR.search(component["master"])
        if not match:
            raise InputError(f"{path}: cannot tell the flavour of {name} ({component['master']})")
        counts[match.group(1)] += 1
        areas[match.group(1)] += area_of(master)
    if not keepouts:
        raise InputError(f"{path} has no macros")
    free_area = core_area - union_area(keepouts)
    cell_area = sum(areas.values())
    return {
        "counts": counts,
        "areas": areas,
        "cell_area": cell_area,
        "tap_area": tap_area,
        "core_area": core_area,
        "free_area": free_area,
        "utilization": utilization(design, masters, settings),
        "free_utilization": (cell_area + tap_area) / free_area,
    }


def main():
    parser = argparse.ArgumentParser(description="Holds the routed design to the SLVT share and reports its utilization.")
    parser.add_argument("--layout-dir", default="build/layout")
    parser.add_argument("--def", dest="def_file", help="routed DEF, default LAYOUT_DIR/egress_shaper.def")
    parser.add_argument("--floorplan", help="DEF of the floorplan, whose utilization is then shown beside")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "asap7"))
    arguments = parser.parse_args()
    def_file = arguments.def_file or os.path.join(arguments.layout_dir, "egress_shaper.def")
    floorplan = arguments.floorplan

    for path in (arguments.settings, def_file, floorplan):
        if path is not None and not os.path.isfile(path):
            raise InputError(f"cannot read {path}")
    settings = read_settings(arguments.settings)
    masters = read_lefs(platform_lefs(arguments.platform_dir, settings))
    routed = figures(def_file, masters, settings)
    columns = [("routed", routed)]
    if floorplan:
        columns.insert(0, ("floorplan", figures(floorplan, masters, settings)))

    total = sum(routed["counts"].values())
    if total == 0:
        raise InputError(f"{def_file} holds no standard cells")
    print(f"routed DEF {def_file}" + (f", floorplan {floorplan}" if floorplan else ""))
    print("standard cells of the routed design, macros, taps and fill aside")
    print(f"{'flavour':<8} {'cells':>7} {'share':>7} {'area um2':>9} {'share':>7}")
    for key, title in FLAVOURS:
        print(f"{title:<8} {routed['counts'][key]:>7} {100.0 * routed['counts'][key] / total:>6.1f}% "
              f"{routed['areas'][key]:>9.1f} {100.0 * routed['areas'][key] / routed['cell_area']:>6.1f}%")
    print(f"{'total':<8} {total:>7} {100.0:>6.1f}% {routed['cell_area']:>9.1f} {100.0:>6.1f}%")
    print()
    print(f"{'utilization':<56}" + "".join(f" {title:>9}" for title, _ in columns))
    rows = [
        ("cells, taps and macros over the core", "utilization", True),
        ("cells and taps over the core outside macros and halos", "free_utilization", True),
        ("core area, um2", "core_area", False),
        ("core area outside macros and halos, um2", "free_area", False),
        ("standard cells, um2", "cell_area", False),
        ("taps, um2", "tap_area", False),
    ]
    for title, key, percent in rows:
        values = [f"{100 * column[key]:>8.2f}%" if percent else f"{column[key]:>9.1f}" for _, column in columns]
        print(f"{title:<56} " + " ".join(values))
    print()

    share = 100.0 * routed["counts"]["SL"] / total
    if routed["counts"]["SL"] * 100.0 > SLVT_LIMIT_PCT * total:
        print(f"cell mix: FAIL, SLVT is {share:.2f}% of the standard cells, over {SLVT_LIMIT_PCT:g}%")
        return 1
    print(f"cell mix: PASS, SLVT is {share:.2f}% of the standard cells, at most {SLVT_LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"cell mix: ERROR {error if isinstance(error, InputError) else repr(error)}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
