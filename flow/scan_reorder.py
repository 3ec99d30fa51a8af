#!/usr/bin/env python3
# usage: scan_reorder.py ARRIVALS ORDER
# ARRIVALS: chain position domain instance x_um y_um arrival_ps, one flop a line
# ORDER: chain position domain instance, the new order
import argparse
import math
import sys

# a step to a later clock costs as much wire as this many um a ps
UPHILL_COST = 8
# a step up to this many ps later is taken as level
LEVEL_PS = 3.0
# candidates: the next flops of the placed order not yet taken
LOOKAHEAD = 64


def read_chains(path):
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"scan reorder: {path}:{number}: expected 7 fields, got {len(fields)}")
            chain, position, domain, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
            x, y, arrival = float(fields[4]), float(fields[5]), float(fields[6])
            chains.setdefault(chain, []).append((position, domain, name, x, y, arrival))
    for chain, flops in chains.items():
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            sys.exit(f"scan reorder: chain {chain} has gaps in its positions")
    return chains


def reorder(flops):
    if len(flops) < 4:
        return list(flops)
    first, middle, last = flops[0], list(flops[1:-1]), flops[-1]
    taken = [False] * len(middle)
    order = [first]
    current = first
    head = 0
    for _ in range(len(middle)):
        while taken[head]:
            head += 1
        best = None
        best_cost = math.inf
        seen = 0
        index = head
        while index < len(middle) and seen < LOOKAHEAD:
            if not taken[index]:
                seen += 1
                flop = middle[index]
                distance = abs(flop[3] - current[3]) + abs(flop[4] - current[4])
                uphill = max(0.0, flop[5] - current[5] - LEVEL_PS)
                cost = distance + UPHILL_COST * uphill
                if cost < best_cost:
                    best_cost = cost
                    best = index
            index += 1
        taken[best] = True
        current = middle[best]
        order.append(current)
    order.append(last)
    return order


def summary(flops):
    wire = sum(abs(b[3] - a[3]) + abs(b[4] - a[4]) for a, b in zip(flops, flops[1:]))
    uphill = [b[5] - a[5] for a, b in zip(flops, flops[1:]) if b[5] - a[5] > LEVEL_PS]
    return wire, len(uphill), sum(uphill)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    parser.add_argument("order")
    args = parser.parse_args()

    chains = read_chains(args.arrivals)
    totals = [0.0, 0, 0.0, 0.0, 0, 0.0]
    with open(args.order, "w") as file:
        file.write("# chain position domain instance\n")
        for chain in sorted(chains):
            placed = chains[chain]
            ordered = reorder(placed)
            if sorted(flop[2] for flop in ordered) != sorted(flop[2] for flop in placed):
                sys.exit(f"scan reorder: chain {chain} lost or gained flops")
            for position, flop in enumerate(ordered):
                file.write(f"{chain} {position} {flop[1]} {flop[2]}\n")
            for offset, value in enumerate(summary(placed) + summary(ordered)):
                totals[offset] += value
    print("scan reorder, all chains: placed order %.0f um, %d steps to a later clock (%.0f ps in all); "
          "new order %.0f um, %d steps (%.0f ps)" % tuple(totals))


if __name__ == "__main__":
    main()
