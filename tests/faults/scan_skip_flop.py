# Deliberate test bug for scan-check: one flop's scan input taken from the flop before its predecessor
import argparse
import os

import odb

parser = argparse.ArgumentParser(description="Write a copy of a database in which a scan chain skips a flop")
parser.add_argument("source")
parser.add_argument("chains", help="chain file of the stitch")
parser.add_argument("damaged")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=197, help="flop whose scan input is moved")
args = parser.parse_args()

# Chain file columns: chain, position, kind, instance, clock
members = {}
with open(args.chains) as stream:
    for line in stream:
        if line.startswith("#") or not line.strip():
            continue
        chain, position, kind, name, _ = line.rstrip("\n").split("\t")
        if int(chain) == args.chain:
            members[int(position)] = (kind, name)

database = odb.dbDatabase.create()
odb.read_db(database, args.source)
block = database.getChip().getBlock()


def scan_input(position):
    kind, name = members[position]
    instance = block.findInst(name)
    if kind != "flop" or instance is None:
        raise SystemExit(f"scan_skip_flop: chain {args.chain} position {position} is no flop of the database ({name})")
    return instance.findITerm("SI")


target = scan_input(args.position)
skipped = members[args.position - 1][1]
source_net = scan_input(args.position - 1).getNet()
print(f"scan_skip_flop: chain {args.chain}: {target.getInst().getName()}/SI moved from {target.getNet().getName()} "
      f"to {source_net.getName()}, so {skipped} is skipped")
target.disconnect()
target.connect(source_net)

# The copy is written beside its name and then moved, so that a linked source file is never written through
os.makedirs(os.path.dirname(os.path.abspath(args.damaged)), exist_ok=True)
partial = args.damaged + ".part"
odb.write_db(database, partial)
os.replace(partial, args.damaged)
