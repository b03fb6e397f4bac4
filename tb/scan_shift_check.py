#!/usr/bin/env python3
"""Scan shift simulation of a circle_lde netlist in Verilator, checked against the chain file."""

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            sys.stdout.write("".join(log.readlines()[-30:]))
        sys.exit(f"scan_shift_check: FAIL ({os.path.basename(command[0])} stopped, see {log_path})")


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "")


def netlist_from_database(database, work):
    netlist = os.path.join(work, "scan_netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {os.path.abspath(database)}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log"))
    return netlist


def read_netlist(path):
    """Masters in use, each with whether any instance connects a pin, and the scan flop names."""
    masters = {}
    scan_flops = set()
    in_top = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                in_top = True
                continue
            if not in_top:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name, rest = match.groups()
            connected = rest.strip() not in (");", ")")
            masters[master] = masters.get(master, False) or connected
            if master.startswith("SDFH"):
                scan_flops.add(plain_name(name))
    return masters, scan_flops


def read_chains(path):
    chains = [[] for _ in range(CHAINS)]
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            chain, _, kind, name, clock = line.rstrip("\n").split("\t")
            chains[int(chain)].append((kind, plain_name(name), clock))
    return chains


def cell_models(masters, platform, work):
    """Verilog of every master: Liberty functions through Yosys, own models for the rest."""
    cell_masters = sorted(name for name in masters if "_ASAP7_75t_" in name)
    vt_tags = sorted({name.rsplit("_", 1)[1] for name in cell_masters})
    libraries = []
    for tag in vt_tags:
        for group in LIBRARY_GROUPS:
            pattern = re.compile(rf"asap7sc7p5t_{group}_{VT_NAMES[tag]}_TT_nldm_\d+\.lib(\.gz)?$")
            found = [name for name in os.listdir(os.path.join(platform, "lib", "NLDM")) if pattern.match(name)]
            if not found:
                sys.exit(f"scan_shift_check: FAIL (no {group} {VT_NAMES[tag]} Liberty in {platform})")
            libraries.append(os.path.join(platform, "lib", "NLDM", sorted(found)[-1]))

    liberty_models = os.path.join(work, "liberty_cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {liberty_models}\n"
    script_path = os.path.join(work, "liberty_cells.ys")
    with open(script_path, "w") as stream:
        stream.write(script)
    run(["yosys", "-q", "-s", script_path], os.path.join(work, "liberty_cells.log"))

    with open(liberty_models) as stream:
        text = stream.read()
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"^module (\S+?)\(.*?^endmodule\n", text, re.S | re.M)}

    # Cells that read_liberty leaves out (the clock gate) and the macro have models of their own
    files = [os.path.join(ROOT, "tb", "models", "sram_trace_pkg.sv")]
    stubs = []
    used = []
    for master, connected in sorted(masters.items()):
        own = os.path.join(ROOT, "tb", "models", f"{master}.sv")
        if os.path.isfile(own):
            files.append(own)
        elif re.search(r"^\s*(assign|always) ", modules.get(master, ""), re.M):
            used.append(modules[master])
        elif not connected:
            stubs.append(f"module {master};\nendmodule\n")
        else:
            sys.exit(f"scan_shift_check: FAIL (no simulation model of {master})")
    selected = os.path.join(work, "cells.v")
    with open(selected, "w") as stream:
        stream.write("".join(used + stubs))
    return files + [selected]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) with stitched chains")
    parser.add_argument("chains", help="chain file from the stitch")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "check"), help="work folder")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = args.netlist
    if netlist.endswith(".odb"):
        netlist = netlist_from_database(netlist, args.work)

    # Chains against the netlist
    masters, scan_flops = read_netlist(netlist)
    chains = read_chains(args.chains)
    lengths = [sum(1 for kind, _, _ in chain if kind == "flop") for chain in chains]
    listed = {name for chain in chains for kind, name, _ in chain if kind == "flop"}
    failures = 0
    if listed != scan_flops:
        print(f"chain file: FAIL ({len(scan_flops - listed)} scan flops of the netlist are on no chain, "
              f"{len(listed - scan_flops)} listed flops are not in the netlist)")
        failures += 1
    if min(lengths) == 0:
        print("chain file: FAIL (a chain without flops)")
        return 1
    if max(lengths) - min(lengths) > 1:
        print(f"chain file: FAIL (lengths {min(lengths)} to {max(lengths)} are not balanced within one flop)")
        failures += 1

    # Pattern: random bits per chain, long enough to flush the longest chain and then read it out whole
    shifts = 2 * max(lengths)
    generator = random.Random(args.seed)
    words = [generator.getrandbits(CHAINS) for _ in range(shifts + 1)]
    pattern_file = os.path.join(args.work, "pattern.hex")
    with open(pattern_file, "w") as stream:
        stream.write("".join(f"{word:04x}\n" for word in words))

    # Build and run
    sources = cell_models(masters, args.platform, args.work) + [netlist, os.path.join(ROOT, "tb", "scan_shift_tb.sv")]
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(args.threads), "-O1", "--Mdir", build,
               "-o", "scan_shift_tb"] + sources
    run(command, os.path.join(args.work, "verilator.log"))
    simulation_log = os.path.join(args.work, "simulation.log")
    run([os.path.join(build, "scan_shift_tb"), f"+pattern={pattern_file}", f"+shifts={shifts}",
         f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"], simulation_log)

    outputs = {}
    with open(simulation_log) as stream:
        for line in stream:
            if line.startswith("SCAN "):
                _, shift, bits = line.split()
                outputs[int(shift)] = bits
    if len(outputs) != shifts:
        print(f"simulation: FAIL ({len(outputs)} of {shifts} shifts recorded)")
        return 1

    # A chain of L flops shows at shift s the bit that went in before shift s - L + 1, inverted at each QN
    for chain, length in enumerate(lengths):
        inversion = length % 2
        mismatches = []
        for shift in range(length, shifts + 1):
            seen = outputs[shift][CHAINS - 1 - chain]
            expected = str(((words[shift - length] >> chain) & 1) ^ inversion)
            if seen != expected:
                mismatches.append(shift)
        checked = shifts + 1 - length
        lockups = sum(1 for kind, _, _ in chains[chain] if kind == "lockup")
        if mismatches:
            failures += 1
            print(f"chain {chain:2d}: FAIL ({length} flops, {lockups} lockups, {len(mismatches)} of {checked} bits "
                  f"wrong, first at shift {mismatches[0]})")
        else:
            print(f"chain {chain:2d}: PASS ({length} flops, {lockups} lockups, {checked} bits checked)")

    if failures:
        print(f"scan shift check: FAIL ({failures} failures)")
    else:
        print(f"scan shift check: PASS ({CHAINS} chains, {sum(lengths)} flops)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
