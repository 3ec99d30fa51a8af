#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

TOLERANCE_UM = 0.3


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
            elif re.fullmatch(r"-?[0-9.]+", value):
                settings[match.group(1)] = float(value)
            elif not value.startswith("["):
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(path, section):
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            text.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(text).split()
                text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "routed_layers": set()}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                break
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]

    for words in statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        location = None
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                location = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
                orient = words[index + 5]
        design["components"][name] = {"master": master, "location": location, "orient": orient}

    for words in statements(path, "PINS"):
        if words[0] != "-":
            continue
        pin = {"name": words[1], "layer": None, "location": None, "direction": None, "use": None}
        for index, word in enumerate(words):
            if word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["location"] = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][pin["name"]] = pin

    for words in statements(path, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            numbers = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(numbers[:4])

    for words in statements(path, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                design["routed_layers"].add(words[position + 1])
    return design


def oriented_size(master, orient):
    width, height = master["size"]
    if orient in ("W", "E", "FW", "FE"):
        return height, width
    return width, height


def box_of(component, masters):
    width, height = oriented_size(masters[component["master"]], component["orient"])
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, problems, summary):
        if problems:
            self.failures += 1
            for problem in problems[:10]:
                print(f"FAIL {name}: {problem}")
            if len(problems) > 10:
                print(f"FAIL {name}: {len(problems) - 10} more")
        else:
            print(f"pass {name}: {summary}")


def core_of(design, settings):
    margin = settings["core_margin"]
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def utilization(design, masters, settings):
    core = core_of(design, settings)
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")) or \
                component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += master["size"][0] * master["size"][1]
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def macro_index(name, word):
    match = re.search(word + r"[^0-9.]*([0-9]+)", name)
    return int(match.group(1)) if match else None


def check_macros(design, masters, settings, report):
    core = core_of(design, settings)
    problems = []
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    boxes = {name: box_of(component, masters) for name, component in macros.items()}
    for name, box in boxes.items():
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} is not inside the core")
    names = sorted(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")

    pairs = defaultdict(dict)
    for name, component in macros.items():
        if component["master"] != settings["data_macro"]:
            continue
        bank = macro_index(name, "bank")
        data_slice = macro_index(name, "slice")
        if bank is None or data_slice is None:
            problems.append(f"{name} has no bank and slice in its name")
            continue
        if bank < 2:
            wanted = "S" if bank % 2 == 0 else "FS"
        else:
            wanted = "FN" if bank % 2 == 0 else "N"
        if component["orient"] != wanted:
            problems.append(f"{name} (bank {bank}) is {component['orient']}, wanted {wanted}")
        box = boxes[name]
        if bank < 2 and abs(box[3] - core[3]) > TOLERANCE_UM:
            problems.append(f"{name} (bank {bank}) top edge {box[3]:.3f} is not on the north core edge {core[3]:.3f}")
        if bank >= 2 and abs(box[1] - core[1]) > TOLERANCE_UM:
            problems.append(f"{name} (bank {bank}) bottom edge {box[1]:.3f} is not on the south core edge {core[1]:.3f}")
        pairs[(bank // 2, data_slice)][bank % 2] = box

    channels = []
    for (row, data_slice), pair in sorted(pairs.items()):
        if 0 not in pair:
            problems.append(f"row {row} slice {data_slice} has no even-bank macro")
            continue
        even = pair[0]
        channels.append((even[2], even[1], even[2] + settings["pin_channel"], even[3]))
        if 1 in pair:
            width = pair[1][0] - even[2]
            if abs(width - settings["pin_channel"]) > TOLERANCE_UM:
                problems.append(f"row {row} slice {data_slice} pin channel is {width:.3f} um wide")
        next_pair = pairs.get((row, data_slice + 1))
        if next_pair and 0 in next_pair and next_pair[0][0] <= even[0]:
            problems.append(f"row {row} slice {data_slice + 1} is not east of slice {data_slice}")
    report.item("macros", problems, f"{len(macros)} macros inside the core, even banks mirrored, rows on the core edges")
    return boxes, channels


def check_keepouts(design, masters, settings, boxes, channels, report):
    halo = settings["macro_halo"]
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    zones += channels
    problems = []
    count = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["location"] is None:
            continue
        count += 1
        box = box_of(component, masters)
        for zone in zones:
            if overlaps(box, zone):
                problems.append(f"{name} ({component['master']}) at {box[0]:.2f} {box[1]:.2f} is in a macro halo or pin channel")
                break
    report.item("keepouts", problems, f"{count} cells clear of {len(boxes)} halos of {halo} um and {len(channels)} pin channels")


def check_pins(design, boxes, settings, masters, report):
    x0, y0, x1, y1 = design["die"]
    data_boxes = [box for name, box in boxes.items()
                  if design["components"][name]["master"] == settings["data_macro"]]
    west_band_end = min(box[0] for box in data_boxes) if data_boxes else x1
    east_band_start = max(box[2] for box in data_boxes) if data_boxes else x0
    centre = (x0 + x1) / 2
    top = layer_number(settings["top_signal_layer"])
    problems = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        if name.startswith("in_"):
            good = abs(x - x0) < 1.0 and pin["layer"] in ("M4", "M6")
            where = "on the west edge on M4 or M6"
        elif name.startswith("out_"):
            good = abs(x - x1) < 1.0 and pin["layer"] in ("M4", "M6")
            where = "on the east edge on M4 or M6"
        elif name.startswith(("apb_", "rst_")):
            good = abs(y - y0) < 1.0 and x < west_band_end
            where = "on the south edge under the west band"
        elif name in ("scan_clk", "pclk") or name.startswith("clk_"):
            good = abs(y - y0) < 1.0 and abs(x - centre) < 10.0
            where = "at the centre of the south edge"
        elif name.startswith("scan_"):
            good = abs(y - y0) < 1.0 and x > east_band_start
            where = "on the south edge under the east band"
        else:
            good = False
            where = "on an edge for its prefix"
        number = layer_number(pin["layer"])
        if number is None or number > top:
            good = False
            where += f", at most {settings['top_signal_layer']}"
        if not good:
            problems.append(f"{name} at {x:.2f} {y:.2f} on {pin['layer']} is not {where}")
    report.item("pins", problems, f"{len(design['pins'])} pins on the edges of their prefix")


def check_taps(design, masters, settings, report):
    limit = settings["tap_limit"]
    tap_master = settings["tap_master"]
    taps = defaultdict(list)
    for component in design["components"].values():
        if component["master"] == tap_master and component["location"]:
            width = masters[tap_master]["size"][0]
            taps[round(component["location"][1], 3)].append(component["location"][0] + width / 2)
    for row in taps.values():
        row.sort()
    row_height = settings["row_height"]
    problems = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or component["location"] is None:
            continue
        x, y = component["location"]
        centre = x + master["size"][0] / 2
        distances = {}
        for row_y in (y - row_height, y, y + row_height):
            row = taps.get(round(row_y, 3), [])
            index = bisect.bisect_left(row, centre)
            near = [abs(candidate - centre) for candidate in row[max(index - 1, 0):index + 1]]
            distances[row_y] = min(near) if near else float("inf")
        below = min(distances[y], distances[y - row_height])
        above = min(distances[y], distances[y + row_height])
        if max(below, above) > limit:
            problems.append(f"{name} at {x:.2f} {y:.2f} has a well without a tap within {limit:g} um")
    report.item("taps", problems, f"both wells of every cell within {limit:g} um of a tap")


def read_chains(path):
    chains = defaultdict(list)
    domains = defaultdict(set)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, domain, instance = line.split()
            chains[int(chain)].append((int(position), instance))
            domains[int(chain)].add(domain)
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}, domains


def check_chains(design, masters, settings, chain_file, report):
    problems = []
    if not os.path.exists(chain_file):
        report.item("chains", [f"no chain list {chain_file}"], "")
        return
    chains, listed_domains = read_chains(chain_file)

    pin_net = {}
    drivers = {}
    port_nets = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port_nets[pin].append(net)
                continue
            pin_net[(component, pin)] = net
            master = masters[design["components"][component]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = component

    def driver_inputs(component):
        master_name = design["components"][component]["master"]
        for pin, direction in masters[master_name]["pins"].items():
            if direction == "INPUT" and (component, pin) in pin_net:
                if master_name.startswith("ICG") and pin != "CLK":
                    continue
                yield pin_net[(component, pin)]

    # Repairs put buffers and inverter pairs on nets, so a net is followed
    # back through single-input cells to the net that the logic drives.
    def root_net(net):
        for _ in range(64):
            component = drivers.get(net)
            if component is None:
                return net
            master_name = design["components"][component]["master"]
            if not master_name.startswith(("BUF", "INV", "HB", "CKINV")):
                return net
            inputs = list(driver_inputs(component))
            if len(inputs) != 1:
                return net
            net = inputs[0]
        return net

    memo = {}

    def source_ports(net, depth=0):
        if net in memo:
            return memo[net]
        ports = set()
        # the scan_en tree that placement builds with a fanout limit runs
        # about 50 cells deep
        if depth < 256:
            ports.update(pin for component, pin in design["nets"][net] if component == "PIN")
            if net in drivers:
                for input_net in driver_inputs(drivers[net]):
                    ports |= source_ports(input_net, depth + 1)
        memo[net] = ports
        return ports

    clock_ports = set(settings["scan_clock_ports"])
    scan_flops = sorted(name for name, component in design["components"].items()
                        if "SI" in masters[component["master"]]["pins"] and "SE" in masters[component["master"]]["pins"])
    if len(chains) != int(settings["scan_chain_count"]):
        problems.append(f"{len(chains)} chains, wanted {int(settings['scan_chain_count'])}")
    seen = defaultdict(int)
    for chain, members in sorted(chains.items()):
        if len(members) > settings["scan_chain_limit"]:
            problems.append(f"chain {chain} holds {len(members)} flops, over {int(settings['scan_chain_limit'])}")
        domains = set()
        for name in members:
            seen[name] += 1
            clock_net = pin_net.get((name, "CLK"))
            found = source_ports(clock_net) & clock_ports if clock_net else set()
            if len(found) != 1:
                problems.append(f"chain {chain}: {name} has clock ports {sorted(found)}")
            domains |= found
        if len(domains) > 1 or domains != listed_domains[chain]:
            problems.append(f"chain {chain} spans domains {sorted(domains)} (listed {sorted(listed_domains[chain])})")
        if any(fnmatch.fnmatchcase(members[-1], pattern) for pattern in settings["sync_first_stages"]):
            problems.append(f"chain {chain} ends on a synchronizer's first stage {members[-1]}")

        previous = port_nets.get(f"scan_in[{chain}]", [None])[0]
        for name in members:
            si_net = pin_net.get((name, "SI"))
            if previous is None or si_net is None or root_net(si_net) != previous:
                problems.append(f"chain {chain}: SI of {name} is not on the previous stage's net")
                break
            previous = pin_net.get((name, "QN"))
        out_net = port_nets.get(f"scan_out[{chain}]", [None])[0]
        if previous is None or out_net is None or root_net(out_net) != previous:
            problems.append(f"chain {chain}: last stage {members[-1]} does not drive scan_out[{chain}]")

    missing = [name for name in scan_flops if seen[name] == 0]
    twice = [name for name, count in seen.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    if twice:
        problems.append(f"{len(twice)} flops in more than one chain, such as {twice[0]}")

    enable_ports = set()
    unenabled = 0
    for name in scan_flops:
        net = pin_net.get((name, "SE"))
        ports = source_ports(net) if net else set()
        if ports != {"scan_en"}:
            unenabled += 1
        enable_ports |= ports
    if unenabled:
        problems.append(f"{unenabled} scan flops have SE off the scan_en tree")
    enable_net = port_nets.get("scan_en", [None])[0]
    if enable_net:
        fanout = len([1 for component, _ in design["nets"][enable_net] if component != "PIN"])
        if fanout > 64:
            problems.append(f"scan_en drives {fanout} pins unbuffered")

    lengths = [len(members) for members in chains.values()] or [0]
    report.item("chains", problems, f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
                f"{len(scan_flops)} scan flops, each chain in one domain")


def check_layers(design, settings, report):
    top = layer_number(settings["top_signal_layer"])
    problems = []
    if top is None or top > 7:
        problems.append(f"top signal layer {settings['top_signal_layer']} is above M7")
    for key in ("signal_layers", "clock_layers"):
        highest = layer_number(str(settings[key]).split("-")[-1])
        if highest is None or highest > top:
            problems.append(f"{key} {settings[key]} reach above {settings['top_signal_layer']}")
    for layer in sorted(design["routed_layers"]):
        number = layer_number(layer)
        if number is not None and number > top:
            problems.append(f"signal wires on {layer}")
    report.item("layers", problems, f"signals on {settings['signal_layers']}, none above {settings['top_signal_layer']}")


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and the placed design to the floorplan and scan targets.")
    parser.add_argument("--layout-dir", default="build/layout")
    parser.add_argument("--floorplan", help="DEF of the floorplan, default LAYOUT_DIR/1_floorplan.def")
    parser.add_argument("--placed", help="DEF of the placed design, default LAYOUT_DIR/2_place.def")
    parser.add_argument("--chains", help="chain list of the placed design, default LAYOUT_DIR/2_place_chains.txt")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    floorplan = arguments.floorplan or os.path.join(arguments.layout_dir, "1_floorplan.def")
    placed = arguments.placed or os.path.join(arguments.layout_dir, "2_place.def")
    chain_file = arguments.chains or os.path.join(arguments.layout_dir, "2_place_chains.txt")

    report = Report()
    missing = [path for path in (arguments.settings, floorplan, placed) if not os.path.exists(path)]
    lef_files = [os.path.join(arguments.platform_dir, "lef", "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(arguments.platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    if len(lef_files) < 2 or not os.path.exists(lef_files[0]):
        missing.append(os.path.join(arguments.platform_dir, "lef"))
    if missing:
        for path in missing:
            print(f"FAIL inputs: {path} is missing")
        return 1
    settings = read_settings(arguments.settings)
    for macro in (settings["data_macro"], settings["link_macro"], settings["desc_macro"]):
        lef_files.append(os.path.join(arguments.platform_dir, "lef", f"{macro}.lef"))
    masters = read_lefs(lef_files)

    start = read_def(floorplan)
    starting = utilization(start, masters, settings)
    target = settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    problems = []
    if abs(starting - target) > tolerance:
        problems.append(f"starting utilization {100 * starting:.2f}% is not within {100 * tolerance:.1f} points of {100 * target:.0f}%")
    x0, y0, x1, y1 = core_of(start, settings)
    report.item("utilization", problems, f"starting {100 * starting:.2f}% of a {x1 - x0:.2f} x {y1 - y0:.2f} um core")

    design = read_def(placed)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"FAIL inputs: masters without a LEF: {' '.join(unknown[:5])}")
        return 1
    boxes, channels = check_macros(design, masters, settings, report)
    check_keepouts(design, masters, settings, boxes, channels, report)
    check_pins(design, boxes, settings, masters, report)
    check_taps(design, masters, settings, report)
    check_chains(design, masters, settings, chain_file, report)
    check_layers(design, settings, report)
    print(f"placed utilization {100 * utilization(design, masters, settings):.2f}%")

    if report.failures:
        print(f"{report.failures} floorplan checks failed")
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
