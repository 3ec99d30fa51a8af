#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

PENDING_KEYS = ("router_violations", "unrouted_nets")

VIOLATION = re.compile(r"violation type: (\S.*)")
SOURCES = re.compile(r"\tsrcs:((?: \S+)*) *")
NUMBER = r" *(-?[0-9]+(?:\.[0-9]+)?) *"
BOX = re.compile(rf"\tbbox = \({NUMBER},{NUMBER}\) - \({NUMBER},{NUMBER}\) on Layer (\S+)")
ROUTER_COUNT = re.compile(r"Number of violations = ([0-9]+)\.")
SECTION = re.compile(r"NETS ([0-9]+) ;")
CONNECTION = re.compile(r"\( *(\S+) +(\S+) *\)")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SUPPLY = {"POWER", "GROUND"}


class InputError(Exception):
    pass


def read_violations(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    with open(path) as report:
        lines = report.read().splitlines()
    violations = []
    for start in range(0, len(lines), 3):
        entry = lines[start:start + 3]
        kind = VIOLATION.fullmatch(entry[0])
        sources = SOURCES.fullmatch(entry[1]) if len(entry) > 1 else None
        box = BOX.fullmatch(entry[2]) if len(entry) > 2 else None
        if not (kind and sources and box):
            raise InputError(f"{path}, line {start + 1}: not a violation entry: {entry[0]!r}")
        violations.append({
            "kind": kind.group(1),
            "layer": box.group(5),
            "sources": sources.group(1).split(),
            "box": tuple(float(box.group(index)) for index in range(1, 5)),
        })
    return violations


# the last count that the router printed, that of its final check
def router_count(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    with open(path) as log:
        counts = ROUTER_COUNT.findall(log.read())
    if not counts:
        raise InputError(f"{path} holds no violation count of the router")
    return int(counts[-1])


def net_statement(name, body):
    head, _, rest = body.partition(" + ")
    pins = CONNECTION.findall(head)
    if head.count("(") != len(pins) or any(component == "*" for component, _ in pins):
        raise InputError(f"net {name}: cannot read its connections")
    words = ("+ " + rest).split() if rest else []
    use = None
    wired = False
    for index, word in enumerate(words[:-1]):
        if word != "+":
            continue
        if words[index + 1] == "USE" and index + 2 < len(words):
            use = words[index + 2]
        wired = wired or words[index + 1] in WIRING
    return {"pins": len(pins), "use": use, "wired": wired}


# signal nets of two or more pins without any wire; supply nets aside
def unrouted_nets(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    declared = None
    names = []
    unrouted = []
    statement = None
    with open(path) as design:
        for line in design:
            if declared is None:
                match = SECTION.fullmatch(line.strip())
                if match:
                    declared = int(match.group(1))
                continue
            stripped = line.strip()
            if statement is None:
                if stripped == "END NETS":
                    break
                if not stripped.startswith("- "):
                    raise InputError(f"{path}: unexpected line in NETS: {stripped[:80]!r}")
                statement = [stripped]
            else:
                statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)[2:-1].strip()
                statement = None
                name, _, body = text.partition(" ")
                net = net_statement(name, body)
                names.append(name)
                if net["use"] in SUPPLY or net["pins"] < 2 or net["wired"]:
                    continue
                unrouted.append((name, net["pins"]))
        else:
            raise InputError(f"{path}: " + ("no NETS section" if declared is None else "NETS is not closed"))
    if len(names) != declared:
        raise InputError(f"{path}: NETS declares {declared} nets and holds {len(names)}")
    return unrouted, len(names)


def pending_rows(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    with open(path) as pending:
        return {line.split()[0] for line in pending if line.strip() and line.split()[0] in PENDING_KEYS}


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def summary(violations):
    counts = Counter((violation["kind"], violation["layer"]) for violation in violations)
    return ", ".join(f"{count} {kind} on {layer}" for (kind, layer), count in sorted(counts.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="Fails on router violations and unrouted nets of the routed layout.")
    parser.add_argument("--layout-dir", default="build/layout")
    parser.add_argument("--drc-report", help="final check of the router, default LAYOUT_DIR/reports/5_route_drc_final.rpt")
    parser.add_argument("--log", help="log of the repair stage, default LAYOUT_DIR/5_repair.log")
    parser.add_argument("--def", dest="def_file", help="routed DEF, default LAYOUT_DIR/egress_shaper.def")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending"))
    arguments = parser.parse_args()
    layout = arguments.layout_dir
    final_report = arguments.drc_report or os.path.join(layout, "reports", "5_route_drc_final.rpt")
    log = arguments.log or os.path.join(layout, "5_repair.log")
    def_file = arguments.def_file or os.path.join(layout, "egress_shaper.def")

    # earlier route reports, shown only
    for name in ("4_3_route_drc.rpt", "4_4_eco_drc.rpt"):
        path = os.path.join(layout, "reports", name)
        earlier = read_violations(path)
        print(f"{path}: {counted(len(earlier), 'violation')} ({summary(earlier)}), shown only")

    violations = read_violations(final_report)
    logged = router_count(log)
    print(f"{final_report}: {counted(len(violations), 'violation')} ({summary(violations)})")
    print(f"{log}: the router's final check counted {logged}")
    if logged != len(violations):
        raise InputError(f"the report lists {counted(len(violations), 'violation')} and the router counted {logged}")
    for violation in violations[:10]:
        print(f"  {violation['kind']} on {violation['layer']} at ({violation['box'][0]:.3f}, {violation['box'][1]:.3f}): "
              + " ".join(violation["sources"]))

    unrouted, net_count = unrouted_nets(def_file)
    print(f"{def_file}: {counted(len(unrouted), 'net')} of {net_count} with two or more pins and no wire")
    for name, pins in unrouted[:10]:
        print(f"  unrouted net {name} ({pins} pins)")

    rows = pending_rows(arguments.pending)
    figures = {"router_violations": (len(violations), "router violation"), "unrouted_nets": (len(unrouted), "unrouted net")}
    failures = []
    listed = []
    for key, (count, noun) in figures.items():
        if count and key in rows:
            listed.append(counted(count, noun))
        elif count:
            failures.append(counted(count, noun))
        elif key in rows:
            failures.append(f"{key} is listed in {arguments.pending} and nothing fails; the row must be removed")
    if failures:
        print("routing check: FAIL, " + "; ".join(failures))
        return 1
    if listed:
        print("routing check: OPEN, " + ", ".join(listed) + f", listed in {arguments.pending}")
        return 0
    print("routing check: PASS, no router violation and no unrouted net")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"routing check: ERROR {error if isinstance(error, InputError) else repr(error)}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
