#!/usr/bin/env python3
import argparse
import re
import sys

# The abstract and the DEF are written from one database at 1000 units per
# um, so a pin shape may differ by one unit of rounding and no more.
DEFAULT_TOLERANCE_UM = 0.001

SUPPLY_USES = ("POWER", "GROUND")
MESH_LAYERS = ("M8", "M9")
OBSTRUCTED_LAYERS = tuple(f"M{number}" for number in range(1, 8))
LEF_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE",
               "SHAPE", "DATABASE", "UNITS", "PROPERTY")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# abstract

def read_lef(path, top):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise InputError(f"{path}:{number}: a second macro {words[1]}")
            macro = {"name": words[1]}
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "PORT" or keyword in LEF_SKIPPED:
            continue
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5 and layer is not None:
            rect = tuple(float(value) for value in words[1:])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect)
            else:
                raise InputError(f"{path}:{number}: a shape outside a pin or obstruction")
        elif keyword == "END":
            if len(words) == 1 and section == "obs":
                section = None
            elif len(words) == 2 and section == "pin" and words[1] in pins:
                section = None
            layer = None if len(words) == 1 else layer
        else:
            raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if macro is None or macro["name"] != top:
        raise InputError(f"{path}: no macro {top}")
    if "size" not in macro:
        raise InputError(f"{path}: macro {top} has no size")
    if not pins:
        raise InputError(f"{path}: macro {top} has no pins")
    return macro["size"], pins, obstructions


# layout

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def section_of(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    pins = {}
    for statement in section_of(text, "PINS", path).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise InputError(f"{path}: unparsed pin statement {statement.strip()[:60]!r}")
        name = words[1]
        pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"shapes": [], "place": None})
            if word == "LAYER":
                values = [int(value) for value in words[index + 2:index + 6]]
                ports[-1]["shapes"].append((words[index + 1], values))
                index += 6
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    raise InputError(f"{path}: pin {name} is placed without a shape")
                ports[-1]["place"] = (int(words[index + 1]), int(words[index + 2]), words[index + 3])
                index += 4
                continue
            index += 1
        for port in ports:
            if port["place"] is None:
                raise InputError(f"{path}: pin {name} has a port that is not placed")
            px, py, orient = port["place"]
            if orient not in ORIENT:
                raise InputError(f"{path}: pin {name} has orientation {orient}")
            for layer, (ax, ay, bx, by) in port["shapes"]:
                corners = [ORIENT[orient](ax, ay), ORIENT[orient](bx, by)]
                xs = [px + x for x, _ in corners]
                ys = [py + y for _, y in corners]
                rect = ((min(xs) - x0) / dbu, (min(ys) - y0) / dbu, (max(xs) - x0) / dbu, (max(ys) - y0) / dbu)
                pin["shapes"].append((layer, rect))
    if not pins:
        raise InputError(f"{path}: no pins")

    straps = {}
    current = None
    for statement in section_of(text, "SPECIALNETS", path).split(";"):
        words = statement.split()
        if words[:1] == ["-"]:
            current = words[1]
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                                 r"\( (-?\d+|\*) (-?\d+|\*) \)", statement):
            layer, width, ax, ay, bx, by = match.groups()
            if layer not in MESH_LAYERS:
                continue
            ax, ay, width = int(ax), int(ay), int(width)
            bx = ax if bx == "*" else int(bx)
            by = ay if by == "*" else int(by)
            half = width / 2
            if ay == by:
                rect = (min(ax, bx), ay - half, max(ax, bx), ay + half)
            else:
                rect = (ax - half, min(ay, by), ax + half, max(ay, by))
            rect = ((rect[0] - x0) / dbu, (rect[1] - y0) / dbu, (rect[2] - x0) / dbu, (rect[3] - y0) / dbu)
            straps.setdefault(current, []).append((layer, rect))
    return ((x1 - x0) / dbu, (y1 - y0) / dbu), pins, straps


# comparison

def side_of(rect, size):
    centre_x = (rect[0] + rect[2]) / 2
    centre_y = (rect[1] + rect[3]) / 2
    distances = {"west": centre_x, "east": size[0] - centre_x, "south": centre_y, "north": size[1] - centre_y}
    return min(distances, key=distances.get)


