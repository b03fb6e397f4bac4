# circle_lde

circle_lde is the Mersenne-31 circle-FFT low-degree extension engine of a STARK proof accelerator. It takes a
trace column of 2^4 to 2^11 M31 elements on its canonical circle domain, runs an inverse circle FFT, scales by 1/N
and evaluates the result on both twin cosets of the blowup-2 domain, so that 2N values leave for the commitment
hash engine. Four butterfly units work out of six fakeram7_256x256 macros (three tile buffers, three twiddle
tables). The block is flat on ASAP7 at 1.125 GHz (889 ps), with an AXI4-Stream input on the west edge, an
AXI4-Stream output on the east edge and APB, the done interrupt and scan on the south edge.

![Routed layout](runs/route.png)

The picture is the routed layout of run R13, built after the release, drawn by `flow/lib/route_picture.tcl` with the
routing hidden. The west column holds tile buffers C and W0, the middle column W1 and twiddle table I, and the
east column the forward twiddle tables F0 and F1. Cells are coloured by unit: butterfly units cyan, operand and
result shuffles magenta, ingress and egress red, twiddle ports and selects dark green, control dark magenta,
clock buffers and gates green, hold buffers yellow, and repair buffers blue. The shuffles and butterfly units
fill the spine between the west and middle columns and the band along the south edge, the egress bank the north
end of the spine and the top of the east channel, the twiddle selects the rest of the east channel and part of
the spine, and the ingress bank the west edge.

**Release 1.0, not signed off.** Release 1.0 is run R12: `make signoff THREADS=8` in a clean clone of commit
169eae2 with an empty build folder; commit 5d5a48b carries its views, release notes and open items. Its whole
sign-off run printed "SIGNOFF OPEN circle_lde (not signed off): 28 passed; open: clocks, faults; not applicable: frozen, antenna, levels, record", and the `--release` run printed "SIGNOFF FAIL circle_lde (not signed off): 29 passed; failed: clocks, faults; not applicable: frozen, antenna, levels". R12 misses
the port register skew (53.8 ps at FF against 44.45 ps) and the project's clock check (41 tree pins over 60 ps).

**This commit: run R13, not signed off.** R13 rebuilds the clock tree by estimated slew (runs/r13_tree_slew.rst)
and meets what R12 missed in the specification: every port register within 39.8 / 37.8 / 37.8 ps of the mean at
SS / TT / FF, setup +23.7 ps and hold +5.1 ps at worst, every register clock pin within 27.0 ps of slew. The
project's clock check still fails on 2 tree pins (95.3 and 68.6 ps at TT) whose wire crosses the middle macros,
and the routed ECO left 9 router and 4 deck spacing markers on M2 and M4, so sign-off's routing and DRC groups
fail. The whole sign-off run printed "SIGNOFF FAIL circle_lde (not signed off): 27 passed; failed: routing, drc, faults; not applicable: frozen, antenna, levels, record"; its faults group failed also because one fault's clean run was ended from outside during the run; run again on its own, faults printed "OPEN faults 6 of 7 items passed", the seventh being the clock tree check's pending fault (runs/r13_tree_slew.rst). Each open item stands in `signoff/pending` or below with its cause. The committed views are R13's.

**RTL freeze.** The RTL is frozen at commit 3158098, the last commit that changed `rtl/`; runs R04 to R12 all
use it. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Figures come from commit 3158098's RTL; the run named in the last column made each one. R12 figures are
sign-off's on the release build, R13 figures sign-off's on the build after it.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Bit-exact on every size 2^4 to 2^11, both cosets | all | all pass on the RTL, the synthesized and the final netlist | R04, R12 bench and gatesim |
| Cycles per 2^11 column times units | at most 40,000 | 8,789 x 4 = 35,156; every size at its schedule back to back | R04, R12, `throughput_tb` |
| Read-to-write latency | at most 13 | 12 (11 for strides 1, 2, 4) | R04, `latency_tb` |
| Butterfly units | 2 to 4 | 4 | R01 |
| Placed cells | about 50,000 | 48,364 synthesized, 55,561 routed (taps aside) | R13 |
| Setup slack at SS, placed, ideal clocks | at least -44 ps | +10.3 ps | R03 |
| Setup slack, routed, every corner | at least 0 | +23.7 / +141.0 / +174.7 ps at SS / TT / FF (R12: +7.7 at SS) | R13 |
| Hold slack, routed, both modes | at least 0 | +7.1 / +9.1 / +5.1 ps at SS / TT / FF (shift +6.0 at SS) | R13 |
| Port registers from the mean clock arrival | at most 44.45 ps | 39.8 / 37.8 / 37.8 ps at SS / TT / FF (R12: 44.5 / 49.4 / 53.8, missed) | R13 |
| Clock pin slew at TT | at most 60 ps | 27.0 ps at the worst register or macro pin; 2 of 7,054 tree pins over 60 ps, worst 95.3 ps (R12: 41, 117.0 ps) | R13 |
| Data slew, capacitance, fanout | Liberty's and the SDC's | met | R12 |
| Mean clock arrival at the registers (no limit) | | 480.6 / 364.4 / 298.2 ps at SS / TT / FF (R12: 466.4 / 350.4 / 285.1; R08: 453.0) | R13 |
| Core aspect, utilization | 1.2, 54% | 191.2 x 229.5 um (1.200), 55.79% routed | R03, R13 |
| Die area (outline fixed at RTL freeze) | 45,300 to 46,100 um2 | 45,720 um2 | R12 |
| SLVT share | at most 32% | 0.34% | R13 |
| Idle to full-load standard-cell power | at most 15% | 7.36% idle, 11.66% with a job waiting (R12: 6.03%, 10.45%) | R13 |
| Static IR drop per rail | at most 3% | 0.73% (5.12 mV), fed over every M9 strap | R12 |
| DRC, LVS, routing | clean | **R13: 4 deck and 9 router spacing markers where the routed ECO's wires meet others: missed**; LVS passes. R12: clean | R13, R12 |
| Scan chains | 16, balanced within one flop | 16 of 391 or 392 flops, shift simulation passes | R12 |
| Coverage, lines and branches | at least 90% | 100%, 98.4% | R12 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | R12 |

