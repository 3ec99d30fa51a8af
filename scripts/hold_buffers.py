#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs, read_settings

# limit of the specification, section Sizing
HOLD_AREA_LIMIT_PCT = 7.0
# the aim of release 1.2, printed beside the limit; the check's bar stays the limit
HOLD_AREA_TARGET_PCT = 5.0

HOLD_MASTER = re.compile(r"^HB[0-9]+xp67_ASAP7_75t_(L|R|SL)$")
HOLD_NAME = r"hold[0-9]+"
FUNCTIONAL_CLOCKS = ("clk_core", "clk_mac", "pclk")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

# classes in the order in which a chain is placed
INTERFACES = [
    ("sram", "SRAM inputs"),
    ("scan", "Scan shift"),
    ("ingress", "Ingress inputs"),
    ("ports", "Other input ports"),
    ("transfer", "clk_core to clk_mac and back"),
    ("other", "Other"),
]


class InputError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def platform_lefs(platform_dir, settings):
    lef_dir = os.path.join(platform_dir, "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not paths:
        raise InputError(f"no standard-cell LEF in {lef_dir}")
    for macro in (settings["data_macro"], settings["link_macro"], settings["desc_macro"]):
        paths.append(os.path.join(lef_dir, f"{macro}.lef"))
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"cannot read {path}")
    return paths


def is_physical(master):
    return master["class"].startswith(PHYSICAL_CLASSES)


def area_of(master):
    return master["size"][0] * master["size"][1]


