# Core utilization of a placed or routed database (run with openroad -python)
import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(description="Cells, taps and macros over the core area")
parser.add_argument("database")
parser.add_argument("--target-pct", type=float, default=54.0)
parser.add_argument("--tolerance-pct", type=float, default=2.0)
args = parser.parse_args()
if not os.path.isfile(args.database):
    sys.exit(f"FAIL utilization: no database {args.database}")

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
square_microns = block.getDbUnitsPerMicron() ** 2

# Fill and decap (LEF class CORE SPACER) are left out
groups = {"cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0]}
for instance in block.getInsts():
    master = instance.getMaster()
    kind = master.getType()
    if kind == "CORE_SPACER":
        continue
    group = "macros" if master.isBlock() else "taps" if kind == "CORE_WELLTAP" else "cells"
    groups[group][0] += 1
    groups[group][1] += master.getWidth() * master.getHeight() / square_microns

core = block.getCoreArea()
core_area = core.dx() * core.dy() / square_microns
used = sum(area for count, area in groups.values())
utilization = 100 * used / core_area

print(f"Utilization of {args.database}")
print(f"core {core.dx() / block.getDbUnitsPerMicron():.3f} x {core.dy() / block.getDbUnitsPerMicron():.3f} um, "
      f"{core_area:.1f} um2")
print(f"{'group':8} {'count':>8} {'area um2':>10} {'of core %':>10}")
for group, (count, area) in groups.items():
    print(f"{group:8} {count:8d} {area:10.1f} {100 * area / core_area:10.2f}")
print(f"{'all':8} {sum(count for count, area in groups.values()):8d} {used:10.1f} {utilization:10.2f}")

low = args.target_pct - args.tolerance_pct
high = args.target_pct + args.tolerance_pct
verdict = "PASS" if low <= utilization <= high else "FAIL"
print(f"{verdict} utilization: {utilization:.2f}% ({args.target_pct:g} +- {args.tolerance_pct:g})")
sys.exit(0 if verdict == "PASS" else 1)
