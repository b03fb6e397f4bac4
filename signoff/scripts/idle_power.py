#!/usr/bin/env python3
# Idle and waiting standard-cell power against full load, from the workload run on the layout's netlist
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
THREADS = "4"
WINDOWS = ("busy", "wait", "idle")

parser = argparse.ArgumentParser(description="Standard-cell power of the workload's busy, wait and idle windows")
parser.add_argument("--odb", required=True, help="placed or routed database")
parser.add_argument("--netlist", help="netlist to simulate (default: written from the database)")
parser.add_argument("--spef", help="extracted parasitics (default: estimated from placement)")
parser.add_argument("--build", default="build/scripts/power", help="work folder")
parser.add_argument("--limit-pct", type=float, default=15.0)
parser.add_argument("--design", default="design.json", help="design description, for the bench and the period")
parser.add_argument("--config", default="signoff/circle_lde.toml", help="sign-off configuration, for the macro models")
parser.add_argument("--sdc", default="constraints/func.sdc", help="functional mode's SDC")
parser.add_argument("--breakdown", help="also write each window's power by clock domain and cell role to this file")
args = parser.parse_args()

os.chdir(ROOT)
build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
database = Path(args.odb).resolve()
spef = Path(args.spef).resolve() if args.spef else None
environment = dict(os.environ, FLOW_HOME=str(KIT.parents[1]), TMPDIR="/tmp")
environment.pop("FLOW_FREE_TEST_PORTS", None)


def run(command, log, **options):
    with open(build / log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, **options)
    if result.returncode != 0:
        sys.exit(f"FAIL idle_power: {command[0]} failed, see {build / log}")


def openroad(script, log, **variables):
    environment.update(variables)
    run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", str(script)], log)


# Netlist
if args.netlist:
    netlist = Path(args.netlist).resolve()
else:
    # The simulation is built again only when the netlist changes
    netlist = build / "netlist.v"
    written = build / "netlist.written.v"
    (build / "write_netlist.tcl").write_text(f"read_db {database}\nwrite_verilog {written}\n")
    openroad(build / "write_netlist.tcl", "write_netlist.log")
    if not netlist.exists() or netlist.read_bytes() != written.read_bytes():
        written.replace(netlist)

