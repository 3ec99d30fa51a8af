#!/usr/bin/env python3
# usage: scan_reorder.py ARRIVALS ORDER
# ARRIVALS: chain position domain instance x_um y_um arrival_ps clock_nets,
#   one flop a line; clock_nets lists the nets above the flop's clock pin
#   from its own net up to the root, each as name=arrival_ps at its driver
# ORDER: chain position domain instance, the new order
#
# Each chain keeps its flops, its first and its last. The others are taken by
# the clock net at their pin: the flops of one net in a walk to the nearest,
# and then on to the net that costs least, in wire from the last flop to its
# nearest flop and in the hold need of that hop. The hold need of a hop is
# the capture flop's arrival less the launch flop's, plus the derates on the
# part of the tree that the two don't share: DERATE_SHARE of the latency of
# each below their deepest common net. Up to LEVEL_PS of need is free.
#
# The summary gives, for the placed order and the new one, the hops by the
# level of their deepest common net above the capture flop's own net (0: the
# same net), the hops over LEVEL_PS of need, and the wire.
import argparse
import math
import sys

# a ps of hold need over the free level costs as much as this many um of wire
UPHILL_COST = 8
# hold need taken as free: the fast corner's clock-to-Q less hold time,
# uncertainty and margin leaves about 12 ps, of which half is kept in hand
LEVEL_PS = 6.0
# the early and late derates differ by this share of a latency each way
DERATE_SHARE = 0.05
# levels of the common net shown in the summary; the last counts the rest
LEVELS = 6


class Flop:
    __slots__ = ("position", "domain", "name", "x", "y", "arrival", "nets", "index")

    def __init__(self, position, domain, name, x, y, arrival, nets):
        self.position = position
        self.domain = domain
        self.name = name
        self.x = x
        self.y = y
        self.arrival = arrival
        self.nets = nets
        self.index = {net: level for level, (net, _) in enumerate(nets)}


def read_chains(path):
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"scan reorder: {path}:{number}: expected 8 fields, got {len(fields)}")
            try:
                chain, position = int(fields[0]), int(fields[1])
                x, y, arrival = float(fields[4]), float(fields[5]), float(fields[6])
                nets = []
                for step in fields[7].split(","):
                    name, _, time = step.rpartition("=")
                    if not name:
                        raise ValueError(f"clock net step {step!r} has no name")
                    nets.append((name, float(time)))
            except ValueError as error:
                sys.exit(f"scan reorder: {path}:{number}: {error}")
            if not nets or any(math.isnan(time) for _, time in nets):
                sys.exit(f"scan reorder: {path}:{number}: a clock net without an arrival")
            chains.setdefault(chain, []).append(Flop(position, fields[2], fields[3], x, y, arrival, nets))
    for chain, flops in chains.items():
        flops.sort(key=lambda flop: flop.position)
        if [flop.position for flop in flops] != list(range(len(flops))):
            sys.exit(f"scan reorder: chain {chain} has gaps in its positions")
    return chains


def hop(launch, capture):
    """Level of the deepest common net above the capture flop's net, and the hold need."""
    for level, (net, time) in enumerate(capture.nets):
        if net in launch.index:
            uncommon = (launch.arrival - time) + (capture.arrival - time)
            return level, capture.arrival - launch.arrival + DERATE_SHARE * max(0.0, uncommon)
    # no common net: the whole tree of each
    uncommon = launch.arrival + capture.arrival
    return len(capture.nets), capture.arrival - launch.arrival + DERATE_SHARE * uncommon


def distance(a, b):
    return abs(a.x - b.x) + abs(a.y - b.y)


def reorder(flops):
    if len(flops) < 4:
        return list(flops)
    first, middle, last = flops[0], flops[1:-1], flops[-1]
    groups = {}
    for flop in middle:
        groups.setdefault(flop.nets[0][0], []).append(flop)
    order = [first]
    current = first
    while groups:
        net = current.nets[0][0]
        if net not in groups:
            best = None
            best_cost = math.inf
            for name, members in groups.items():
                _, need = hop(current, members[0])
                nearest = min(distance(current, flop) for flop in members)
                cost = nearest + UPHILL_COST * max(0.0, need - LEVEL_PS)
                if cost < best_cost:
                    best_cost = cost
                    best = name
            net = best
        members = groups[net]
        following = min(members, key=lambda flop: distance(current, flop))
        members.remove(following)
        if not members:
            del groups[net]
        order.append(following)
        current = following
    order.append(last)
    return order


def summary(flops):
    levels = [0] * (LEVELS + 1)
    over = 0
    wire = 0.0
    for launch, capture in zip(flops, flops[1:]):
        level, need = hop(launch, capture)
        levels[min(level, LEVELS)] += 1
        if need > LEVEL_PS:
            over += 1
        wire += distance(launch, capture)
    return levels, over, wire


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    parser.add_argument("order")
    args = parser.parse_args()

    chains = read_chains(args.arrivals)
    placed_total = ([0] * (LEVELS + 1), 0, 0.0)
    ordered_total = ([0] * (LEVELS + 1), 0, 0.0)

    def add(total, part):
        return ([a + b for a, b in zip(total[0], part[0])], total[1] + part[1], total[2] + part[2])

    with open(args.order, "w") as file:
        file.write("# chain position domain instance\n")
        for chain in sorted(chains):
            placed = chains[chain]
            ordered = reorder(placed)
            if sorted(flop.name for flop in ordered) != sorted(flop.name for flop in placed):
                sys.exit(f"scan reorder: chain {chain} lost or gained flops")
            if ordered[0] is not placed[0] or ordered[-1] is not placed[-1]:
                sys.exit(f"scan reorder: chain {chain} changed its ends")
            for position, flop in enumerate(ordered):
                file.write(f"{chain} {position} {flop.domain} {flop.name}\n")
            placed_total = add(placed_total, summary(placed))
            ordered_total = add(ordered_total, summary(ordered))
    heading = " ".join(f"L{level}" for level in range(LEVELS)) + f" L{LEVELS}+"
    for label, (levels, over, wire) in (("placed order", placed_total), ("new order", ordered_total)):
        print(f"scan reorder, {label}: hops by level of the common clock net ({heading}): "
              f"{' '.join(str(count) for count in levels)}; {over} hops over {LEVEL_PS:g} ps of hold need; "
              f"{wire:.0f} um")


if __name__ == "__main__":
    main()
