#!/usr/bin/env python3
# Clock insertion delay and skew per clock, mode and corner, the port registers' distance from the mean, and the
# slew at every tree pin
import argparse
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

parser = argparse.ArgumentParser(description="Clock latency and skew of registers and macros")
parser.add_argument("--odb", required=True, help="placed or routed database")
parser.add_argument("--spef", help="extracted parasitics, with {corner} for a file per corner "
                    "(default: estimated from placement)")
parser.add_argument("--build", default="build/scripts/clock_tree", help="work folder")
parser.add_argument("--port-clock", default="core_clk", help="clock whose port registers are held to the bar")
parser.add_argument("--port-skew-pct", type=float, default=5.0, help="bar, in percent of the clock's period")
parser.add_argument("--slew-ps", type=float, default=60.0, help="bar on the slew at every tree pin")
parser.add_argument("--slew-corner", default="TT", help="corner that the slew bar binds at")
parser.add_argument("--constraints", default="constraints", help="folder of the modes' SDC files")
args = parser.parse_args()

os.chdir(ROOT)
build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
environment = dict(os.environ, FLOW_HOME=str(KIT.parents[1]))
environment.pop("FLOW_FREE_TEST_PORTS", None)

# The clock gates' falling arc carries a condition that, with SE held at 1 in shift mode, stops OpenSTA from
# passing the rising clock edge, so we read copies of the sequential libraries without it.
liberty = build / "liberty"
liberty.mkdir(exist_ok=True)
for path in (KIT / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib"):
    text = re.sub(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", path.read_text())
    (liberty / path.name).write_text(text)


def session(mode, corner):
    report = build / f"{mode}_{corner}.sinks"
    slews = build / f"{mode}_{corner}.slews"
    variables = dict(environment, CLOCK_DATABASE=str(Path(args.odb).resolve()), CLOCK_SLEW_REPORT=str(slews),
                     CLOCK_SPEF=str(Path(args.spef.format(corner=corner)).resolve()) if args.spef else "", CLOCK_MODE=mode,
                     CLOCK_CORNER=corner, CLOCK_LIBERTY=str(liberty), CLOCK_REPORT=str(report),
                     CLOCK_SDC=str(Path(args.constraints) / f"{mode}.sdc"))
    with open(build / f"{mode}_{corner}.log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(SCRIPTS / "clock_tree.tcl")], stdout=log, stderr=subprocess.STDOUT,
                                env=variables)
    if result.returncode != 0:
        sys.exit(f"FAIL clock_tree: the {mode} {corner} session failed, see {build / f'{mode}_{corner}.log'}")
    sinks = [(clock, pin, float(early), float(late), macro == "1", port == "1")
             for clock, pin, early, late, macro, port in (line.split() for line in report.read_text().splitlines())]
    tree = [(float(slew), pin) for pin, slew in (line.split() for line in slews.read_text().splitlines())]
    return sinks, tree


runs = [(mode, corner) for mode in MODES for corner in CORNERS]
with ThreadPoolExecutor(max_workers=3) as pool:
    results = dict(zip(runs, pool.map(lambda run: session(*run), runs)))

periods = {}
for mode in MODES:
    sdc = (ROOT / args.constraints / f"{mode}.sdc").read_text()
    periods[mode] = {name: float(period) for period, name in
                     re.findall(r"create_clock -name \S+ -period (\S+) \[get_ports (\S+)\]", sdc)}

# A sink's latency is midway between its early and late arrival, as the port budgets count it
print(f"Clock latency of {Path(args.odb).name} in ps, sinks are register and macro clock pins, "
      f"{'parasitics from ' + Path(args.spef).name if args.spef else 'parasitics estimated from placement'}")
print(f"{'clock':9} {'mode':6} {'corner':6} {'sinks':>6} {'macros':>6} {'min':>8} {'mean':>8} {'max':>8} "
      f"{'skew':>8} {'early':>8} {'late':>8} {'ports':>6} {'from mean':>9}")
misses = []
for (mode, corner), (sinks, tree) in results.items():
    if not any(sink[0] == args.port_clock and sink[5] for sink in sinks):
        misses.append(f"{args.port_clock} {mode} {corner}: no propagated latency at any port register")
    for clock in sorted({sink[0] for sink in sinks}):
        own = [sink for sink in sinks if sink[0] == clock]
        latency = [(early + late) / 2 for _, _, early, late, _, _ in own]
        register_mean = statistics.mean((early + late) / 2 for _, _, early, late, macro, _ in own if not macro)
        ports = [(abs((early + late) / 2 - register_mean), pin) for _, pin, early, late, _, port in own if port]
        worst, worst_pin = max(ports) if ports else (0.0, "")
        print(f"{clock:9} {mode:6} {corner:6} {len(own):6d} {sum(sink[4] for sink in own):6d} "
              f"{min(latency):8.1f} {statistics.mean(latency):8.1f} {max(latency):8.1f} "
              f"{max(latency) - min(latency):8.1f} {min(sink[2] for sink in own):8.1f} "
              f"{max(sink[3] for sink in own):8.1f} {len(ports):6d} {worst:9.1f}")
        if clock == args.port_clock:
            bar = args.port_skew_pct / 100 * periods[mode][clock]
            if worst > bar:
                misses.append(f"{clock} {mode} {corner}: {worst_pin} is {worst:.1f} ps from the registers' mean "
                              f"(at most {bar:.1f})")
print()
print(f"Slew at the tree pins in ps, bar {args.slew_ps:g} at {args.slew_corner}")
print(f"{'mode':6} {'corner':6} {'pins':>6} {'over':>6} {'worst':>8}  pin")
for (mode, corner), (sinks, tree) in results.items():
    if not tree:
        misses.append(f"{mode} {corner}: no slew read at any tree pin")
        continue
    worst, worst_pin = max(tree)
    over = sum(slew > args.slew_ps for slew, _ in tree)
    print(f"{mode:6} {corner:6} {len(tree):6d} {over:6d} {worst:8.1f}  {worst_pin}")
    if corner == args.slew_corner and over:
        misses.append(f"{mode} {corner}: {over} tree pins over {args.slew_ps:g} ps of slew, worst {worst:.1f} ps "
                      f"at {worst_pin}")
print("note: min, mean, max and skew are taken over the midway latencies; early and late are the extremes")
print("note: the port registers' distance is counted from the mean of the registers alone, macros left out")

for miss in misses:
    print(f"FAIL clock_tree: {miss}")
if not misses:
    print(f"PASS clock_tree: every {args.port_clock} port register within {args.port_skew_pct:g}% of the period "
          f"of the registers' mean, every tree pin's slew within {args.slew_ps:g} ps at {args.slew_corner}")
sys.exit(1 if misses else 0)
