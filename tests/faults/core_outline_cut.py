# Deliberate test bug for check-utilization: the core outline made shorter, with the cells left where they are
import argparse
import os

import odb

parser = argparse.ArgumentParser(description="Write a copy of a database with a shorter core")
parser.add_argument("source")
parser.add_argument("damaged")
parser.add_argument("--cut-pct", type=float, default=5.0, help="share of the core height taken off its top")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.source)
block = database.getChip().getBlock()

core = block.getCoreArea()
cut = int(core.dy() * args.cut_pct / 100)
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - cut))
microns = block.getDbUnitsPerMicron()
print(f"core_outline_cut: core height {core.dy() / microns:.3f} um cut by {cut / microns:.3f} um")

# The copy is written beside its name and then moved, so that a linked source file is never written through
os.makedirs(os.path.dirname(os.path.abspath(args.damaged)), exist_ok=True)
partial = args.damaged + ".part"
odb.write_db(database, partial)
os.replace(partial, args.damaged)
