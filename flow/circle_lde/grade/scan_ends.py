#!/usr/bin/env python3
"""Scan chains of the 1.2 GHz grade: the released plan, each chain run between scan ports that are already placed."""

import argparse
import importlib.util
import math
import os
import sys


def released_planner():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "lib", "scan_order.py")
    spec = importlib.util.spec_from_file_location("scan_order", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


scan_order = released_planner()


def read_pins(path, chains):
    pins = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, x, y = line.split()
            port, _, index = name.rstrip("]").partition("[")
            pins[(port, int(index))] = (float(x), float(y))
    missing = [f"{port}[{index}]" for index in range(chains) for port in ("scan_in", "scan_out")
               if (port, index) not in pins]
    if missing:
        sys.exit(f"scan_ends: no position for {' '.join(missing)}")
    return [(pins[("scan_in", index)], pins[("scan_out", index)]) for index in range(chains)]


def read_makeup(path, chains):
    """Flop count of each chain in a chain file, and whether it holds flops off the main clock."""
    counts = [0] * chains
    lockups = [False] * chains
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            number, _, kind, _, _ = line.rstrip("\n").split("\t")
            if kind == "flop":
                counts[int(number)] += 1
            elif kind == "lockup":
                lockups[int(number)] = True
    return list(zip(counts, lockups))


def reach(pin, flop):
    return abs(pin[0] - flop["x"]) + abs(pin[1] - flop["y"])


def ends(chain, main_clock, pin_in, pin_out):
    """First and last element of a chain for a pair of ports, and their distance to the ports."""
    # A chain with flops off the main clock must start on them and end on the main clock, so that it crosses
    # once, through a lockup latch on the other clock, and its scan_out is timed from a core flop.
    others = [element for element in chain if element.clock != main_clock]
    body = [element for element in chain if element.clock == main_clock]
    first = min(others or body, key=lambda element: reach(pin_in, element.flops[0]))
    # Where one flop is nearest to both ports, scan_in takes it and scan_out the next nearest
    finishes = [element for element in body if element is not first]
    last = min(finishes, key=lambda element: reach(pin_out, element.flops[-1]))
    return first, last, reach(pin_in, first.flops[0]) + reach(pin_out, last.flops[-1])


def assignment(cost):
    """Column for each row at least total cost (Hungarian method)."""
    size = len(cost)
    row_price = [0.0] * (size + 1)
    column_price = [0.0] * (size + 1)
    owner = [0] * (size + 1)
    way = [0] * (size + 1)
    for row in range(1, size + 1):
        owner[0] = row
        column = 0
        least = [math.inf] * (size + 1)
        used = [False] * (size + 1)
        while owner[column]:
            used[column] = True
            current = owner[column]
            delta = math.inf
            for other in range(1, size + 1):
                if used[other]:
                    continue
                reduced = cost[current - 1][other - 1] - row_price[current] - column_price[other]
                if reduced < least[other]:
                    least[other] = reduced
                    way[other] = column
                if least[other] < delta:
                    delta = least[other]
                    next_column = other
            for other in range(size + 1):
                if used[other]:
                    row_price[owner[other]] += delta
                    column_price[other] -= delta
                else:
                    least[other] -= delta
            column = next_column
        while column:
            owner[column] = owner[way[column]]
            column = way[column]
    result = [0] * size
    for column in range(1, size + 1):
        result[owner[column] - 1] = column - 1
    return result


def oriented(run, before, after):
    if not run:
        return run
    backward = run[::-1]
    forward_cost = scan_order.distance(before, run[0]) + scan_order.distance(run[-1], after)
    backward_cost = scan_order.distance(before, backward[0]) + scan_order.distance(backward[-1], after)
    return run if forward_cost <= backward_cost else backward


def path_between(chain, main_clock, first, last):
    """The planned order, reopened so that it starts on first and ends on last."""
    head = [element for element in chain if element.clock != main_clock and element is not first]
    body = [element for element in chain
            if element.clock == main_clock and element is not first and element is not last]
    if first.clock != main_clock:
        head = scan_order.untangle([first] + head)
        anchor = head[-1]
    else:
        head = [first]
        anchor = first
    # The anchor is held as the path's fixed start, so 2-opt never mixes the body into the other clock's flops
    body = scan_order.untangle([anchor] + oriented(body, anchor, last) + [last])[1:]
    return head + body


def checked(rows, main_clock, first, last, number):
    flops = [row for row in rows if row[0] == "flop"]
    if flops[0][1] != first.flops[0]["name"] or flops[-1][1] != last.flops[-1]["name"]:
        sys.exit(f"scan_ends: chain {number} lost its end flops")
    if flops[-1][1].rpartition("/")[2].startswith("first_stage"):
        sys.exit(f"scan_ends: chain {number} ends on a synchronizer's first stage")
    for previous, current in zip(flops, flops[1:]):
        if previous[2] == main_clock and current[2] != main_clock:
            sys.exit(f"scan_ends: chain {number} passes from {main_clock} to {current[2]} at {current[1]}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flops", help="table of name, clock root, x and y in um")
    parser.add_argument("pins", help="table of scan port, x and y in um")
    parser.add_argument("chain_file")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--reference", help="chain file whose flop count and lockup latch each port pair keeps")
    arguments = parser.parse_args()

    flops = scan_order.read_flops(arguments.flops)
    flop_at = {flop["name"]: flop for flop in flops}
    positions = {flop["name"]: (flop["x"], flop["y"]) for flop in flops}
    pins = read_pins(arguments.pins, arguments.chains)
    elements = scan_order.group_synchronizers(flops)
    main_clock = scan_order.main_clock(elements)
    planned = scan_order.plan(elements, arguments.chains)

    # Chains to port pairs
    # With a reference, a chain may take only a port pair whose reference chain has its flop count and its lockup
    # latch, so that the tester sees the same chain lengths on the same ports and the APB flops stay on their chain.
    choices = [[ends(chain, main_clock, pin_in, pin_out) for pin_in, pin_out in pins] for chain in planned]
    barred = 1e9
    costs = [[choice[2] for choice in row] for row in choices]
    if arguments.reference:
        makeup = read_makeup(arguments.reference, arguments.chains)
        for plan_index, chain in enumerate(planned):
            flop_count = sum(len(element.flops) for element in chain)
            crosses = any(element.clock != main_clock for element in chain)
            for number in range(arguments.chains):
                if makeup[number] != (flop_count, crosses):
                    costs[plan_index][number] = barred
    ports_of = assignment(costs)
    if any(costs[plan_index][number] >= barred for plan_index, number in enumerate(ports_of)):
        sys.exit("scan_ends: the planned chains do not match the reference chains' lengths and lockup latches")
    chains = [None] * arguments.chains
    for plan_index, number in enumerate(ports_of):
        first, last, _ = choices[plan_index][number]
        path = path_between(planned[plan_index], main_clock, first, last)
        chains[number] = checked(scan_order.with_lockups(path), main_clock, first, last, number)

    with open(arguments.chain_file, "w") as stream:
        stream.write("# chain\tposition\tkind\tinstance\tclock\n")
        for number, rows in enumerate(chains):
            lockups = 0
            for position, (kind, name, clock) in enumerate(rows):
                if kind == "lockup":
                    name = f"scan_lockup_{number}_{lockups}"
                    lockups += 1
                stream.write(f"{number}\t{position}\t{kind}\t{name}\t{clock}\n")

    for number, rows in enumerate(chains):
        names = [row[1] for row in rows if row[0] == "flop"]
        pin_in, pin_out = pins[number]
        lockups = sum(1 for row in rows if row[0] == "lockup")
        print(f"scan chain {number:2d}: {len(names)} flops, {lockups} lockup latches, "
              f"{scan_order.hop_length(rows, positions):.0f} um between flops, "
              f"{reach(pin_in, flop_at[names[0]]):.1f} um from scan_in, "
              f"{reach(pin_out, flop_at[names[-1]]):.1f} um to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
