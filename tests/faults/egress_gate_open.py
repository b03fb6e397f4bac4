# Deliberate test bug for check-idle-power: the egress clock gate's enable taken from the core reset input
import argparse
import os

import odb

parser = argparse.ArgumentParser(description="Write a copy of a database whose egress clock gate stays open")
parser.add_argument("source")
parser.add_argument("damaged")
parser.add_argument("--gate", default="u_gate_egress/u_cell")
parser.add_argument("--port", default="core_rst_n")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.source)
block = database.getChip().getBlock()

# Every register behind this gate has an enable of its own in the RTL, so the workload still passes with the gate
# held open; only the clock power of the egress buffer rises.
gate = block.findInst(args.gate)
port = block.findBTerm(args.port)
if gate is None or port is None or port.getNet() is None:
    raise SystemExit(f"egress_gate_open: no instance {args.gate} or no net on port {args.port}")
enable = gate.findITerm("ENA")
print(f"egress_gate_open: {args.gate}/ENA moved from {enable.getNet().getName()} to {port.getNet().getName()}")
enable.disconnect()
enable.connect(port.getNet())

# The copy is written beside its name and then moved, so that a linked source file is never written through
os.makedirs(os.path.dirname(os.path.abspath(args.damaged)), exist_ok=True)
partial = args.damaged + ".part"
odb.write_db(database, partial)
os.replace(partial, args.damaged)
