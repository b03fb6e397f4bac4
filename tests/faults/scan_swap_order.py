# Deliberate test bug for the chain check: two neighbouring flops of a chain stitched in swapped order
import argparse
import os

import odb

parser = argparse.ArgumentParser(description="Write a copy of a database in which two flops of a chain swap places")
parser.add_argument("source")
parser.add_argument("chains", help="chain file of the stitch")
parser.add_argument("damaged")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=120, help="first of the two flops")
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
    kind, name = members.get(position, (None, None))
    instance = block.findInst(name) if name else None
    if kind != "flop" or instance is None:
        raise SystemExit(f"scan_swap_order: chain {args.chain} position {position} is no flop of the database ({name})")
    return instance.findITerm("SI")


# Before: previous -> first -> second -> next. After: previous -> second -> first -> next. Each net keeps its
# driver side, so buffers on the chain stay where they are.
first, second, following = (scan_input(args.position + offset) for offset in range(3))
into_first, into_second, into_following = (pin.getNet() for pin in (first, second, following))
for pin in (first, second, following):
    pin.disconnect()
second.connect(into_first)
first.connect(into_following)
following.connect(into_second)
print(f"scan_swap_order: chain {args.chain}: {first.getInst().getName()} and {second.getInst().getName()} "
      f"at positions {args.position} and {args.position + 1} swapped")

# The copy is written beside its name and then moved, so that a linked source file is never written through
os.makedirs(os.path.dirname(os.path.abspath(args.damaged)), exist_ok=True)
partial = args.damaged + ".part"
odb.write_db(database, partial)
os.replace(partial, args.damaged)
