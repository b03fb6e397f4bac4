#!/usr/bin/env python3
"""Order the scan flops of a placed block into balanced chains by location."""

import argparse
import math
import sys


class Element:
    """A flop, or a synchronizer's two flops, which always stay together in stage order."""

    def __init__(self, flops):
        self.flops = flops
        self.clock = flops[0]["clock"]
        self.x = sum(flop["x"] for flop in flops) / len(flops)
        self.y = sum(flop["y"] for flop in flops) / len(flops)

    def __len__(self):
        return len(self.flops)


def read_flops(path):
    flops = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, clock, x, y = line.split()
            flops.append({"name": name, "clock": clock, "x": float(x), "y": float(y)})
    return flops


def group_synchronizers(flops):
    # A sync_cell's first stage goes straight before its second, so that its output feeds no other flop and
    # no chain ends on it.
    by_name = {flop["name"]: flop for flop in flops}
    second_stage = {}
    for flop in flops:
        parent, _, leaf = flop["name"].rpartition("/")
        if leaf.startswith("data_out"):
            second_stage[parent] = flop
    elements = []
    paired = set()
    for flop in flops:
        parent, _, leaf = flop["name"].rpartition("/")
        if leaf.startswith("first_stage") and parent in second_stage:
            partner = second_stage[parent]
            if partner["clock"] != flop["clock"]:
                sys.exit(f"scan_order: {flop['name']} and {partner['name']} are on different clocks")
            elements.append(Element([flop, partner]))
            paired.update((flop["name"], partner["name"]))
    for name, flop in by_name.items():
        if name not in paired:
            elements.append(Element([flop]))
    return elements


def serpentine(elements, upward):
    # Bands about one flop spacing tall and at least one row (0.27 um), walked in alternating x direction
    if len(elements) < 2:
        return list(elements)
    low = min(element.y for element in elements)
    high = max(element.y for element in elements)
    left = min(element.x for element in elements)
    right = max(element.x for element in elements)
    spacing = math.sqrt(max(right - left, 1.0) * max(high - low, 1.0) / len(elements))
    band_height = max(spacing, 0.27)

    def key(element):
        offset = element.y - low if upward else high - element.y
        band = int(offset / band_height)
        return (band, element.x if band % 2 == 0 else -element.x)

    return sorted(elements, key=key)


def take(elements, count):
    """The first elements of a list that hold exactly count flops, and the rest in their order."""
    taken = []
    skipped = []
    total = 0
    for index, element in enumerate(elements):
        if total == count:
            return taken, skipped + elements[index:]
        if total + len(element) <= count:
            taken.append(element)
            total += len(element)
        else:
            skipped.append(element)
    if total != count:
        sys.exit(f"scan_order: cannot take exactly {count} flops")
    return taken, skipped


def strips(elements, counts):
    remaining = sorted(elements, key=lambda element: element.x)
    result = []
    for count in counts:
        strip, remaining = take(remaining, count)
        result.append(strip)
    return result


def u_path(elements):
    # Up the west half of the strip and back down the east half, so both ends lie at the south edge
    ordered = sorted(elements, key=lambda element: element.x)
    middle = len(ordered) // 2
    return serpentine(ordered[:middle], upward=True) + serpentine(ordered[middle:], upward=False)


def distance(first, second):
    return abs(first.x - second.x) + abs(first.y - second.y)


def untangle(path):
    """2-opt on a path with fixed ends: reverse any run whose reversal shortens the path."""
    path = list(path)
    improved = True
    while improved:
        improved = False
        for start in range(len(path) - 3):
            for end in range(start + 2, len(path) - 1):
                gain = (distance(path[start], path[start + 1]) + distance(path[end], path[end + 1]) -
                        distance(path[start], path[end]) - distance(path[start + 1], path[end + 1]))
                if gain > 1e-6:
                    path[start + 1:end + 1] = reversed(path[start + 1:end + 1])
                    improved = True
    return path


def mean_x(elements):
    return sum(element.x for element in elements) / len(elements)


def chain_sizes(total, chains):
    return [total // chains + (1 if index < total % chains else 0) for index in range(chains)]


def main_clock(elements):
    counts = {}
    for element in elements:
        counts[element.clock] = counts.get(element.clock, 0) + len(element)
    return max(counts, key=counts.get)


def plan(elements, chains):
    sizes = chain_sizes(sum(len(element) for element in elements), chains)
    clock = main_clock(elements)
    main = [element for element in elements if element.clock == clock]
    others = [element for element in elements if element.clock != clock]

    # Flops of the other clocks head the chains whose strips lie under them, so that each such chain crosses
    # between the clocks once.
    heads = [[] for _ in sizes]
    if others:
        first_guess = strips(main + others, sizes)
        middle = sorted(element.x for element in others)[len(others) // 2]
        chain = min(range(chains), key=lambda index: abs(mean_x(first_guess[index]) - middle))
        remaining = sorted(others, key=lambda element: (element.clock, element.x))
        while remaining:
            if chain >= chains:
                sys.exit("scan_order: too many flops off the main clock")
            head, remaining = take(remaining, min(sizes[chain], sum(len(element) for element in remaining)))
            heads[chain] = serpentine(head, upward=True)
            chain += 1

    bodies = strips(main, [size - sum(len(element) for element in head) for size, head in zip(sizes, heads)])
    return [untangle(head) + untangle(u_path(body)) for head, body in zip(heads, bodies)]


def with_lockups(chain):
    """The chain as rows of (kind, name, clock), with a lockup latch at each change of clock."""
    elements = list(chain)
    rows = []
    previous = None
    index = 0
    while index < len(elements):
        element = elements[index]
        if previous is not None and element.clock != previous.clock:
            # Right after a lockup a synchronizer's first stage is avoided: swap in the next plain flop
            if len(element) == 2:
                for later in range(index + 1, len(elements)):
                    if len(elements[later]) == 1 and elements[later].clock == element.clock:
                        elements[index], elements[later] = elements[later], elements[index]
                        element = elements[index]
                        break
            rows.append(("lockup", None, previous.clock))
        for flop in element.flops:
            rows.append(("flop", flop["name"], flop["clock"]))
        previous = element
        index += 1
    return rows


def hop_length(rows, positions):
    length = 0.0
    previous = None
    for kind, name, _ in rows:
        if kind != "flop":
            continue
        if previous is not None:
            length += abs(positions[name][0] - positions[previous][0]) + abs(positions[name][1] - positions[previous][1])
        previous = name
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flops", help="table of name, clock root, x and y in um")
    parser.add_argument("chain_file")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    flops = read_flops(arguments.flops)
    positions = {flop["name"]: (flop["x"], flop["y"]) for flop in flops}
    chains = [with_lockups(chain) for chain in plan(group_synchronizers(flops), arguments.chains)]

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
        flop_count = sum(1 for row in rows if row[0] == "flop")
        lockups = sum(1 for row in rows if row[0] == "lockup")
        print(f"scan chain {number:2d}: {flop_count} flops, {lockups} lockup latches, "
              f"{hop_length(rows, positions):.0f} um between flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
