#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_COUNT = 32
TESTBENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
TESTBENCH_TOP = "scan_shift_tb"
HAND_MODEL_DIRS = [ROOT / "tests" / "scan" / "cells", ROOT / "tb" / "cells"]
SRAM_DIR = ROOT / "sram"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MINIMUM_FIT_SAMPLES = 32
MAX_THREADS = 4


class SetupError(Exception):
    pass


# liberty functions

def tokenize_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", token):
            raise SetupError(f"unexpected '{token}' in function \"{text}\"")
    return tokens


def parse_function(text):
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # liberty binds inversion first, then xor, then and, then or
    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = peek()
        if token is None:
            raise SetupError(f"function \"{text}\" ends early")
        take()
        if token == "(":
            node = parse_or()
            if peek() != ")":
                raise SetupError(f"unbalanced parentheses in function \"{text}\"")
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            return ("var", token)
        raise SetupError(f"unexpected '{token}' in function \"{text}\"")

    node = parse_or()
    if position != len(tokens):
        raise SetupError(f"trailing text in function \"{text}\"")
    return node


def function_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{function_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({function_verilog(node[1])} {operator} {function_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_names(node):
    if node[0] == "var":
        return {node[1]}
    names = set()
    for child in node[1:]:
        if isinstance(child, tuple):
            names |= function_names(child)
    return names


# liberty cells

def strip_comments(line, inside):
    text = ""
    while line:
        if inside:
            end = line.find("*/")
            if end < 0:
                return text, True
            line = line[end + 2:]
            inside = False
        else:
            start = line.find("/*")
            if start < 0:
                return text + line, False
            text += line[:start]
            line = line[start + 2:]
            inside = True
    return text, inside


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        depth = 0
        cell = None
        pin = None
        state = None
        in_comment = False
        with opener(path, "rt") as handle:
            for raw in handle:
                line, in_comment = strip_comments(raw, in_comment)
                text = line.strip()
                if depth == 1:
                    match = re.match(r'cell\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{', text)
                    if match and match.group(1) in wanted:
                        cell = {"name": match.group(1), "pins": {}, "order": [], "ff": None, "other_state": False}
                        cells[cell["name"]] = cell
                elif depth == 2 and cell is not None:
                    match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
                    if match:
                        pin = {"direction": None, "function": None}
                        cell["pins"][match.group(1)] = pin
                        cell["order"].append(match.group(1))
                    match = re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', text)
                    if match:
                        state = {"variables": (match.group(1), match.group(2))}
                        cell["ff"] = state
                    if re.match(r"(latch|statetable|ff_bank|latch_bank)\s*\(", text):
                        cell["other_state"] = True
                elif depth == 3 and pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*(.*)$", text)
                    if match:
                        value = re.fullmatch(r'"([^"]*)"\s*;?', match.group(1).strip())
                        if value is None:
                            raise SetupError(f"{path}: cannot read function of {cell['name']}: {text}")
                        pin["function"] = value.group(1)
                elif depth == 3 and state is not None:
                    match = re.match(r'(clocked_on|next_state|clear|preset|clear_preset_var[12])\s*:\s*"?([^";]*)"?',
                                     text)
                    if match:
                        state[match.group(1)] = match.group(2).strip()

                depth += line.count("{") - line.count("}")
                if depth <= 1:
                    cell = None
                if depth <= 2:
                    pin = None
                    state = None
        if depth != 0:
            raise SetupError(f"{path}: braces do not balance")
    return cells


def liberty_paths(library_dir, flavours):
    paths = []
    for group in LIBERTY_GROUPS:
        for flavour in sorted(flavours):
            pattern = f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"
            found = sorted(library_dir.glob(pattern))
            if not found:
                raise SetupError(f"no Liberty file {pattern} in {library_dir}")
            paths.append(found[-1])
    return paths


class CellModel:
    def __init__(self, directions, liberty=None):
        self.directions = directions
        self.liberty = liberty
        self.kind = None
        self.input_pin = None
        self.scan_inverts = None
        if liberty is not None:
            self.classify()

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def classify(self):
        pins = self.liberty["pins"]
        inputs = [pin for pin in self.liberty["order"] if pins[pin]["direction"] == "input"]
        outputs = self.outputs()
        state = self.liberty["ff"]
        if state is None and len(inputs) == 1 and len(outputs) == 1:
            function = self.liberty["parsed"].get(outputs[0])
            if function is None:
                return
            table = tuple(evaluate(function, {inputs[0]: value}) for value in (0, 1))
            if table == (0, 1):
                self.kind = "buffer"
            elif table == (1, 0):
                self.kind = "inverter"
            self.input_pin = inputs[0]
            return

        # a scan stage captures SI through its output when SE is high, for every D
        if state is None or "SI" not in inputs or "SE" not in inputs or len(outputs) != 1:
            return
        if "clear" in state or "preset" in state:
            return
        next_state = parse_function(state["next_state"])
        function = self.liberty["parsed"][outputs[0]]
        seen = set()
        for scan_value in (0, 1):
            for other in range(1 << len(inputs)):
                values = {pin: (other >> bit) & 1 for bit, pin in enumerate(inputs)}
                values["SE"] = 1
                values["SI"] = scan_value
                stored = evaluate(next_state, values)
                variables = {state["variables"][0]: stored, state["variables"][1]: 1 - stored}
                seen.add(evaluate(function, variables) ^ scan_value)
        if len(seen) == 1:
            self.kind = "scan"
            self.input_pin = "SI"
            self.scan_inverts = seen.pop()


def liberty_module(cell):
    pins = cell["pins"]
    order = [pin for pin in cell["order"] if pins[pin]["direction"] in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(order)});"]
    for pin in order:
        lines.append(f"  {pins[pin]['direction']} {pin};")
    state = cell["ff"]
    if state is not None:
        first, second = state["variables"]
        next_state = function_verilog(parse_function(state["next_state"]))
        clock = function_verilog(parse_function(state["clocked_on"]))
        lines.append(f"  reg {first};")
        if any(second in function_names(function) for function in cell["parsed"].values()):
            lines.append(f"  wire {second} = ~{first};")
        lines.append(f"  wire ff_clock = {clock};")
        events = ["posedge ff_clock"]
        branches = []
        if "clear" in state:
            lines.append(f"  wire ff_clear = {function_verilog(parse_function(state['clear']))};")
            events.append("posedge ff_clear")
        if "preset" in state:
            lines.append(f"  wire ff_preset = {function_verilog(parse_function(state['preset']))};")
            events.append("posedge ff_preset")
        if "clear" in state and "preset" in state:
            both = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var1", "L"), "1'bx")
            branches.append(f"if (ff_clear && ff_preset) {first} <= {both};")
        if "clear" in state:
            branches.append(f"if (ff_clear) {first} <= 1'b0;")
        if "preset" in state:
            branches.append(f"if (ff_preset) {first} <= 1'b1;")
        branches.append(f"{first} <= {next_state};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))
    for pin in order:
        function = cell["parsed"].get(pin)
        if function is not None:
            lines.append(f"  assign {pin} = {function_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def verilog_directions(path, module):
    text = path.read_text()
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise SetupError(f"{path} holds no module {module}")
    directions = {}
    port = r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([A-Za-z_]\w*)"
    for found in re.finditer(port, match.group(1)):
        directions[found.group(3)] = found.group(1)
    if not directions:
        raise SetupError(f"{path}: no ports found in {module}")
    return directions


def build_models(cell_names, library_dir, model_path):
    flavours = set()
    standard = set()
    for name in cell_names:
        match = re.fullmatch(r".+_ASAP7_75t_(L|R|SL)", name)
        if match:
            flavours.add(match.group(1))
            standard.add(name)
    liberty = read_liberty(liberty_paths(library_dir, flavours), standard) if standard else {}

    models = {}
    generated = []
    hand_files = []
    for name in sorted(cell_names):
        cell = liberty.get(name)
        usable = False
        if cell is not None:
            cell["parsed"] = {}
            for pin, data in cell["pins"].items():
                if data["direction"] == "output" and data["function"] is not None:
                    cell["parsed"][pin] = parse_function(data["function"])
            outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
            usable = (not cell["other_state"] and outputs
                      and all(pin in cell["parsed"] for pin in outputs))
        if usable:
            directions = {pin: data["direction"] for pin, data in cell["pins"].items()
                          if data["direction"] in ("input", "output")}
            models[name] = CellModel(directions, cell)
            generated.append(liberty_module(cell))
            continue

        # clock gates, which have no liberty function, and the SRAMs
        candidates = [folder / f"{name}.v" for folder in HAND_MODEL_DIRS + [SRAM_DIR]]
        found = [path for path in candidates if path.is_file()]
        if not found:
            reason = "not in the Liberty files" if cell is None else "no Liberty function"
            raise SetupError(f"no model for cell {name} ({reason}), and no {name}.v in "
                             + ", ".join(str(folder) for folder in HAND_MODEL_DIRS + [SRAM_DIR]))
        models[name] = CellModel(verilog_directions(found[0], name))
        hand_files.append(found[0])

    model_path.write_text("// written by scripts/scan_shift.py from the ASAP7 Liberty files\n\n"
                          + "\n".join(generated))
    return models, hand_files


# netlist

NETLIST_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                           r"|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)


class Instance:
    __slots__ = ("cell", "name", "raw_name", "pins")

    def __init__(self, cell, raw_name, pins):
        self.cell = cell
        self.raw_name = raw_name
        self.name = raw_name[1:] if raw_name.startswith("\\") else raw_name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.by_name = {}
        self.aliases = {}
        self.drivers = {}
        self.parse(path.read_text())

    def fail(self, message):
        raise SetupError(f"{self.path}: {message}")

    def parse(self, text):
        tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        if self.take() != "module":
            self.fail("does not start with a module")
        self.take()
        self.skip_balanced("(", ")")
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif token == "module":
                self.fail("holds more than one module")
            else:
                self.instance(token)
        if not self.instances:
            self.fail("has no instances")

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.take()
        if found != token:
            self.fail(f"expected '{token}', found '{found}' near token {self.position}")

    def skip_balanced(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            bits = (high, low)
        while True:
            name = self.take()
            if kind != "wire":
                self.ports[name] = kind
            if bits is not None:
                self.widths[name] = bits
            token = self.take()
            if token == ";":
                break
            if token != ",":
                self.fail(f"unexpected '{token}' in a {kind} declaration")

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.fail(f"unexpected '{token}' in a concatenation")
        match = re.fullmatch(r"(\d+)'[sS]?[bB]([01xXzZ_]+)", token)
        if match:
            width = int(match.group(1))
            digits = match.group(2).replace("_", "").rjust(width, "0")[-width:]
            return [f"constant_{digit.lower()}" for digit in digits]
        if "'" in token:
            self.fail(f"constant {token} is not binary")
        if token.startswith("\\"):
            plain = token[1:]
            return [plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else token]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            self.fail(f"unexpected '{token}' in an expression")
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{token}[{high}]"]
        if token in self.widths:
            high, low = self.widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    def instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        raw_name = self.take()
        self.expect("(")
        pins = {}
        if self.peek() != ")":
            while True:
                if self.take() != ".":
                    self.fail(f"instance {raw_name} has a connection by position")
                pin = self.take()
                self.expect("(")
                pins[pin] = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                token = self.take()
                if token == ")":
                    break
                if token != ",":
                    self.fail(f"unexpected '{token}' in instance {raw_name}")
        else:
            self.take()
        self.expect(";")
        instance = Instance(cell, raw_name, pins)
        self.instances.append(instance)
        self.by_name[instance.name] = instance

    def index_drivers(self, models):
        for instance in self.instances:
            model = models[instance.cell]
            for pin, bits in instance.pins.items():
                direction = model.directions.get(pin)
                if direction is None:
                    self.fail(f"instance {instance.name} of {instance.cell} has no pin {pin}")
                if direction != "output":
                    continue
                for bit in bits:
                    if bit in self.drivers:
                        self.fail(f"net {bit} has two drivers")
                    self.drivers[bit] = (instance, pin)


def net_text(bit):
    return bit + " " if bit.startswith("\\") else bit


# chains

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                raise SetupError(f"{path}:{number}: cannot read '{text}'")
            chain, position, domain, instance = int(words[0]), int(words[1]), words[2], words[3]
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise SetupError(f"{path}:{number}: chain {chain} position {position} out of order")
            members.append((domain, instance.replace("\\", "")))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise SetupError(f"{path}: chains {sorted(chains)[:4]}... found, expected 0 to {CHAIN_COUNT - 1}")
    return chains


def trace_chain(netlist, models, index):
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    stages = []
    inverters = 0
    seen = set()
    while net != start:
        if net in seen:
            return None, f"the path from scan_out[{index}] loops at {net}"
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            if net.split("[")[0] in netlist.ports:
                return None, f"the path from scan_out[{index}] reaches port {net}, not {start}"
            return None, f"net {net} on the path from scan_out[{index}] has no driver"
        instance, pin = driver
        model = models[instance.cell]
        if model.kind is None:
            return None, (f"net {net} is driven by {instance.cell} {instance.name}, "
                          "which is neither a scan flop nor a buffer or inverter")
        if model.kind == "scan":
            stages.append(instance)
        elif model.kind == "inverter":
            inverters += 1
        bits = instance.pins.get(model.input_pin, [])
        if len(bits) != 1:
            return None, f"pin {model.input_pin} of {instance.name} is not connected"
        net = bits[0]
    stages.reverse()
    scan_inversions = sum(models[stage.cell].scan_inverts for stage in stages)
    return {"stages": stages, "inverters": inverters,
            "parity": (scan_inversions + inverters) % 2, "scan_inversions": scan_inversions}, None


def compare_structure(path, members):
    names = [stage.name for stage in path["stages"]]
    listed = [instance for _, instance in members]
    if names == listed:
        return None
    for position, (found, expected) in enumerate(zip(names, listed)):
        if found != expected:
            return f"the netlist has {found} at position {position}, the chain list {expected}"
    return f"the netlist path holds {len(names)} flops, the chain list {len(listed)}"


# broken copy

def break_chain(netlist, chains, chain, position, target):
    members = chains[chain]
    if position is None:
        position = len(members) // 2
    if not 2 <= position < len(members):
        raise SetupError(f"chain {chain} has {len(members)} flops, cannot break it at position {position}")
    victim = netlist.by_name.get(members[position][1])
    source = netlist.by_name.get(members[position - 2][1])
    if victim is None or source is None:
        raise SetupError(f"chain {chain} names flops that are not in {netlist.path}")
    bits = source.pins.get("QN", [])
    if len(bits) != 1:
        raise SetupError(f"{source.name} has no single QN net")

    text = netlist.path.read_text()
    header = re.search(rf"(?m)^\s*{re.escape(victim.cell)}\s+{re.escape(victim.raw_name)}\s*\(", text)
    if header is None:
        raise SetupError(f"cannot find instance {victim.name} in {netlist.path}")
    end = text.index(";", header.end())
    statement = text[header.start():end]
    edited, count = re.subn(r"\.SI\s*\(\s*(?:\\\S+\s|[^()\s]+)\s*\)", f".SI({net_text(bits[0])})", statement)
    if count != 1:
        raise SetupError(f"cannot find the SI pin of {victim.name}")
    target.write_text(text[:header.start()] + edited + text[end:])
    return (f"chain {chain}: SI of {victim.name} (position {position}) moved to the QN net {bits[0]} "
            f"of {source.name} (position {position - 2}), so position {position - 1} is skipped")


# simulation

def simulator_command(variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        raise SetupError(f"{variable} is not set; the make include in tools/ names the simulator")
    return shlex.split(value)


def run(command, log_path, timeout, cwd):
    with open(log_path, "w") as log:
        log.write("$ " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the simulator forks compilers, so its whole session goes
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise SetupError(f"the simulator timed out after {timeout} s, log in {log_path}")


def log_tail(path, lines=15):
    return "\n".join(Path(path).read_text(errors="replace").splitlines()[-lines:])


def simulate(args, files, work, cycles, stream_path, trace_path):
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    plusargs = [f"+stream={stream_path}", f"+trace={trace_path}"]
    if trace_path.exists():
        trace_path.unlink()

    if args.simulator == "four-state":
        command = simulator_command("SIM4") + [
            "-f", str(file_list), "--top", TESTBENCH_TOP, f"-GCYCLES={cycles}", "--timescale", "1ps/1ps",
            "--threads", str(args.threads)] + plusargs
        status = run(command, work / "sim.log", args.timeout, work)
        if status != 0:
            raise SetupError(f"the simulator exited {status}, log in {work / 'sim.log'}\n{log_tail(work / 'sim.log')}")
        return

    # two-state: x-initial unique plus the random reset plusarg start every flop at a random value
    build = work / "obj"
    command = simulator_command("SIM2") + [
        "--binary", "--timing", "-O1", "-j", str(args.threads), "--Mdir", str(build),
        "--top-module", TESTBENCH_TOP, f"-GCYCLES={cycles}", "--timescale", "1ps/1ps",
        "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
        "-f", str(file_list)]
    status = run(command, work / "build.log", args.timeout, work)
    binary = build / f"V{TESTBENCH_TOP}"
    if status != 0 or not binary.is_file():
        raise SetupError(f"the simulator build exited {status}, log in {work / 'build.log'}\n"
                         f"{log_tail(work / 'build.log')}")
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + plusargs
    status = run(command, work / "sim.log", args.timeout, work)
    if status != 0:
        raise SetupError(f"the simulation exited {status}, log in {work / 'sim.log'}\n{log_tail(work / 'sim.log')}")


def read_trace(trace_path, stream, cycles):
    if not trace_path.is_file():
        raise SetupError(f"the simulation wrote no trace {trace_path}")
    inputs = []
    outputs = []
    finished = False
    with open(trace_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["end", str(cycles)]:
                finished = True
                continue
            if (len(words) != 3 or words[0] != str(len(inputs)) or len(words[1]) != CHAIN_COUNT
                    or len(words[2]) != CHAIN_COUNT or finished):
                raise SetupError(f"{trace_path}:{number}: cannot read '{line.strip()}'")
            inputs.append(words[1])
            outputs.append(words[2].lower())
    if not finished or len(inputs) != cycles:
        raise SetupError(f"{trace_path} stops after {len(inputs)} of {cycles} cycles")
    for cycle, word in enumerate(inputs):
        if int(word, 2) != stream[cycle]:
            raise SetupError(f"{trace_path}: scan_in at cycle {cycle} is not the stream that was written")
    return inputs, outputs


def bit_series(words, chain):
    column = CHAIN_COUNT - 1 - chain
    return [word[column] for word in words]


def fit_delay(inputs, outputs, cycles):
    for delay in range(1, cycles - MINIMUM_FIT_SAMPLES + 1):
        for inversion in (0, 1):
            compared = 0
            for cycle in range(delay, cycles):
                value = outputs[cycle]
                if value not in "01":
                    continue
                if int(value) != int(inputs[cycle - delay]) ^ inversion:
                    break
                compared += 1
            else:
                if compared >= MINIMUM_FIT_SAMPLES:
                    return delay, inversion
    return None, None


def check_chain(chain, members, path, structure_note, inputs, outputs, cycles, four_state):
    length = len(members)
    in_series = bit_series(inputs, chain)
    out_series = bit_series(outputs, chain)
    problems = []
    if structure_note:
        problems.append(structure_note)

    # every cycle once the chain is full
    unknown = []
    wrong = []
    parity = path["parity"] if path else None
    for cycle in range(length, cycles):
        value = out_series[cycle]
        if value not in "01":
            unknown.append(cycle)
        elif parity is not None and int(value) != int(in_series[cycle - length]) ^ parity:
            wrong.append(cycle)
    checked = cycles - length
    if checked <= 0:
        problems.append(f"no cycle after the chain is full ({cycles} cycles for {length} flops)")
    if unknown:
        problems.append(f"scan_out is X or Z in {len(unknown)} of {checked} cycles, first at cycle {unknown[0]}")
    if wrong:
        problems.append(f"scan_out is wrong in {len(wrong)} of {checked} cycles, first at cycle {wrong[0]}")

    measured, inversion = fit_delay(in_series, out_series, cycles)
    if measured is None:
        problems.append("no delay from scan_in fits scan_out")
    else:
        if measured != length:
            problems.append(f"simulated length {measured}, chain list {length}")
        if parity is not None and inversion != parity:
            problems.append(f"simulated {'inverting' if inversion else 'non-inverting'}, netlist "
                            f"{'inverting' if parity else 'non-inverting'}")
    if four_state:
        known = [cycle for cycle in range(cycles) if out_series[cycle] in "01"]
        first_known = known[0] if known else None
        if first_known is not None and first_known < length:
            problems.append(f"scan_out known at cycle {first_known}, before the chain of {length} is full")

    domain = members[0][0]
    if path:
        polarity = (f"{'inverting' if parity else 'non-inverting'} "
                    f"({path['scan_inversions']} QN, {path['inverters']} inverters)")
    else:
        polarity = "polarity unknown"
    found = f"simulated {measured}" if measured is not None else "simulated none"
    verdict = "pass" if not problems else "FAIL: " + "; ".join(problems)
    line = f"chain {chain:2d}  {domain:<9s} {length:5d} flops  {polarity:<36s} {found:<14s} {verdict}"
    return not problems, line


def check(args, netlist_path, chains_path, work):
    started = time.monotonic()
    for path in (netlist_path, chains_path, TESTBENCH):
        if not path.is_file():
            raise SetupError(f"missing {path}")
    library_dir = Path(args.lib_dir)
    if not library_dir.is_dir():
        raise SetupError(f"no Liberty folder {library_dir}")
    simulator_command("SIM4" if args.simulator == "four-state" else "SIM2")
    if args.margin < MINIMUM_FIT_SAMPLES:
        raise SetupError(f"--margin must be at least {MINIMUM_FIT_SAMPLES} cycles to measure a length")
    work.mkdir(parents=True, exist_ok=True)

    # netlist and chain list
    netlist = Netlist(netlist_path)
    chains = read_chains(chains_path)
    cells = {instance.cell for instance in netlist.instances}
    models, hand_files = build_models(cells, library_dir, work / "cells.v")
    netlist.index_drivers(models)
    for name in ("scan_in", "scan_out", "scan_en", "scan_mode", "scan_clk"):
        if name not in netlist.ports:
            raise SetupError(f"{netlist_path} has no port {name}")
    print(f"scan_shift: {len(netlist.instances)} instances of {len(cells)} cells, "
          f"{sum(len(members) for members in chains.values())} flops in {len(chains)} chains")

    paths = {}
    notes = {}
    for chain in range(CHAIN_COUNT):
        path, error = trace_chain(netlist, models, chain)
        paths[chain] = path
        notes[chain] = error if path is None else compare_structure(path, chains[chain])

    # stimulus
    longest = max(len(members) for members in chains.values())
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    stream = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
    stream_path = work / "stream.hex"
    stream_path.write_text("".join(f"{word:08x}\n" for word in stream))

    files = [work / "cells.v"] + hand_files + [netlist_path, TESTBENCH]
    trace_path = work / "trace.txt"
    simulate(args, files, work, cycles, stream_path, trace_path)
    inputs, outputs = read_trace(trace_path, stream, cycles)

    # per chain
    failed = []
    for chain in range(CHAIN_COUNT):
        passed, line = check_chain(chain, chains[chain], paths[chain], notes[chain], inputs, outputs,
                                   cycles, args.simulator == "four-state")
        print(line)
        if not passed:
            failed.append(chain)
    seconds = time.monotonic() - started
    mode = f"{args.simulator}, {cycles} cycles, {seconds:.0f} s"
    if failed:
        print(f"scan_shift: FAIL, {len(failed)} of {CHAIN_COUNT} chains ({', '.join(map(str, failed))}), {mode}")
    else:
        print(f"scan_shift: PASS, {CHAIN_COUNT} of {CHAIN_COUNT} chains, {mode}")
    return failed


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform_dir = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(ROOT / "build/layout/egress_shaper.v"))
    parser.add_argument("--chains", default=str(ROOT / "build/layout/chains.txt"))
    parser.add_argument("--work", default=str(ROOT / "build/scan_shift"))
    parser.add_argument("--lib-dir", default=f"{platform_dir}/lib/NLDM")
    parser.add_argument("--simulator", choices=["four-state", "two-state"], default="four-state")
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--break-chain", type=int, metavar="N")
    parser.add_argument("--break-position", type=int)
    args = parser.parse_args()
    args.threads = max(1, min(args.threads, MAX_THREADS))

    netlist_path = Path(args.netlist).resolve()
    chains_path = Path(args.chains).resolve()
    work = Path(args.work).resolve()
    try:
        if args.break_chain is None:
            failed = check(args, netlist_path, chains_path, work)
            return 1 if failed else 0

        # broken copy, which must fail on exactly the broken chain
        if not 0 <= args.break_chain < CHAIN_COUNT:
            raise SetupError(f"--break-chain takes 0 to {CHAIN_COUNT - 1}")
        for path in (netlist_path, chains_path):
            if not path.is_file():
                raise SetupError(f"missing {path}")
        broken_work = work / f"broken_chain_{args.break_chain}"
        broken_work.mkdir(parents=True, exist_ok=True)
        broken_path = broken_work / netlist_path.name
        change = break_chain(Netlist(netlist_path), read_chains(chains_path), args.break_chain,
                             args.break_position, broken_path)
        print(f"scan_shift: broken copy {broken_path}, {change}")
        failed = check(args, broken_path, chains_path, broken_work)
        if failed == [args.break_chain]:
            print(f"scan_shift: broken chain PASS, the check failed on chain {args.break_chain} alone")
            return 0
        print(f"scan_shift: broken chain FAIL, expected chain {args.break_chain} alone to fail, "
              f"failed {failed if failed else 'none'}")
        return 1
    except SetupError as error:
        print(f"scan_shift: FAIL, {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
