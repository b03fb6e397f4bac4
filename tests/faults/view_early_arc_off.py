# Deliberate test bug for check-views: one early clock-to-output table of a timing view made later
import argparse
import os
import re

parser = argparse.ArgumentParser(description="Write a copy of an early timing view with one output arc shifted")
parser.add_argument("source")
parser.add_argument("damaged")
parser.add_argument("--pin", default="m_axis_tvalid")
parser.add_argument("--table", default="cell_rise")
parser.add_argument("--shift-ps", type=float, default=5.0)
args = parser.parse_args()

with open(args.source) as stream:
    text = stream.read()
if not re.search(r"^library \(circle_lde_[A-Z]+_early\) \{$", text, re.M):
    raise SystemExit(f"view_early_arc_off: {args.source} is not an early view")

pin = re.search(rf'^ *pin\("{re.escape(args.pin)}"\) \{{\n.*?^ *{args.table}\([a-z_0-9]+\) \{{\n.*?^( *values\(")([^"]+)("\);)$',
                text, re.S | re.M)
if pin is None:
    raise SystemExit(f"view_early_arc_off: no {args.table} table on {args.pin} in {args.source}")
values = ",".join(f"{float(value) + args.shift_ps:.5f}" for value in pin.group(2).split(","))
print(f"view_early_arc_off: {args.table} of {args.pin} {args.shift_ps:+g} ps")

# The copy is written beside its name and then moved, so that a linked source file is never written through
os.makedirs(os.path.dirname(os.path.abspath(args.damaged)), exist_ok=True)
partial = args.damaged + ".part"
with open(partial, "w") as stream:
    stream.write(text[:pin.start(2)] + values + text[pin.end(2):])
os.replace(partial, args.damaged)
