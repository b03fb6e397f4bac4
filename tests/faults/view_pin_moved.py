# Deliberate test bug for check-views: one pin of the abstract moved along its edge
import argparse
import os
import re

parser = argparse.ArgumentParser(description="Write a copy of a LEF abstract with one pin moved")
parser.add_argument("source")
parser.add_argument("damaged")
parser.add_argument("--pin", default="irq_done")
parser.add_argument("--shift-um", type=float, default=2.0, help="move along x")
args = parser.parse_args()

with open(args.source) as stream:
    text = stream.read()

block = re.search(rf"^\s*PIN {re.escape(args.pin)}\n.*?^\s*END {re.escape(args.pin)}\n", text, re.S | re.M)
if block is None:
    raise SystemExit(f"view_pin_moved: no pin {args.pin} in {args.source}")


def moved(match):
    left, bottom, right, top = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{left + args.shift_um:.3f} {bottom:g} {right + args.shift_um:.3f} {top:g} ;"


pin, count = re.subn(r"^(\s*RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", moved, block.group(0), flags=re.M)
if count == 0:
    raise SystemExit(f"view_pin_moved: pin {args.pin} has no RECT")
print(f"view_pin_moved: {count} shapes of {args.pin} moved by {args.shift_um:g} um")

# The copy is written beside its name and then moved, so that a linked source file is never written through
os.makedirs(os.path.dirname(os.path.abspath(args.damaged)), exist_ok=True)
partial = args.damaged + ".part"
with open(partial, "w") as stream:
    stream.write(text[:block.start()] + pin + text[block.end():])
os.replace(partial, args.damaged)
