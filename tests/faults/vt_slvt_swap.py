# Deliberate test bug for check-vt-mix: LVT logic cells swapped to their SLVT twins until SLVT passes the limit
import argparse
import os

import odb

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}

parser = argparse.ArgumentParser(description="Write a copy of a database with LVT cells swapped to SLVT")
parser.add_argument("source")
parser.add_argument("damaged")
parser.add_argument("--share-pct", type=float, default=35.0, help="SLVT share to reach")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.source)
block = database.getChip().getBlock()

# Logic cells as vt_mix.py counts them
logic = [instance for instance in block.getInsts()
         if instance.getMaster().getType().startswith("CORE") and instance.getMaster().getType() not in PHYSICAL_TYPES]
slvt = sum(1 for instance in logic if instance.getMaster().getName().endswith("_ASAP7_75t_SL"))
wanted = int(args.share_pct / 100 * len(logic)) + 1

swapped = 0
for instance in logic:
    if slvt >= wanted:
        break
    name = instance.getMaster().getName()
    if not name.endswith("_ASAP7_75t_L"):
        continue
    twin = database.findMaster(name[:-1] + "SL")
    if twin is not None and instance.swapMaster(twin):
        swapped += 1
        slvt += 1
print(f"vt_slvt_swap: {swapped} cells swapped to SLVT, {slvt} of {len(logic)} logic cells now SLVT")
if slvt < wanted:
    raise SystemExit(f"vt_slvt_swap: only {slvt} SLVT cells, {wanted} wanted")

# The copy is written beside its name and then moved, so that a linked source file is never written through
os.makedirs(os.path.dirname(os.path.abspath(args.damaged)), exist_ok=True)
partial = args.damaged + ".part"
odb.write_db(database, partial)
os.replace(partial, args.damaged)
