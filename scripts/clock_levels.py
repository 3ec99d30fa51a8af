import csv
import os
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LOW_LAYERS = ["M2", "M3", "M4"]
KINDS = ["trunk", "gate_input", "gated_trunk", "sram", "gated_leaf", "ungated_leaf"]
NUMBERS = ["level", "fanout", "span_um", "length_um", "input_ps", "output_ps", "sink_mean_ps",
           "sink_max_ps", "stage_mean_ps", "stage_max_ps"] + [layer + "_um" for layer in LAYERS]

# limits of the specification, section Clock trees
WINDOW_EARLY = -40.0
WINDOW_LATE = 20.0


def fail(message):
    print(f"clock levels: ERROR {message}")
    sys.exit(2)


def read_table(path, numbers, texts):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = list(reader)
    missing = [column for column in numbers + texts if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    if not rows:
        fail(f"{path} has no rows")
    for row in rows:
        for column in numbers:
            try:
                row[column] = float(row[column])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: no number in column {column} of {row}")
    return rows


def low_share(row):
    total = sum(row[layer + "_um"] for layer in LAYERS)
    low = sum(row[layer + "_um"] for layer in LOW_LAYERS)
    return low / total if total > 0 else 0.0


def register_spread(sinks):
    registers = [row for row in sinks if row["kind"] == "register"]
    if not registers:
        fail("no register among the sinks")
    mean = sum(row["arrival_ps"] for row in registers) / len(registers)
    offsets = [row["arrival_ps"] - mean for row in registers]
    heads = defaultdict(list)
    for row in registers:
        heads[row["head"]].append(row["arrival_ps"])
    branches = [sum(values) / len(values) - mean for values in heads.values()]
    leads = [mean - row["arrival_ps"] for row in sinks if row["kind"] == "sram"]
    outside = sum(1 for offset in offsets if offset < WINDOW_EARLY or offset > WINDOW_LATE)
    return {
        "registers": len(registers), "mean": mean, "early": min(offsets), "late": max(offsets),
        "skew": max(offsets) - min(offsets), "outside": outside, "branches": len(branches),
        "branch_early": min(branches), "branch_late": max(branches),
        "lead_low": min(leads) if leads else float("nan"), "lead_high": max(leads) if leads else float("nan"),
    }


def summary(pairs):
    stage = [after["stage_mean_ps"] - before["stage_mean_ps"] for before, after in pairs]
    stage_max = [after["stage_max_ps"] - before["stage_max_ps"] for before, after in pairs]
    arrival = [after["sink_mean_ps"] - before["sink_mean_ps"] for before, after in pairs]
    arrival_max = [after["sink_max_ps"] - before["sink_max_ps"] for before, after in pairs]
    moved = [after for before, after in pairs if low_share(before) <= 0.5 < low_share(after)]
    rules = sum(1 for before, after in pairs if after["rule"] != "-")
    lengths = {}
    for side in (0, 1):
        for layer in LAYERS:
            lengths[side, layer] = sum(pair[side][layer + "_um"] for pair in pairs)
    return {
        "nets": len(pairs), "rules": rules, "moved": len(moved),
        "moved_length": sum(row["length_um"] for row in moved),
        "stage_mean": sum(stage) / len(stage), "stage_min": min(stage_max), "stage_max": max(stage_max),
        "arrival_mean": sum(arrival) / len(arrival), "arrival_max": max(arrival_max),
        "lengths": lengths,
    }


def print_delays(title, groups):
    print(title)
    print(f"{'':14} {'nets':>5} {'rule':>5} {'stage mean':>11} {'stage min':>10} {'stage max':>10} "
          f"{'sink mean':>10} {'sink max':>9} {'to M2-M4':>9} {'their um':>9}")
    for name, pairs in groups:
        if not pairs:
            continue
        figures = summary(pairs)
        print(f"{name:14} {figures['nets']:5d} {figures['rules']:5d} {figures['stage_mean']:+11.1f} "
              f"{figures['stage_min']:+10.1f} "
              f"{figures['stage_max']:+10.1f} {figures['arrival_mean']:+10.1f} {figures['arrival_max']:+9.1f} "
              f"{figures['moved']:9d} {figures['moved_length']:9.1f}")
    print()


def print_lengths(title, groups):
    print(title)
    print(f"{'':14} {'route':8}" + "".join(f"{layer:>9}" for layer in LAYERS) + f"{'total':>10}{'M2-M4':>7}")
    for name, pairs in groups:
        if not pairs:
            continue
        lengths = summary(pairs)["lengths"]
        for side, route in ((0, "first"), (1, "second")):
            values = [lengths[side, layer] for layer in LAYERS]
            total = sum(values)
            low = sum(lengths[side, layer] for layer in LOW_LAYERS)
            share = 100.0 * low / total if total > 0 else 0.0
            label = name if side == 0 else ""
            print(f"{label:14} {route:8}" + "".join(f"{value:9.1f}" for value in values)
                  + f"{total:10.1f}{share:6.1f}%")
    print()


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_levels.py GLOBAL_TABLE DETAILED_TABLE")
    tables = sys.argv[1:]
    nets = [read_table(path, NUMBERS, ["net", "kind", "parent", "driver_cell", "rule"]) for path in tables]
    sinks = [read_table(os.path.splitext(path)[0] + "_sinks.tsv", ["arrival_ps"], ["kind", "net", "head"])
             for path in tables]

    # join by net name
    before = {row["net"]: row for row in nets[0]}
    after = {row["net"]: row for row in nets[1]}
    common = sorted(set(before) & set(after))
    if not common:
        fail("the two tables share no net")
    pairs = [(before[name], after[name]) for name in common]
    changed = sum(1 for old, new in pairs if old["driver_cell"] != new["driver_cell"] or old["level"] != new["level"])
    print(f"{tables[0]} against {tables[1]}: {len(common)} nets in both, {len(before) - len(common)} only in the "
          f"first, {len(after) - len(common)} only in the second, {changed} with another driver cell or level")
    print("Changes are the second table's figures minus the first's, in ps, and lengths are in um. 'to M2-M4'")
    print("counts the nets with at most half of their wire on M2 to M4 in the first table and more than half")
    print("in the second, and 'their um' is their length in the second. Stage mean is the change in the")
    print("mean stage delay over the sinks, stage min and max the least and largest change in the latest.")
    print()

    levels = sorted({int(old["level"]) for old, new in pairs})
    by_level = [(f"level {level}", [pair for pair in pairs if int(pair[0]["level"]) == level]) for level in levels]
    by_kind = [(kind, [pair for pair in pairs if pair[0]["kind"] == kind]) for kind in KINDS]
    others = sorted({pair[0]["kind"] for pair in pairs} - set(KINDS))
    by_kind += [(kind, [pair for pair in pairs if pair[0]["kind"] == kind]) for kind in others]
    by_kind.append(("all", pairs))
    print_delays("stage delay and sink arrival by level", by_level)
    print_delays("stage delay and sink arrival by kind", by_kind)
    print_lengths("wire length by level", by_level)
    print_lengths("wire length by kind", by_kind)

    print("registers against their mean at ss")
    print(f"{'route':8} {'registers':>9} {'mean':>7} {'earliest':>9} {'latest':>7} {'skew':>6} {'outside':>8} "
          f"{'branches':>9} {'earliest':>9} {'latest':>7} {'sram lead':>14}")
    for route, rows in zip(("first", "second"), sinks):
        spread = register_spread(rows)
        print(f"{route:8} {spread['registers']:9d} {spread['mean']:7.1f} {spread['early']:+9.1f} "
              f"{spread['late']:+7.1f} {spread['skew']:6.1f} {spread['outside']:8d} {spread['branches']:9d} "
              f"{spread['branch_early']:+9.1f} {spread['branch_late']:+7.1f} "
              f"{spread['lead_low']:6.1f} to {spread['lead_high']:4.1f}")

    # The nets that took the SRAM clock buffers carry the wire to them, which
    # slows every branch below them.
    print()
    print("registers below a net that feeds an SRAM clock buffer in either table, and the rest, against the")
    print("register mean")
    print(f"{'route':8} {'below':>6} {'mean':>7} {'earliest':>9} {'latest':>7} {'outside':>8} "
          f"{'rest':>6} {'mean':>7} {'earliest':>9} {'latest':>7} {'outside':>8}")
    hosts = {row["parent"] for table in nets for row in table if row["kind"] == "sram"}
    for route, table, rows in zip(("first", "second"), nets, sinks):
        parents = {row["net"]: row["parent"] for row in table}
        below = {}

        def is_below(name):
            if name not in below:
                below[name] = name in hosts or (parents.get(name, "-") != "-" and is_below(parents[name]))
            return below[name]

        registers = [row for row in rows if row["kind"] == "register"]
        mean = sum(row["arrival_ps"] for row in registers) / len(registers)
        line = f"{route:8}"
        for group in (True, False):
            offsets = [row["arrival_ps"] - mean for row in registers if is_below(row["net"]) == group]
            if not offsets:
                line += f" {0:6d} {'-':>7} {'-':>9} {'-':>7} {'-':>8}"
                continue
            outside = sum(1 for offset in offsets if offset < WINDOW_EARLY or offset > WINDOW_LATE)
            line += (f" {len(offsets):6d} {sum(offsets) / len(offsets):+7.1f} {min(offsets):+9.1f} "
                     f"{max(offsets):+7.1f} {outside:8d}")
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