def same_rect(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def unmatched(shapes, candidates, tolerance):
    missing = []
    for layer, rect in shapes:
        if not any(layer == other_layer and same_rect(rect, other, tolerance) for other_layer, other in candidates):
            missing.append((layer, rect))
    return missing


def describe(layer, rect):
    return f"{layer} ({rect[0]:.3f} {rect[1]:.3f}) ({rect[2]:.3f} {rect[3]:.3f})"


def check(lef_path, def_path, top, tolerance):
    lef_size, lef_pins, obstructions = read_lef(lef_path, top)
    die_size, def_pins, straps = read_def(def_path)
    problems = []

    if not same_rect(lef_size, die_size, tolerance):
        problems.append(f"size {lef_size[0]} by {lef_size[1]}, the die is {die_size[0]} by {die_size[1]}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} is in the abstract and not in the layout")

    signal_count = 0
    for name, pin in sorted(def_pins.items()):
        abstract = lef_pins.get(name)
        if abstract is None:
            problems.append(f"pin {name} of the layout is missing")
            continue
        if abstract["direction"] != pin["direction"] or abstract["use"] != pin["use"]:
            problems.append(f"pin {name} is {abstract['direction']} {abstract['use']}, "
                            f"the layout has {pin['direction']} {pin['use']}")
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape in the layout")
            continue
        if pin["use"] in SUPPLY_USES:
            wanted = pin["shapes"] + [shape for shape in straps.get(name, []) if shape[0] != "M9"]
            for layer in MESH_LAYERS:
                if not any(shape[0] == layer for shape in wanted):
                    problems.append(f"supply {name} has no {layer} strap in the layout")
            missing = unmatched(wanted, abstract["shapes"], tolerance)
            if missing:
                problems.append(f"supply {name}: {len(missing)} of {len(wanted)} straps missing or moved, "
                                f"first {describe(*missing[0])}")
            continue
        signal_count += 1
        sides = {side_of(rect, die_size) for _, rect in pin["shapes"]}
        abstract_sides = {side_of(rect, lef_size) for _, rect in abstract["shapes"]}
        if sides != abstract_sides:
            problems.append(f"pin {name} is on the {'/'.join(sorted(abstract_sides))} side, "
                            f"the layout has {'/'.join(sorted(sides))}")
        layers = {layer for layer, _ in pin["shapes"]}
        abstract_layers = {layer for layer, _ in abstract["shapes"]}
        if layers != abstract_layers:
            problems.append(f"pin {name} is on {'/'.join(sorted(abstract_layers))}, "
                            f"the layout has {'/'.join(sorted(layers))}")
            continue
        missing = unmatched(pin["shapes"], abstract["shapes"], tolerance)
        extra = unmatched(abstract["shapes"], pin["shapes"], tolerance)
        if missing or extra:
            first = (missing or extra)[0]
            problems.append(f"pin {name} is moved: {describe(*first)} has no counterpart within {tolerance} um")

    supply_count = sum(1 for pin in def_pins.values() if pin["use"] in SUPPLY_USES)
    if supply_count == 0:
        problems.append("the layout has no supply pin")
    if signal_count == 0:
        problems.append("the layout has no signal pin")
    whole_die = (0.0, 0.0, lef_size[0], lef_size[1])
    for layer in OBSTRUCTED_LAYERS:
        if not any(same_rect(rect, whole_die, tolerance) for rect in obstructions.get(layer, [])):
            problems.append(f"{layer} is not blocked over the whole block")
    for layer in MESH_LAYERS:
        if obstructions.get(layer):
            problems.append(f"{layer} carries obstructions, where only the supply straps should be")
    return problems, signal_count, supply_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="egress_shaper")
    parser.add_argument("--tolerance", type=float, default=DEFAULT_TOLERANCE_UM, help="um")
    args = parser.parse_args()
    try:
        problems, signal_count, supply_count = check(args.lef, args.def_file, args.top, args.tolerance)
    except (InputError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"lef pins: FAIL, could not be checked: {error}")
        sys.exit(2)
    if problems:
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        if len(problems) > 20:
            print(f"FAIL and {len(problems) - 20} more")
        print(f"lef pins: FAIL, {len(problems)} faults in the abstract against the layout")
        sys.exit(1)
    print(f"lef pins: PASS, {signal_count} signal pins on their sides and layers within {args.tolerance} um, "
          f"{supply_count} supply pins with their M8 and M9 straps, M1 to M7 blocked")


if __name__ == "__main__":
    main()