Idle power and anything that touches the macros rest on the macros' typical-only timing view and 5 mW per macro,
so those figures are estimates.

## What is closed and what is open

Closed: the specification, reference model and test cases; the RTL at full size with four units, frozen; the
benches; constraints for both modes, with shift mode holding both resets inactive as the tester must; the flow
from synthesis to GDS with content-stamped stages, a clock tree built by plan (trunk from the port, a chain from the root to each
gate, every tree net within 60 um of its driver and within a slew bar on the estimate, no tree buffer on a macro,
branch balance, port registers taken from the timing graph and balanced), shift-mode hold repaired after the tree, hold mended where `repair_timing` stops, and an incremental
routed ECO at every corner of both modes whose marker rounds leave the router's checker clean; scan chains and
their shift simulation; the hand-off views, their check and the release notes; the analyses of throughput,
latency and idle power; the own checks and their faults; CI.

Open on R13: 2 clock tree pins over the project's 60 ps at TT (95.3 and 68.6 ps), repeaters whose input wire
crosses the middle macro block, where the tree step can place no repeater; they also leave 104 registers up to
154 ps after the mean at SS. And 9 router and 4 deck spacing markers on M2 and M4 where the routed ECO's wires meet
others: its marker rounds reroute only markers that name a net it routed. The fixes, not run: chains around the
macro block with repeaters along the channel, and marker rounds that take every marker near a changed net.

## Using the repository

The tools come with the machine: OpenROAD and ORFS (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the ASAP7 kit in `$PDK_ROOT`. The project's sign-off is the installed `signoff` command,
which the project needs and does not contain; only its SIGNOFF PASS counts as signed off.

| Command | What it does | Time on this machine |
| --- | --- | --- |
| `make ci` | the test command, which `.ci/run` runs on every landing | 11 min from a clean clone of commit ce01dd9 |
| `make model-check` | the reference model against direct evaluation | 1 s |
| `make sim-checks` | the macro model's directed test and the four-state reset simulation (Icarus) | 10 s |
| `make place report-place THREADS=8` | synthesis through placement | synthesis 1.5 min, floorplan 0.5 min, global placement 6.4 min, placement 1.2 min (R12) |
| `make gds handoff THREADS=8` | scan stitch, clock tree, routing, the routed ECO with its marker rounds, GDS and hand-off views | scan 0.6 min, tree 26.8 min (beside three other runs; 10.4 min alone on R10), global route with repair 12.8 min, detailed route 36.0 min, ECO 24.7 min, finish and GDS 1.6 min, views 3.8 min (R12) |
| `make signoff THREADS=8` | all of the above, then the view check, the signoff command whole and the project's own checks | 2 h 7 min from global routing to the last own check for R12 in a clean clone; the whole signoff run 17 min in the clone alone, 38 min beside a second whole run and CI, the own checks about 20 min |
| `make analyses` | throughput, latency and idle power analyses into `build/analyses` | 7.3 min |

The project's own checks cover what the signoff command does not measure. Each exits non-zero on a miss or when
it cannot run, and each has a `[[fault]]` in `signoff/circle_lde.toml` that plants a bad input and must turn it
from pass to fail.

| Check | What it holds | Bar |
| --- | --- | --- |
| `tb/scan_shift_check.py` | a shift through all 16 chains of the layout's netlist | every bit |
| `tb/reset_x_check.py` | no control output unknown after reset, four-state, Icarus | 0 or 1 |
| `signoff/scripts/utilization.py` | cells, taps and macros over the core | 54% +- 2 points |
| `signoff/scripts/vt_mix.py` | SLVT share of the standard cells | at most 32% |
| `signoff/scripts/clock_tree.py` | insertion delay and skew per clock, mode and corner, port registers from the mean, slew at every tree pin | 44.45 ps; 60 ps at TT |
| `flow/lib/check_views.py` (`make check-views`) | the LEF's pins against the floorplan, each Liberty's port arcs against the routed timing of its corner | planned edge and layer; 1 ps |
| `signoff/scripts/idle_power.py` | standard-cell power of the workload's busy, wait and idle windows | at most 15% |

| Folder | Contents |
| --- | --- |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the testbenches and the project's simulation models of the macro and the clock-gate cell |
| `model/` | the Python reference model, its self-check and the test-case generator |
| `tests/cases/` | test inputs and expected outputs written by `model/gen_cases.py` |
| `constraints/` | the SDC for the functional and scan shift modes |
| `flow/` | the flow's Tcl and Python, by stage |
| `signoff/` | the sign-off configuration, the specification's limits, the open items and the project's own checks |
| `views/` | the committed hand-off LEF and Liberty, copied from the build by `make update-views` |
| `make/` | the Makefile's parts for hand-off views and analyses |
| `tests/faults/` | the deliberate faults that show each own check fail |
| `doc/` | the specification, the interface, the review table, the integration notes and the analyses |
| `runs/` | the table of runs and the record of each run that decided something |