def read_def_components(path):
    design = {"components": {}}
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                design["die"] = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        if declared is None or "dbu" not in design or "die" not in design:
            raise InputError(f"{path} has no units, die area or COMPONENTS section")
        dbu = design["dbu"]
        design["die"] = [value / dbu for value in design["die"]]
        closed = False
        text = []
        for line in handle:
            if line.startswith("END COMPONENTS"):
                closed = True
                break
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(text).split()
            text = []
            if not words or words[0] != "-":
                continue
            location = None
            orient = "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    location = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
                    orient = words[index + 5]
            # DEF escapes the brackets of names that the netlist writes plain
            name = re.sub(r"\\(.)", r"\1", words[1])
            design["components"][name] = {"master": words[2], "location": location, "orient": orient}
    if not closed:
        raise InputError(f"{path} ends inside its COMPONENTS section")

    # a whole DEF ends with END DESIGN
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 256))
        if b"END DESIGN" not in handle.read():
            raise InputError(f"{path} does not end with END DESIGN, so it is cut short")
    if len(design["components"]) != declared:
        raise InputError(f"{path} declares {declared} components and lists {len(design['components'])}")
    return design


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|([0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([0-9]+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def statements_of(path):
    with open(path) as handle:
        text = handle.read()
    statement = []
    for token in tokens_of(text):
        if token == ("sym", ";"):
            yield statement
            statement = []
        elif token == ("id", "endmodule") and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise InputError(f"{path} ends inside a statement, so it is cut short")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}


# nets of one connection, and the position after it
def expand(tokens, position, netlist, path):
    kind, value = tokens[position]
    if kind == "const":
        return [None], position + 1
    if tokens[position] == ("sym", "{"):
        nets = []
        position += 1
        while tokens[position] != ("sym", "}"):
            part, position = expand(tokens, position, netlist, path)
            nets.extend(part)
            if tokens[position] == ("sym", ","):
                position += 1
        return nets, position + 1
    if kind != "id":
        raise InputError(f"{path}: unexpected {value!r} in a connection")
    position += 1
    if position < len(tokens) and tokens[position] == ("sym", "["):
        high = int(tokens[position + 1][1])
        if tokens[position + 2] == ("sym", ":"):
            low = int(tokens[position + 3][1])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position
    if value in netlist.vectors:
        high, low = netlist.vectors[value]
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position
    return [value], position


def read_netlist(path):
    netlist = Netlist()
    ended = False
    for statement in statements_of(path):
        if not statement:
            continue
        if ended:
            raise InputError(f"{path} holds more than one module")
        kind, word = statement[0]
        if word == "module":
            if netlist.module is not None:
                raise InputError(f"{path} holds more than one module")
            netlist.module = statement[1][1]
        elif word in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            bits = None
            if rest and rest[0] == ("sym", "["):
                bits = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, name in rest:
                if kind == "id":
                    if bits:
                        netlist.vectors[name] = bits
                    if word != "wire":
                        netlist.ports[name] = word
                elif (kind, name) != ("sym", ","):
                    raise InputError(f"{path}: cannot read the declaration of {rest}")
        elif word == "assign":
            target, position = expand(statement, 1, netlist, path)
            if statement[position] != ("sym", "="):
                raise InputError(f"{path}: cannot read an assign statement")
            source, position = expand(statement, position + 1, netlist, path)
            for left, right in zip(target, source):
                if right is not None:
                    netlist.aliases[left] = right
        elif word == "endmodule":
            ended = True
        elif kind == "id" and len(statement) > 2 and statement[1][0] == "id" and statement[2] == ("sym", "("):
            master, name = word, statement[1][1]
            pins = {}
            position = 3
            while statement[position] != ("sym", ")"):
                if statement[position] == ("sym", ","):
                    position += 1
                    continue
                if statement[position] != ("sym", ".") or statement[position + 1][0] != "id" or \
                        statement[position + 2] != ("sym", "("):
                    raise InputError(f"{path}: cannot read the connections of {name}")
                pin = statement[position + 1][1]
                position += 3
                if statement[position] == ("sym", ")"):
                    nets = []
                else:
                    nets, position = expand(statement, position, netlist, path)
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            netlist.instances[name] = (master, pins)
        else:
            raise InputError(f"{path}: cannot read the statement starting {word!r}")
    if not ended:
        raise InputError(f"{path} has no endmodule, so it is cut short")
    return netlist


class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.drivers = {}
        self.loads = defaultdict(list)
        self.output_ports = defaultdict(list)

        def port_bits(name):
            if name in netlist.vectors:
                high, low = netlist.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        for name, direction in netlist.ports.items():
            for bit in port_bits(name):
                net = self.net(bit)
                if direction == "input":
                    self.drivers[net] = ("PIN", bit)
                elif direction == "output":
                    self.output_ports[net].append(bit)

        for name, (master_name, pins) in netlist.instances.items():
            master = masters.get(master_name)
            if master is None:
                raise InputError(f"{name} is a {master_name}, which no LEF defines")
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.net(net)
                direction = master["pins"].get(pin)
                if direction is None:
                    raise InputError(f"{name} connects pin {pin}, which {master_name} does not have")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise InputError(f"net {net} has two drivers, {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.clock_memo = {}

    def net(self, name):
        for _ in range(64):
            if name not in self.netlist.aliases:
                return name
            name = self.netlist.aliases[name]
        raise InputError(f"assign statements loop at {name}")

    def master_of(self, instance):
        return self.masters[self.netlist.instances[instance][0]]

    def pins_of(self, instance):
        return self.netlist.instances[instance][1]

    def inputs_of(self, instance):
        master = self.master_of(instance)
        for pin, net in self.pins_of(instance).items():
            if net is not None and master["pins"].get(pin) == "INPUT":
                yield pin, self.net(net)

    def outputs_of(self, instance):
        master = self.master_of(instance)
        for pin, net in self.pins_of(instance).items():
            if net is not None and master["pins"].get(pin) == "OUTPUT":
                yield pin, self.net(net)

    def is_macro(self, instance):
        return self.master_of(instance)["class"].startswith("BLOCK")

    def is_sequential(self, instance):
        pins = self.master_of(instance)["pins"]
        return self.is_macro(instance) or "CLK" in pins

    def clock_pin(self, instance):
        return "clk" if self.is_macro(instance) else "CLK"

    def clock_ports(self, net, depth=0):
        if net in self.clock_memo:
            return self.clock_memo[net]
        found = set()
        driver = self.drivers.get(net)
        if driver is not None and depth < 48:
            instance, pin = driver
            if instance == "PIN":
                found.add(pin)
            elif self.master_of(instance)["class"].startswith("BLOCK"):
                pass
            elif self.netlist.instances[instance][0].startswith("ICG"):
                found = self.clock_ports(self.net(self.pins_of(instance)["CLK"]), depth + 1)
            else:
                for _, input_net in self.inputs_of(instance):
                    found = found | self.clock_ports(input_net, depth + 1)
        self.clock_memo[net] = found
        return found

    def domain(self, instance):
        net = self.pins_of(instance).get(self.clock_pin(instance))
        found = self.clock_ports(self.net(net)) & set(FUNCTIONAL_CLOCKS) if net else set()
        return min(found) if len(found) == 1 else "unclocked"


# labels that each start net reaches through combinational cells, where
# step(net) gives the labels of the net and the nets to go on to
def cone(start_nets, step, memo):
    for start in start_nets:
        if start in memo:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            net, expanded = stack.pop()
            if expanded:
                labels, following = step(net)
                found = set(labels)
                for other in following:
                    found |= memo.get(other, frozenset())
                memo[net] = frozenset(found)
                visiting.discard(net)
                continue
            # a net met again on its own path closes a loop, which adds nothing
            if net in memo or net in visiting:
                continue
            visiting.add(net)
            stack.append((net, True))
            for other in step(net)[1]:
                if other not in memo and other not in visiting:
                    stack.append((other, False))
    return memo


def classify(design, hold_cells):
    domains = {}

    def domain_of(instance):
        if instance not in domains:
            domains[instance] = design.domain(instance)
        return domains[instance]

    # launch side, walking back from a net to the registers and ports behind it
    def launch_step(net):
        driver = design.drivers.get(net)
        if driver is None:
            return {"undriven"}, []
        instance, pin = driver
        if instance == "PIN":
            return {"in_" if pin.startswith("in_") else "port"}, []
        if design.is_sequential(instance):
            return {domain_of(instance)}, []
        return set(), [input_net for _, input_net in design.inputs_of(instance)]

    # capture side, walking forward from a net to the registers and ports it feeds
    def capture_step(net):
        labels = set()
        following = []
        if net in design.output_ports:
            labels.add("output")
        for instance, pin in design.loads.get(net, []):
            if design.is_sequential(instance):
                if pin != design.clock_pin(instance):
                    labels.add(domain_of(instance))
            else:
                following.extend(output_net for _, output_net in design.outputs_of(instance))
        return labels, following

    launch_memo = {}
    capture_memo = {}

    def single_input(instance):
        inputs = list(design.inputs_of(instance))
        outputs = list(design.outputs_of(instance))
        if len(inputs) != 1 or len(outputs) != 1:
            raise InputError(f"hold cell {instance} has {len(inputs)} inputs and {len(outputs)} outputs")
        return inputs[0][1], outputs[0][1]

    ends = {instance: single_input(instance) for instance in hold_cells}

    # chains, each from a hold cell whose input is not driven by another
    def is_top(instance):
        driver = design.drivers.get(ends[instance][0])
        return driver is None or driver[0] not in hold_cells

    chains = []
    for top in sorted(instance for instance in hold_cells if is_top(instance)):
        members = []
        sinks = []
        outputs = []
        stack = [top]
        while stack:
            instance = stack.pop()
            members.append(instance)
            output_net = ends[instance][1]
            if output_net in design.output_ports:
                outputs.append(output_net)
            for load, pin in design.loads.get(output_net, []):
                if load in hold_cells:
                    stack.append(load)
                else:
                    sinks.append((load, pin))
        chains.append({"top": top, "root": ends[top][0], "members": members, "sinks": sinks, "outputs": outputs})
    placed = sum(len(chain["members"]) for chain in chains)
    if placed != len(hold_cells):
        raise InputError(f"{len(hold_cells) - placed} hold cells lie on no chain, so they form a loop")

    # where each chain starts, seen through plain buffers
    def source_of(net):
        for _ in range(64):
            driver = design.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            if instance in hold_cells or not design.netlist.instances[instance][0].startswith("BUF"):
                return None
            net = list(design.inputs_of(instance))[0][1]
        return None

    cone([chain["root"] for chain in chains], launch_step, launch_memo)
    sink_nets = []
    for chain in chains:
        for instance, _ in chain["sinks"]:
            if not design.is_sequential(instance):
                sink_nets.extend(net for _, net in design.outputs_of(instance))
    cone(sink_nets, capture_step, capture_memo)

    def sink_class(source, launch, instance, pin):
        if design.is_macro(instance):
            return "sram"
        pins = design.master_of(instance)["pins"]
        if pin == "SI" and "SE" in pins:
            return "scan"
        if source is not None:
            return "ingress" if source.startswith("in_") else "ports"
        if design.is_sequential(instance):
            capture = {domain_of(instance)}
        else:
            capture = set()
            for _, net in design.outputs_of(instance):
                capture |= capture_memo[net]
        if ("clk_core" in launch and "clk_mac" in capture) or ("clk_mac" in launch and "clk_core" in capture):
            return "transfer"
        return "other"

    order = [key for key, _ in INTERFACES]
    for chain in chains:
        source = source_of(chain["root"])
        launch = launch_memo[chain["root"]]
        found = {sink_class(source, launch, instance, pin) for instance, pin in chain["sinks"]}
        if chain["outputs"] or not found:
            found.add("ingress" if source and source.startswith("in_") else "ports" if source else "other")
        chain["classes"] = found
        chain["class"] = min(found, key=order.index)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Counts the hold-fix cells of a routed layout against the hold area budget.")
    parser.add_argument("--layout-dir", default="build/layout")
    parser.add_argument("--def", dest="def_file", help="routed DEF, default LAYOUT_DIR/egress_shaper.def")
    parser.add_argument("--netlist", help="its netlist, default LAYOUT_DIR/egress_shaper.v")
    parser.add_argument("--hold-names", default=HOLD_NAME,
                        help=f"pattern of the names that hold repair gives its buffers, default {HOLD_NAME}")
    parser.add_argument("--json", help="write the figures to this file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "asap7"))
    arguments = parser.parse_args()
    def_file = arguments.def_file or os.path.join(arguments.layout_dir, "egress_shaper.def")
    netlist_file = arguments.netlist or os.path.join(arguments.layout_dir, "egress_shaper.v")

    # figures of an earlier layout must not outlive a run that fails
    if arguments.json and os.path.exists(arguments.json):
        os.remove(arguments.json)

    for path in (arguments.settings, def_file, netlist_file):
        if not os.path.isfile(path):
            raise InputError(f"cannot read {path}")
    settings = read_settings(arguments.settings)
    masters = read_lefs(platform_lefs(arguments.platform_dir, settings))
    hold_name = re.compile(f"^(?:{arguments.hold_names})$")

    components = {name: component["master"] for name, component in read_def_components(def_file)["components"].items()}
    netlist = read_netlist(netlist_file)

    # the netlist must be that of the DEF, fill and taps aside
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise InputError(f"masters without a LEF: {' '.join(unknown[:5])}")
    physical = defaultdict(int)
    logical = {}
    for name, master in components.items():
        if is_physical(masters[master]):
            physical[masters[master]["class"]] += 1
        else:
            logical[name] = master
    missing = [name for name in logical if name not in netlist.instances]
    extra = [name for name in netlist.instances if name not in logical]
    changed = [name for name in logical if name in netlist.instances and netlist.instances[name][0] != logical[name]]
    if missing or extra or changed:
        example = (missing or extra or changed)[0]
        raise InputError(f"the netlist is not that of the DEF: {len(missing)} cells missing, {len(extra)} extra, "
                         f"{len(changed)} with another master, such as {example}")

    design = Design(netlist, masters)

    # standard cells, macros and physical-only cells aside
    cell_count = 0
    cell_area = 0.0
    hold_cells = set()
    delay_cells = 0
    for name, (master_name, _) in netlist.instances.items():
        master = masters[master_name]
        if master["class"].startswith("BLOCK"):
            continue
        cell_count += 1
        cell_area += area_of(master)
        if HOLD_MASTER.match(master_name):
            hold_cells.add(name)
            delay_cells += 1
        elif hold_name.match(name):
            hold_cells.add(name)
    if cell_area <= 0:
        raise InputError("the netlist holds no standard cells")

    chains = classify(design, hold_cells)

    rows = {key: {"name": title, "chains": 0, "cells": 0, "area_um2": 0.0, "endpoints": 0} for key, title in INTERFACES}
    mixed = 0
    for chain in chains:
        row = rows[chain["class"]]
        row["chains"] += 1
        row["cells"] += len(chain["members"])
        row["area_um2"] += sum(area_of(design.master_of(instance)) for instance in chain["members"])
        row["endpoints"] += len(chain["sinks"]) + len(chain["outputs"])
        if len(chain["classes"]) > 1:
            mixed += 1
    hold_area = sum(row["area_um2"] for row in rows.values())
    hold_count = len(hold_cells)
    percent = 100.0 * hold_area / cell_area
    limit_area = HOLD_AREA_LIMIT_PCT / 100.0 * cell_area
    passed = percent < HOLD_AREA_LIMIT_PCT
    target_area = HOLD_AREA_TARGET_PCT / 100.0 * cell_area

    print(f"routed DEF {def_file}, netlist {netlist_file}")
    print(f"standard cells {cell_count}, {cell_area:.1f} um2; macros and "
          f"{sum(physical.values())} fill and tap cells ({', '.join(f'{count} {kind}' for kind, count in sorted(physical.items()))}) aside")
    print(f"hold-fix cells: {delay_cells} HB delay cells and {hold_count - delay_cells} other cells named {arguments.hold_names}")
    print()
    print(f"{'interface':<32} {'chains':>7} {'endpoints':>9} {'cells':>7} {'area um2':>9} {'of hold':>8} {'of cells':>8}")
    for key, _ in INTERFACES:
        row = rows[key]
        row["share_pct"] = 100.0 * row["area_um2"] / hold_area if hold_area else 0.0
        row["cell_area_pct"] = 100.0 * row["area_um2"] / cell_area
        print(f"{row['name']:<32} {row['chains']:>7} {row['endpoints']:>9} {row['cells']:>7} {row['area_um2']:>9.1f} "
              f"{row['share_pct']:>7.1f}% {row['cell_area_pct']:>7.2f}%")
    print(f"{'total':<32} {len(chains):>7} {sum(row['endpoints'] for row in rows.values()):>9} {hold_count:>7} "
          f"{hold_area:>9.1f} {100.0 if hold_area else 0.0:>7.1f}% {percent:>7.2f}%")
    print(f"{mixed} chains serve endpoints of more than one class and count in the first of them")
    print()

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({
                "def": os.path.abspath(def_file),
                "def_sha256": sha256_of(def_file),
                "netlist": os.path.abspath(netlist_file),
                "netlist_sha256": sha256_of(netlist_file),
                "hold_names": arguments.hold_names,
                "cell_count": cell_count,
                "cell_area_um2": round(cell_area, 4),
                "physical_only": dict(physical),
                "hold_count": hold_count,
                "delay_cells": delay_cells,
                "hold_area_um2": round(hold_area, 4),
                "hold_area_pct": round(percent, 4),
                "limit_pct": HOLD_AREA_LIMIT_PCT,
                "limit_area_um2": round(limit_area, 4),
                "target_pct": HOLD_AREA_TARGET_PCT,
                "target_area_um2": round(target_area, 4),
                "target_met": percent <= HOLD_AREA_TARGET_PCT,
                "chains": len(chains),
                "mixed_chains": mixed,
                "interfaces": [dict(rows[key], key=key) for key, _ in INTERFACES],
                "status": "pass" if passed else "fail",
            }, handle, indent=1)
            handle.write("\n")

    if percent <= HOLD_AREA_TARGET_PCT:
        print(f"aim of release 1.2: at most {HOLD_AREA_TARGET_PCT:g}% ({target_area:.1f} um2), met by "
              f"{target_area - hold_area:.1f} um2")
    else:
        print(f"aim of release 1.2: at most {HOLD_AREA_TARGET_PCT:g}% ({target_area:.1f} um2), missed by "
              f"{hold_area - target_area:.1f} um2")
    if not passed:
        print(f"hold buffers: FAIL, {hold_area:.1f} um2 is {percent:.2f}% of the standard-cell area, "
              f"not under {HOLD_AREA_LIMIT_PCT:g}% ({limit_area:.1f} um2)")
        return 1
    print(f"hold buffers: PASS, {hold_area:.1f} um2 is {percent:.2f}% of the standard-cell area, "
          f"under {HOLD_AREA_LIMIT_PCT:g}% ({limit_area:.1f} um2)")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"hold buffers: ERROR {error if isinstance(error, InputError) else repr(error)}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
