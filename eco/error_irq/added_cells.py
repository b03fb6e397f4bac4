"""Cells of the ECO layout against the released one: added, removed, resized and moved, fill left out."""

import argparse
import sys

import odb


def cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    found = {}
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("--list", required=True, help="file for the added cells, one name and master a line")
    args = parser.parse_args()
    released = cells(args.released)
    eco = cells(args.eco)
    added = sorted(name for name in eco if name not in released)
    removed = sorted(name for name in released if name not in eco)
    resized = sorted(name for name in eco if name in released and eco[name][0] != released[name][0])
    moved = sorted(name for name in eco if name in released and eco[name][1] != released[name][1])
    with open(args.list, "w") as stream:
        for name in added:
            stream.write(f"{name} {eco[name][0]}\n")
    print(f"added cells: {len(added)}, removed: {len(removed)}, resized: {len(resized)}, moved: {len(moved)}")
    for label, names in (("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            print(f"{label}: {name}")
    return 0 if added else 1


if __name__ == "__main__":
    sys.exit(main())