# Cell models from the typical Liberty files. Flops start with their output low, as the registers of the RTL
# run do, because the kit's QN flops would otherwise start high and offer an m_axis beat before the reset acts.
liberty = build / "liberty"
liberty.mkdir(exist_ok=True)
reads = []
for path in sorted((KIT / "lib" / "NLDM").glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
    if re.search(r"_(LVT|SLVT|RVT)_TT_", path.name) and "FAKE" not in path.name:
        plain = liberty / path.name.removesuffix(".gz")
        plain.write_bytes(gzip.decompress(path.read_bytes()) if path.suffix == ".gz" else path.read_bytes())
        reads.append(f"read_liberty -ignore_miss_func {plain}")
(build / "models.ys").write_text("\n".join(reads + [f"write_verilog -noattr {build / 'models.v'}"]) + "\n")
run(["yosys", "-q", "-s", str(build / "models.ys")], "models.log")
modules = re.split(r"(?=^module )", (build / "models.v").read_text(), flags=re.M)
modules = [re.sub(r"^(\s*reg \S+);", r"\1 = 1'b1;", text, flags=re.M) if "reg IQN;" in text else text for text in modules]

# Only the cells' pins are traced, not their inner nets
for index, text in enumerate(modules):
    header = re.match(r"module \w+\(([^)]*)\);", text)
    if header:
        ports = {port.strip() for port in header.group(1).split(",")}
        internal = next((name for name in re.findall(r"^\s*(?:wire|reg) (\w+).*;$", text, flags=re.M)
                         if name not in ports), None)
        if internal:
            text = re.sub(rf"^(\s*(?:wire|reg) {internal}\b)", r"/*verilator tracing_off*/\n\1", text, count=1,
                          flags=re.M)
        modules[index] = text.replace("endmodule", "/*verilator tracing_on*/\nendmodule")

# Taps, fill and decap have no logic and get empty modules
physical = set()
for lef in sorted((KIT / "lef").glob("asap7sc7p5t_*.lef")):
    physical.update(re.findall(r"^MACRO (\S+)\s+CLASS CORE (?:SPACER|WELLTAP)", lef.read_text(), flags=re.M))
defined = set(re.findall(r"^module (\w+)", "".join(modules), flags=re.M))
modules += [f"module {name};\nendmodule\n" for name in sorted(physical - defined)]
(build / "models.v").write_text("".join(modules))

# Testbench, built once with the netlist as dut
design = json.loads((ROOT / args.design).read_text())
signoff = tomllib.loads((ROOT / args.config).read_text())
bench = design["bench"]
macro_models = [file for macro in signoff.get("macro", []) for file in macro["model"]]
sources = macro_models + sorted(str(path) for path in (ROOT / "tb" / "models").glob("ICG*.sv"))
sources += [str(build / "models.v"), str(netlist)] + bench["files"] + [str(SCRIPTS / "saif_windows.cpp")]
run(["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal",
     "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", bench["top"], "--prefix", "Vbench",
     "-j", THREADS, "--Mdir", str(build / "obj"), "-o", "workload"] + sources, "verilator.log")

# Workload run, first to find the windows, then again with one SAIF file for each
plusargs = next(entry for entry in bench["plusargs"] if "workload" in entry).split()
plusargs.append(f"+period_ns={design['clocks'][0]['period_ns']}")


def workload(extra, log):
    run([str(build / "obj" / "workload")] + plusargs + extra, log)
    text = (build / log).read_text()
    if "BENCH FAIL" in text or "%Error" in text or not re.search(r"^BENCH PASS$", text, flags=re.M):
        sys.exit(f"FAIL idle_power: the workload run on the netlist does not pass, see {build / log}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, flags=re.M))
    try:
        return {window: (int(figures[f"{window}_start_ns"]), int(figures[f"{window}_end_ns"])) for window in WINDOWS}
    except KeyError as missing:
        sys.exit(f"FAIL idle_power: the workload run prints no FIGURE {missing.args[0]}")


windows = workload([], "workload_plain.log")
saif = build / "saif"
saif.mkdir(exist_ok=True)
traced = workload([f"+saif_prefix={saif / 'window'}"] +
                  [f"+saif_window={name},{start * 1000},{end * 1000}" for name, (start, end) in windows.items()],
                  "workload_saif.log")
if traced != windows:
    sys.exit(f"FAIL idle_power: the traced run moved the windows: {windows} against {traced}")

# Activity of every pin of the dut: its own ports and the pins of its cells. OpenSTA's read_saif takes no "/"
# inside a name, and the flat netlist keeps the hierarchy in its instance names, so we read the SAIF files here
# and take off the toggles that the opening dump counted.
signal = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
for name, (start, end) in windows.items():
    seconds = (end - start) * 1e-9
    duration = (end - start) * 1000
    scopes = []
    with open(saif / f"window.{name}.saif") as window, open(saif / f"window.{name}.start.saif") as first, \
            open(build / f"{name}.activity", "w") as activity:
        for line, opening in zip(window, first):
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scopes.append(text[10:])
            elif text == "(NET":
                scopes.append(None)
            elif text == ")" and scopes:
                scopes.pop()
            elif match := signal.match(line):
                path = [scope for scope in scopes if scope is not None]
                if path[1:3] != [bench["top"], "dut"] or len(path) > 4:
                    continue
                before = signal.match(opening)
                if not before or before.group(1) != match.group(1):
                    sys.exit(f"FAIL idle_power: window.{name}.saif and its start file differ at {match.group(1)}")
                toggles = int(match.group(3)) - int(before.group(3))
                pin = "/".join(path[3:] + [match.group(1).replace("\\", "")])
                activity.write(f"{{{pin}}} {toggles / seconds:.6g} {int(match.group(2)) / duration:.5f}\n")

# Power of each window
openroad(SCRIPTS / "window_power.tcl", "window_power.log", POWER_DATABASE=str(database),
         POWER_SPEF=str(spef or ""), POWER_SDC=args.sdc, POWER_WINDOWS=" ".join(WINDOWS), POWER_DIR=str(build),
         POWER_INSTANCES="1" if args.breakdown else "0")
power = {}
coverage = {}
print(f"Standard-cell power of {database.name} at SS, 0.63 V, 100 C, netlist {netlist.name}")
print(f"{'window':8} {'from ns':>8} {'to ns':>8} {'sequential':>11} {'combinational':>14} {'clock':>9} "
      f"{'cells mW':>9} {'macros mW':>10} {'annotated':>10}")
for name, (start, end) in windows.items():
    groups = json.loads((build / f"{name}.power.json").read_text())
    annotation = dict(re.findall(r"^(\w+)\s+(\d+)$", (build / f"{name}.annotation").read_text(), flags=re.M))
    annotated = int(annotation.get("input", 0))
    coverage[name] = 100 * annotated / (annotated + int(annotation.get("unannotated", 0)) or 1)
    cells = [1000 * groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")]
    power[name] = sum(cells)
    print(f"{name:8} {start:8d} {end:8d} {cells[0]:11.4f} {cells[1]:14.4f} {cells[2]:9.4f} {power[name]:9.4f} "
          f"{1000 * groups['Macro']['total']:10.4f} {coverage[name]:9.1f}%")
if spef:
    print(f"note: parasitics from {spef.name}")
else:
    print("note: parasitics estimated from placement (no SPEF), so every figure is an estimate")
print("note: macros left out; a net driven straight from an input port (the clock root before its tree) counts "
      "in no cell")

# Pins left without simulated activity get OpenSTA's propagated estimate, so a low share makes the figure
# unreliable
failed = False
if args.breakdown:
    result = subprocess.run([sys.executable, str(SCRIPTS / "power_breakdown.py"), "--netlist", str(netlist), "--work",
                             str(build), "--windows", *WINDOWS, "--out", str(Path(args.breakdown).resolve())],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        failed = True
        print(result.stderr.strip() or f"FAIL idle_power: power_breakdown.py exited with {result.returncode}")
    else:
        print(f"note: breakdown by role written to {args.breakdown}")
for name, share in coverage.items():
    if share < 95:
        failed = True
        print(f"FAIL idle_power: only {share:.1f}% of the pins in the {name} window have simulated activity")
for name in ("idle", "wait"):
    ratio = 100 * power[name] / power["busy"]
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} idle_power: {name}/busy {ratio:.2f}% (at most {args.limit_pct:g}%)")
sys.exit(1 if failed else 0)
