# Vt mix of the standard cells in a placed or routed database (run with openroad -python)
import argparse
import os
import sys

import odb

VT_SUFFIXES = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}

# Taps, fill and decap carry no logic, so they stay out of the count
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}

parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells")
parser.add_argument("database")
parser.add_argument("--limit-pct", type=float, default=32.0)
args = parser.parse_args()
if not os.path.isfile(args.database):
    sys.exit(f"FAIL vt_mix: no database {args.database}")

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()

cells = {}
area = {}
unknown = set()
for instance in block.getInsts():
    master = instance.getMaster()
    kind = master.getType()
    if not kind.startswith("CORE") or kind in PHYSICAL_TYPES:
        continue
    name = master.getName()
    vt = next((vt for suffix, vt in VT_SUFFIXES.items() if name.endswith(suffix)), None)
    if vt is None:
        unknown.add(name)
        continue
    cells[vt] = cells.get(vt, 0) + 1
    area[vt] = area.get(vt, 0.0) + master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2

total = sum(cells.values())
total_area = sum(area.values())
print(f"Vt mix of {args.database}")
print("standard cells with logic: every CORE cell but taps, fill and decap; macros left out")
print(f"{'Vt':6} {'cells':>8} {'share %':>8} {'area um2':>10} {'share %':>8}")
for vt in ("SLVT", "LVT", "RVT", "SRAM"):
    if vt in cells:
        print(f"{vt:6} {cells[vt]:8d} {100 * cells[vt] / total:8.2f} {area[vt]:10.1f} {100 * area[vt] / total_area:8.2f}")
print(f"{'all':6} {total:8d} {100.0:8.2f} {total_area:10.1f} {100.0:8.2f}")

if unknown or total == 0:
    print(f"FAIL vt_mix: cells of unknown Vt {sorted(unknown)}" if unknown else "FAIL vt_mix: no standard cells")
    sys.exit(1)
share = 100 * cells.get("SLVT", 0) / total
verdict = "PASS" if share <= args.limit_pct else "FAIL"
print(f"{verdict} vt_mix: SLVT {share:.2f}% of {total} cells (at most {args.limit_pct:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
