#!/usr/bin/env python3
"""Hold slack and clock arrivals of the flow's timer against the sign-off command's, endpoint by endpoint.

usage: hold_correlation.py --signoff SIGNOFF_TIMING_DIR [--near PS] [--json OUT] PAIR...

PAIR is LABEL:MODE:CORNER:TABLE[:SINKS], where TABLE and SINKS are the
endpoint table and the arrival table of scripts/hold_parts.tcl for one mode
and corner, and SIGNOFF_TIMING_DIR holds the sign-off command's MODE/CORNER/
sta.tsv (its timing folder). The difference is the flow's figure less the
sign-off command's, so a positive slack difference is where the flow is the
more hopeful; a hold margin has to cover it. The statistics are taken over
the endpoints that both report, and again over those with sign-off slack
under --near ps. An endpoint or a clock pin that one side has and the other
has not is counted and listed in the JSON; a file that can't be read, an
unparsed line, or a pair with no common endpoint fails the run.
"""

import argparse
import json
import math
import sys


class InputError(Exception):
    pass


def read_signoff(path):
    """{endpoint: worst hold slack in ps}, {clock pin: arrival in ps}."""
    slacks = {}
    sinks = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(str(error)) from error
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
                    value = float(fields[4]) * 1000.0
                    end = fields[5]
                    slacks[end] = min(value, slacks.get(end, math.inf))
                elif fields[0] == "sink":
                    sinks[fields[2]] = float(fields[3]) * 1000.0
            except (IndexError, ValueError) as error:
                raise InputError(f"{path}:{number}: {error}") from error
    if not slacks:
        raise InputError(f"{path}: no hold slack lines")
    return slacks, sinks


def read_table(path):
    slacks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# ") or not lines[1].startswith("class\t"):
        raise InputError(f"{path}: not a hold parts table")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 15:
            raise InputError(f"{path}:{number}: {len(fields)} fields")
        try:
            slacks[fields[1]] = (float(fields[5]), fields[0])
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}") from error
    return slacks


def read_sinks(path):
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                sinks[fields[1]] = float(fields[2])
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}") from error
    if not sinks:
        raise InputError(f"{path}: no clock pin")
    return sinks


def stats(values):
    if not values:
        return {"count": 0}
    ordered = sorted(values)
    count = len(ordered)
    mean = sum(ordered) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in ordered) / count)

    def share(fraction):
        return ordered[min(count - 1, int(fraction * count))]

    return {"count": count, "mean": mean, "sd": deviation, "min": ordered[0], "p01": share(0.01),
            "p50": share(0.5), "p99": share(0.99), "p999": share(0.999), "max": ordered[-1]}


def line(label, figures):
    if not figures["count"]:
        return f"{label:<44} none"
    return (f"{label:<44} {figures['count']:>6} {figures['mean']:>+7.2f} {figures['sd']:>6.2f} "
            f"{figures['min']:>+7.2f} {figures['p01']:>+7.2f} {figures['p99']:>+7.2f} {figures['p999']:>+7.2f} "
            f"{figures['max']:>+7.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--near", type=float, default=30.0)
    parser.add_argument("--json")
    parser.add_argument("pairs", nargs="+")
    args = parser.parse_args()
    report = []
    try:
        print(f"{'flow less sign-off, ps':<44} {'count':>6} {'mean':>7} {'sd':>6} {'min':>7} {'p1':>7} "
              f"{'p99':>7} {'p99.9':>7} {'max':>7}")
        for pair in args.pairs:
            parts = pair.split(":")
            if len(parts) not in (4, 5):
                raise InputError(f"{pair}: not LABEL:MODE:CORNER:TABLE[:SINKS]")
            label, mode, corner, table = parts[:4]
            signoff_slacks, signoff_sinks = read_signoff(f"{args.signoff}/{mode}/{corner.upper()}/sta.tsv")
            flow = read_table(table)
            common = [end for end in flow if end in signoff_slacks]
            if not common:
                raise InputError(f"{pair}: no endpoint in common with sign-off")
            every = [flow[end][0] - signoff_slacks[end] for end in common]
            near = [flow[end][0] - signoff_slacks[end] for end in common if signoff_slacks[end] < args.near]
            entry = {"label": label, "mode": mode, "corner": corner, "all": stats(every),
                     f"near_{args.near:g}": stats(near),
                     "flow_only": sorted(end for end in flow if end not in signoff_slacks)[:50],
                     "flow_only_count": sum(1 for end in flow if end not in signoff_slacks),
                     "signoff_only_count": sum(1 for end in signoff_slacks if end not in flow),
                     "signoff_only": sorted(end for end in signoff_slacks if end not in flow)[:50]}
            by_class = {}
            for end in common:
                if signoff_slacks[end] < args.near:
                    by_class.setdefault(flow[end][1], []).append(flow[end][0] - signoff_slacks[end])
            entry["near_by_class"] = {name: stats(values) for name, values in sorted(by_class.items())}
            # the worst optimism among the ends near the margin
            worst = sorted(((flow[end][0] - signoff_slacks[end], end) for end in common
                            if signoff_slacks[end] < args.near), reverse=True)[:10]
            entry["most_hopeful"] = [{"end": end, "difference": value, "signoff": signoff_slacks[end],
                                      "flow": flow[end][0]} for value, end in worst]
            print(line(f"{label} {mode} {corner} slack, all", entry["all"]))
            print(line(f"{label} {mode} {corner} slack, sign-off < {args.near:g}", entry[f"near_{args.near:g}"]))
            for name, figures in entry["near_by_class"].items():
                print(line(f"    {name}", figures))
            if entry["flow_only_count"] or entry["signoff_only_count"]:
                print(f"    endpoints only in the flow: {entry['flow_only_count']}, "
                      f"only in sign-off: {entry['signoff_only_count']}")
            if len(parts) == 5:
                flow_sinks = read_sinks(parts[4])
                shared = [pin for pin in flow_sinks if pin in signoff_sinks]
                if not shared:
                    raise InputError(f"{pair}: no clock pin in common with sign-off")
                entry["arrival"] = stats([flow_sinks[pin] - signoff_sinks[pin] for pin in shared])
                entry["arrival_pins_only_flow"] = sum(1 for pin in flow_sinks if pin not in signoff_sinks)
                entry["arrival_pins_only_signoff"] = sum(1 for pin in signoff_sinks if pin not in flow_sinks)
                print(line(f"{label} {mode} {corner} clock arrival", entry["arrival"]))
            report.append(entry)
    except (OSError, InputError) as error:
        print(f"hold correlation: ERROR {error}", file=sys.stderr)
        return 2
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
