# Deliberate test bug for check-clock-tree: a clock buffer ahead of some port registers swapped to a slow cell
import argparse
import os

import odb

parser = argparse.ArgumentParser(description="Write a copy of a database with slow clock delay buffers")
parser.add_argument("source")
parser.add_argument("damaged")
parser.add_argument("--buffers", nargs="+", default=["clkbuf_leaf_41_egress_clk"],
                    help="clock buffers to swap (by default a leaf of egress_clk that feeds output registers)")
parser.add_argument("--master", default="HB1xp67_ASAP7_75t_L")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.source)
block = database.getChip().getBlock()

# The routed wires and the SPEF stay as they are, so only the cell delay changes
master = database.findMaster(args.master)
if master is None:
    raise SystemExit(f"clock_delay_slow: no master {args.master} in the database")
for name in args.buffers:
    instance = block.findInst(name)
    if instance is None:
        raise SystemExit(f"clock_delay_slow: no instance {name}")
    old = instance.getMaster().getName()
    if not instance.swapMaster(master):
        raise SystemExit(f"clock_delay_slow: {name} ({old}) cannot take {args.master}")
    print(f"clock_delay_slow: {name} {old} -> {args.master}")

# The copy is written beside its name and then moved, so that a linked source file is never written through
os.makedirs(os.path.dirname(os.path.abspath(args.damaged)), exist_ok=True)
partial = args.damaged + ".part"
odb.write_db(database, partial)
os.replace(partial, args.damaged)
