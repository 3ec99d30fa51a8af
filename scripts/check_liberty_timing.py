#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The model and the flat timing come from two timers that read the same
# SPEF. A model figure may be optimistic, so that the chip sees more margin
# than the block has, by at most 5 ps, which stays under the 8 ps hold
# uncertainty of the constraints. It may be pessimistic by as much, which
# costs the chip margin. Models written with the inputs of a gate that carry
# one signal taken as switching together read early delays of complex cells
# up to 19 ps short of the tables (an AO331x1 at SS on run P28) and missed a
# 15 ps bound; written with each input alone, run P28's six models came
# within 2.2 ps of flat timing.
DEFAULT_TOLERANCE_PS = 5.0
DEFAULT_PESSIMISM_PS = 5.0

CLOCK_ARCS = ("min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period")
TRANSITION_AXES = ("related_pin_transition", "constrained_pin_transition", "input_net_transition")
LOAD_AXIS = "total_output_net_capacitance"
UNCONSTRAINED = 1e20


class InputError(Exception):
    pass


# liberty

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]\'!]+)|([(){}:;,]))')


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise InputError(f"{path}: unparsed text at line {line}: {rest[:40]!r}")
            return tokens
        quoted, word, mark = match.groups()
        if quoted is not None:
            tokens.append(("string", quoted[1:-1]))
        elif word is not None:
            tokens.append(("word", word))
        else:
            tokens.append(("mark", mark))
        position = match.end()


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = tokens_of(path)
    position = 0

    def token():
        if position >= len(tokens):
            raise InputError(f"{path}: the file ends inside a group")
        return tokens[position]

    def expect(mark):
        nonlocal position
        if position >= len(tokens) or tokens[position] != ("mark", mark):
            found = tokens[position][1] if position < len(tokens) else "end of file"
            raise InputError(f"{path}: expected {mark!r}, found {found!r}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while token() != ("mark", ")"):
            kind, value = token()
            if kind == "mark" and value == ",":
                position += 1
                continue
            if kind == "mark":
                raise InputError(f"{path}: unexpected {value!r} in an argument list")
            values.append(value)
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise InputError(f"{path}: group {group.kind} is not closed")
            kind, name = token()
            if (kind, name) == ("mark", "}"):
                position += 1
                return group
            if kind != "word":
                raise InputError(f"{path}: unexpected {name!r} in group {group.kind}")
            position += 1
            if token() == ("mark", ":"):
                position += 1
                group.attributes[name] = token()[1]
                position += 1
                expect(";")
            elif token() == ("mark", "("):
                values = arguments()
                if position < len(tokens) and tokens[position] == ("mark", "{"):
                    position += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    expect(";")
                    group.complex[name] = values
            else:
                raise InputError(f"{path}: unparsed statement {name!r}")

    if len(tokens) < 4 or tokens[0] != ("word", "library"):
        raise InputError(f"{path}: no library group")
    position = 1
    names = arguments()
    expect("{")
    library = body(Group("library", names))
    if position != len(tokens):
        raise InputError(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.split(",")]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        if group.names and group.names[0] != "scalar" and template is None:
            raise InputError(f"table template {group.names[0]} is not defined")
        self.axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not index:
                raise InputError(f"table {group.kind} has no index_{number}")
            self.axes.append((variable, numbers(index[0])))
        rows = [numbers(row) for row in group.complex.get("values", [])]
        if not rows:
            raise InputError(f"table {group.kind} has no values")
        self.values = rows

    def at(self, point):
        values = self.values
        if len(self.axes) == 0:
            return values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], values[0] if len(values) == 1 else [row[0] for row in values],
                               point[self.axes[0][0]])
        if len(self.axes) == 2:
            first, second = self.axes
            line = [interpolate(second[1], row, point[second[0]]) for row in values]
            return interpolate(first[1], line, point[first[0]])
        raise InputError("three-dimensional tables are not compared")


