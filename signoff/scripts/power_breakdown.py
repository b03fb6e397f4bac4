#!/usr/bin/env python3
# Power of each activity window split by clock domain and cell role, from idle_power.py's work folder
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="Power of each window by clock domain and cell role")
parser.add_argument("--netlist", required=True, help="the netlist whose activity was simulated")
parser.add_argument("--work", required=True, help="idle_power.py's work folder, run with --breakdown")
parser.add_argument("--windows", nargs="+", default=["busy", "wait", "idle"])
parser.add_argument("--out", required=True, help="breakdown table to write")
args = parser.parse_args()


def stop(message):
    sys.exit(f"FAIL power_breakdown: {message}")


# Netlist instances and their pin connections
text = Path(args.netlist).read_text()
ports = set()
inputs = set()
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", text,
                                          flags=re.M):
    bits = [""]
    if width:
        high, low = sorted(map(int, re.findall(r"\d+", width)))[::-1]
        bits = [f"[{bit}]" for bit in range(low, high + 1)]
    for name in names.split(","):
        ports.update(name.strip() + bit for bit in bits)
        if direction == "input":
            inputs.update(name.strip() + bit for bit in bits)
name_pattern = r"\\\S+\s|[A-Za-z_][\w$]*"
instance_pattern = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({name_pattern})\s*\((.*?)\);", flags=re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
cells = {}
pins = {}
for cell, name, body in instance_pattern.findall(text):
    if cell in ("module", "wire", "input", "output", "inout", "assign"):
        continue
    name = name.strip().lstrip("\\")
    cells[name] = cell
    pins[name] = {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(body)}
if not cells:
    stop(f"no instances read from {args.netlist}")


def is_register(cell):
    return re.match(r"(A?SDF|DFF|DHL|DLL)", cell) is not None


def is_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return cell.startswith("fakeram")


# Each clock net traced up through buffers and inverters to a gate's output or a clock port
drivers = {}
for name, connections in pins.items():
    for pin in ("Y", "GCLK"):
        if pin in connections:
            drivers[connections[pin]] = name
source_of_net = {}
tree_cells = {}


def clock_source(net):
    if net in source_of_net:
        return source_of_net[net]
    if net in ports:
        source = ("port", net)
    elif net not in drivers:
        stop(f"clock net {net} has no driver that is a port, buffer, inverter or clock gate")
    else:
        driver = drivers[net]
        if is_gate(cells[driver]):
            source = ("gate", driver.rsplit("/", 1)[0])
        elif set(pins[driver]) == {"A", "Y"}:
            source = clock_source(pins[driver]["A"])
            tree_cells[driver] = source
        else:
            stop(f"clock net {net} is driven by {driver} ({cells[driver]}), which is not a buffer or inverter")
    source_of_net[net] = source
    return source


# Roles
role = {}
for name, cell in cells.items():
    if is_macro(cell):
        clock_source(pins[name]["clk"])
        role[name] = "macros (clock pins and leakage)"
    elif is_gate(cell):
        clock_source(pins[name]["CLK"])
        role[name] = "clock gates"
    elif is_register(cell):
        kind, origin = clock_source(pins[name]["CLK"])
        if kind == "gate":
            role[name] = f"registers behind {origin}"
        elif origin == "core_clk":
            role[name] = "free-running core registers"
        else:
            role[name] = f"free-running {origin} registers"

# The tree's dummy loads hang on a clock net with no output connected
for name, connections in pins.items():
    if name not in role and set(connections) == {"A"} and connections["A"] in source_of_net:
        tree_cells[name] = source_of_net[connections["A"]]
for name, (kind, origin) in tree_cells.items():
    role[name] = "clock buffers behind gates" if kind == "gate" else f"clock buffers on the {origin} root"

# Input and hold buffers from a data input port up to the first logic, which toggle with the port whatever the
# engine does
loads = defaultdict(list)
for name, connections in pins.items():
    if set(connections) == {"A", "Y"} and name not in role:
        loads[connections["A"]].append(name)