def interpolate(index, values, x):
    if len(index) != len(values):
        raise InputError("a table's values do not match its index")
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def model_timing(path, load):
    library = parse_liberty(path)
    templates = {template.names[0]: template for template in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, expected one")
    ports = {}
    figures = {}
    insertion = {}
    for pin in pins_of(cells[0]):
        name = pin.names[0]
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output", "inout"):
            raise InputError(f"{path}: pin {name} has no direction")
        ports[name] = direction
        output_load = float(pin.attributes.get("capacitance", 0.0)) + load
        for timing in pin.children("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            if kind is None or (clock is None and kind not in CLOCK_ARCS):
                raise InputError(f"{path}: a timing group of {name} lacks related_pin or timing_type")
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            point = {axis: 0.0 for axis in TRANSITION_AXES}
            point[LOAD_AXIS] = output_load
            if kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                found = [tables[edge].at(point) for edge in ("rise_constraint", "fall_constraint") if edge in tables]
                if not found:
                    raise InputError(f"{path}: {kind} of {name} has no constraint table")
                figures[(name, clock, check)] = max(found)
            elif kind in ("rising_edge", "combinational"):
                early = "sdf_cond" in timing.attributes
                found = [tables[edge].at(point) for edge in ("cell_rise", "cell_fall") if edge in tables]
                if not found:
                    raise InputError(f"{path}: {kind} arc of {name} has no delay table")
                figure = ("early" if early else "late") if kind == "rising_edge" else \
                    ("through_early" if early else "through_late")
                figures[(name, clock, figure)] = min(found) if early else max(found)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if "cell_rise" not in tables:
                    raise InputError(f"{path}: {kind} of {name} has no rising delay")
                insertion[(name, kind)] = tables["cell_rise"].at(point)
            elif kind not in CLOCK_ARCS:
                raise InputError(f"{path}: arc {kind} of {name} is not compared by this check")
    if not ports:
        raise InputError(f"{path}: the cell has no pins")
    return ports, figures, insertion


# flat timing

def flat_constraints(model_sdc, target, free_ports):
    # The model sets aside port delays and loads and has no arc for a path
    # delay bound, and it leaves out exceptions with -to or -through, so the
    # flat reference does the same. The global derates are returned, since a
    # chip applies its own to the model's delay arcs, and so are the ports
    # held constant, which have no timing.
    try:
        with open(model_sdc) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {model_sdc}: {error}")
    kept = []
    derates = {}
    constants = set()
    for command in text.replace("\\\n", " ").splitlines():
        words = command.split()
        if not words:
            continue
        if words[0] in ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
                        "set_max_delay", "set_min_delay"):
            continue
        if words[0] in ("set_false_path", "set_multicycle_path") and ("-to" in words or "-through" in words):
            continue
        if words[0] == "set_case_analysis":
            held = re.findall(r"get_ports \{([^}]*)\}", command)
            constants.update(held)
            if set(held) & set(free_ports):
                continue
        if words[0] == "set_timing_derate" and len(words) == 3 and words[1] in ("-early", "-late"):
            derates[words[1][1:]] = float(words[2])
        kept.append(command)
    if not any(command.startswith("create_clock") for command in kept):
        raise InputError(f"{model_sdc}: no clock")
    if set(derates) != {"early", "late"}:
        raise InputError(f"{model_sdc}: no global early and late derates")
    with open(target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return derates, constants


FLAT_SCRIPT = """\
source {settings}
foreach lib [corner_libraries {corner}] {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
set_clock_uncertainty 0 [all_clocks]
read_spef {spef}

set clock_ports {{}}
foreach clock [all_clocks] {{
  foreach source [get_property $clock sources] {{
    lappend clock_ports [get_full_name $source]
  }}
}}
set inputs {{}}
foreach port [all_inputs] {{
  if {{[get_full_name $port] ni $clock_ports}} {{
    lappend inputs $port
  }}
}}
set outputs [all_outputs]
set_load {load} $outputs

# a port whose net reaches no cell has no timing, and its slack would read 0
proc reaches_cells {{port}} {{
  set net [get_nets -quiet [get_full_name $port]]
  expr {{$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}}
}}
set inputs [lmap port $inputs {{expr {{[reaches_cells $port] ? $port : [continue]}}}}]
set outputs [lmap port $outputs {{expr {{[reaches_cells $port] ? $port : [continue]}}}}]

# each clock alone, launching at every input, then capturing at every output
foreach clock [all_clocks] {{
  set name [get_name $clock]
  set others [lsearch -all -inline -not -exact [lmap other [all_clocks] {{get_name $other}}] $name]
  set period [get_property $clock period]
  if {{[llength $others]}} {{
    set_false_path -from [get_clocks $name] -to [get_clocks $others]
    set_false_path -from [get_clocks $others] -to [get_clocks $name]
  }}
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {{
    puts "flat [get_full_name $port] $name $period [get_property $port slack_max] [get_property $port slack_min]"
  }}
  unset_input_delay -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {{
    puts "flat [get_full_name $port] $name $period [get_property $port slack_max] [get_property $port slack_min]"
  }}
  unset_output_delay -clock $clock $outputs
  if {{[llength $others]}} {{
    unset_path_exceptions -from [get_clocks $name] -to [get_clocks $others]
    unset_path_exceptions -from [get_clocks $others] -to [get_clocks $name]
  }}
}}

# paths from an input straight to an output, by the arrival at the output
foreach {{from to}} {{{through}}} {{
  set_input_delay 0 [get_ports $from]
  foreach path_delay {{max min}} name {{through_late through_early}} {{
    foreach path [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay $path_delay -unconstrained] {{
      puts "$name $to $from [get_property [lindex [get_property $path points] end] arrival]"
    }}
  }}
  unset_input_delay [get_ports $from]
}}
puts "flat done"
"""


def flat_timing(args, work, through):
    os.makedirs(work, exist_ok=True)
    for path in (args.netlist, args.spef, args.sdc):
        if not os.path.isfile(path):
            raise InputError(f"cannot read {path}")
    sdc = os.path.join(work, "flat.sdc")
    derates, constants = flat_constraints(args.sdc, sdc, args.free)
    script = os.path.join(work, "flat.tcl")
    with open(script, "w") as handle:
        handle.write(FLAT_SCRIPT.format(settings=os.path.join(REPO, "flow", "settings.tcl"), corner=args.corner,
                                        netlist=args.netlist, top=args.top, sdc=sdc, spef=args.spef,
                                        load=args.load, through=" ".join(
                                            "{%s} {%s}" % (key[1], key[0]) for key in through)))
    log = os.path.join(work, "flat.log")
    environment = dict(os.environ, OUT_DIR=work)
    with open(log, "w") as handle:
        try:
            result = subprocess.run([args.sta, "-no_splash", "-exit", script], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise InputError(f"flat timing did not run: {error}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or "flat done" not in lines:
        tail = " | ".join(lines[-3:])
        raise InputError(f"flat timing failed (exit {result.returncode}, {log}): {tail}")
    if any(line.startswith("Error") for line in lines):
        raise InputError(f"flat timing reported an error, see {log}")

    figures = {}
    names = set()
    for line in lines:
        if line.startswith("through_"):
            words = line.split()
            if len(words) != 4:
                raise InputError(f"{log}: unparsed line {line!r}")
            kind, output, source, delay = words
            figures[(output, source, kind)] = float(delay)
            continue
        if not line.startswith("flat ") or line == "flat done":
            continue
        words = line.split()
        if len(words) != 6:
            raise InputError(f"{log}: unparsed line {line!r}")
        _, port, clock, period, slack_max, slack_min = words
        if port in constants:
            continue
        period = float(period)
        late = slack_value(slack_max, log)
        early = slack_value(slack_min, log)
        names.add(port)
        if late is not None:
            figures[(port, clock, "setup/late")] = period - late
        if early is not None:
            figures[(port, clock, "hold/early")] = early
    return figures, names | constants, derates


def slack_value(text, log):
    try:
        value = float(text)
    except ValueError:
        if text.upper() in ("INF", "-INF", "NAN"):
            return None
        raise InputError(f"{log}: unparsed slack {text!r}")
    return None if abs(value) >= UNCONSTRAINED else value


# comparison

def compare(ports, model, flat, flat_ports, tolerance, pessimism):
    problems = []
    missing = sorted(flat_ports - set(ports))
    if missing:
        problems.append(f"{len(missing)} ports of the netlist are not in the model, first {missing[0]}")
    expected = {}
    for (port, clock, kind), value in flat.items():
        direction = ports.get(port)
        if direction is None:
            continue
        if kind.startswith("through"):
            expected[(port, clock, kind)] = value
        elif direction == "input":
            # with zero input delay, setup margin = period - slack, hold margin = -slack
            expected[(port, clock, "setup" if kind == "setup/late" else "hold")] = \
                value if kind == "setup/late" else -value
        else:
            # with zero output delay, latest arrival = period - slack, earliest = slack
            expected[(port, clock, "late" if kind == "setup/late" else "early")] = value
    deviations = []
    for key in sorted(set(expected) | set(model)):
        port, clock, kind = key
        if key not in model:
            problems.append(f"{port} {kind} against {clock}: flat {expected[key]:.1f} ps, no arc in the model")
            continue
        if key not in expected:
            problems.append(f"{port} {kind} against {clock}: model {model[key]:.1f} ps, no path in the flat timing")
            continue
        difference = model[key] - expected[key]
        deviations.append((abs(difference), key, difference, model[key], expected[key]))
        optimism = difference if kind in ("early", "through_early") else -difference
        if optimism > tolerance or -optimism > pessimism:
            side = "optimistic" if optimism > 0 else "pessimistic"
            problems.append(f"{port} {kind} against {clock}: model {model[key]:.1f} ps, "
                            f"flat {expected[key]:.1f} ps, {side} by {abs(difference):.1f} ps")
    return problems, deviations, expected


def summary(model, insertion):
    rows = {}
    for (port, clock, kind), value in model.items():
        low, high = rows.get((clock, kind), (value, value))
        rows[(clock, kind)] = (min(low, value), max(high, value))
    for (clock, kind), (low, high) in sorted(rows.items()):
        count = sum(1 for key in model if key[1] == clock and key[2] == kind)
        print(f"  {clock:9s} {kind:6s} {count:5d} arcs, {low:8.1f} to {high:8.1f} ps")
    for (port, kind), value in sorted(insertion.items()):
        print(f"  {port:9s} {kind} {value:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints the model was written from")
    parser.add_argument("--corner", required=True, choices=["ss", "tt", "ff"])
    parser.add_argument("--top", default="egress_shaper")
    parser.add_argument("--load", type=float, default=0.0, help="output load in fF")
    parser.add_argument("--tolerance", type=float, default=DEFAULT_TOLERANCE_PS)
    parser.add_argument("--pessimism", type=float, default=DEFAULT_PESSIMISM_PS)
    parser.add_argument("--work", required=True)
    # OpenSTA passes no clock edge through a clock gate whose test enable is
    # held at 1, which leaves the gated registers untimed in shift mode. A
    # port named here keeps no constant in the flat reference and is not
    # compared.
    parser.add_argument("--free", action="append", default=[], metavar="PORT")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    name = os.path.basename(args.liberty)
    try:
        if not os.path.isfile(args.liberty):
            raise InputError(f"cannot read {args.liberty}")
        ports, model, insertion = model_timing(args.liberty, args.load)
        through = sorted(key for key in model if key[2] == "through_late")
        flat, flat_ports, derates = flat_timing(args, args.work, through)
        derated = {key: value * derates.get(key[2].replace("through_", ""), 1.0) for key, value in model.items()}
        problems, deviations, expected = compare(ports, derated, flat, flat_ports, args.tolerance, args.pessimism)
        if not deviations:
            raise InputError("no port timing to compare")
    except (InputError, ValueError, IndexError, KeyError) as error:
        print(f"liberty timing: FAIL, {name} could not be checked: {error}")
        sys.exit(2)

    with open(os.path.join(args.work, "compare.tsv"), "w") as handle:
        handle.write("port\tclock\tfigure\tmodel_ps\tflat_ps\tdifference_ps\n")
        for _, (port, clock, kind), difference, model_value, flat_value in sorted(deviations, key=lambda row: row[1]):
            handle.write(f"{port}\t{clock}\t{kind}\t{model_value:.2f}\t{flat_value:.2f}\t{difference:+.2f}\n")
    worst = max(deviations)
    print(f"{name}: {len(deviations)} port figures compared with flat timing at {args.corner}, "
          f"load {args.load:g} fF; largest difference {worst[2]:+.2f} ps ({worst[1][0]} {worst[1][2]} "
          f"against {worst[1][1]})")
    summary(model, insertion)
    if problems:
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        if len(problems) > 20:
            print(f"FAIL and {len(problems) - 20} more")
        print(f"liberty timing: FAIL, {len(problems)} figures of {name} are over {args.tolerance:g} ps optimistic "
              f"or {args.pessimism:g} ps pessimistic against flat timing, or are missing on one side")
        sys.exit(1)
    print(f"liberty timing: PASS, every port figure of {name} is at most {args.tolerance:g} ps optimistic "
          f"and {args.pessimism:g} ps pessimistic against flat timing")


if __name__ == "__main__":
    main()