pending = sorted(inputs - {"core_clk", "apb_pclk"})
while pending:
    for name in loads.get(pending.pop(), []):
        if name not in role:
            role[name] = "input port buffers"
            pending.append(pins[name]["Y"])
for name, connections in pins.items():
    if not connections:
        role[name] = "fill, taps and decaps"

ORDER = ["clock buffers on the core_clk root", "clock buffers on the apb_pclk root", "clock gates",
         "clock buffers behind gates", "free-running core registers", "free-running apb_pclk registers"]
gated = sorted({value for value in role.values() if value.startswith("registers behind")})
ORDER += gated + ["input port buffers", "other logic", "fill, taps and decaps"]
MACROS = "macros (clock pins and leakage)"
if not set(role.values()) <= set(ORDER + [MACROS]):
    stop(f"unexpected roles {sorted(set(role.values()) - set(ORDER) - {MACROS})}")

# Power of each instance in each window, summed by role
power = {}
counts = defaultdict(int)
for window in args.windows:
    listing = Path(args.work) / f"{window}.instances.json"
    totals = Path(args.work) / f"{window}.power.json"
    if not listing.exists() or not totals.exists():
        stop(f"{listing.name} or {totals.name} missing in {args.work}; run idle_power.py with --breakdown")
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    seen = set()
    # OpenSTA escapes the brackets of a flat name (u_x/word\[3\]), which JSON does not allow
    for entry in json.loads(re.sub(r"\\(?=[\[\]])", "", listing.read_text())):
        name = entry["name"]
        if name not in cells:
            stop(f"{name} in {listing.name} is not in {args.netlist}")
        seen.add(name)
        group = role.get(name, "other logic")
        for index, key in enumerate(("internal", "switching", "leakage", "total")):
            sums[group][index] += 1000 * entry[key]
        if window == args.windows[0]:
            counts[group] += 1

    if len(seen) != len(cells):
        stop(f"{listing.name} has {len(seen)} of the netlist's {len(cells)} instances")

    # The roles must add up to the design's own groups
    design = json.loads(totals.read_text())
    cell_total = 1000 * sum(design[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    summed = sum(sums[group][3] for group in ORDER)
    if abs(summed - cell_total) > 0.005 * cell_total + 1e-6:
        stop(f"{window}: the roles add up to {summed:.4f} mW, the design's standard cells to {cell_total:.4f} mW")
    macro_total = 1000 * design["Macro"]["total"]
    if abs(sums[MACROS][3] - macro_total) > 0.005 * macro_total + 1e-6:
        stop(f"{window}: the macros add up to {sums[MACROS][3]:.4f} mW, the design's to {macro_total:.4f} mW")
    power[window] = sums

# Tables
busy = sum(power[args.windows[0]][group][3] for group in ORDER)
lines = [f"Power by role at SS, 0.63 V, 100 C, windows from {args.work}, netlist {args.netlist}",
         f"share: of the window's standard-cell total; of {args.windows[0]}: of the {args.windows[0]} window's "
         "standard-cell total", ""]
for window in args.windows:
    sums = power[window]
    total = sum(sums[group][3] for group in ORDER)
    lines.append(f"window {window}")
    lines.append(f"{'role':40} {'cells':>6} {'internal':>9} {'switching':>10} {'leakage':>8} {'total mW':>9} "
                 f"{'share':>7} {'of ' + args.windows[0]:>8}")
    for group in ORDER + ["standard cells", MACROS]:
        if group == "standard cells":
            values = [sum(sums[item][index] for item in ORDER) for index in range(4)]
            count = sum(counts[item] for item in ORDER)
        else:
            values = sums[group]
            count = counts[group]
        share = f"{100 * values[3] / total:6.1f}%" if group != MACROS else f"{'':7}"
        lines.append(f"{group:40} {count:6d} {values[0]:9.4f} {values[1]:10.4f} {values[2]:8.4f} {values[3]:9.4f} "
                     f"{share} {100 * values[3] / busy:7.2f}%")
    lines.append("")
lines.append("note: a net driven straight from an input port (the clock root before its tree) counts in no cell")
lines.append("note: macro power rests on the kit's typical-only view of fakeram7_256x256 and is an estimate")
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
