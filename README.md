# circle_lde

circle_lde is the Mersenne-31 circle-FFT low-degree extension engine of a STARK proof accelerator. It takes a
trace column of 2^4 to 2^11 M31 elements on its canonical circle domain, runs an inverse circle FFT, scales by 1/N
and evaluates the result on both twin cosets of the blowup-2 domain, so that 2N values leave for the commitment
hash engine. Four butterfly units work out of six fakeram7_256x256 macros (three tile buffers, three twiddle
tables). The block is flat on ASAP7 at 1.125 GHz (889 ps), with an AXI4-Stream input on the west edge, an
AXI4-Stream output on the east edge and APB, the done interrupt and scan on the south edge.

![Routed layout](runs/route.png)

The picture is the routed layout of run R11, drawn by `flow/lib/route_picture.tcl` with the routing hidden. The
west column holds tile buffers C and W0, the middle column W1 and twiddle table I, and the east column the forward
twiddle tables F0 and F1. Cells are coloured by unit: butterfly units cyan, operand and result shuffles magenta,
ingress and egress red, twiddle ports and selects dark green, control dark magenta, clock buffers and gates
green, hold buffers yellow, and repair buffers blue. The datapath fills the spine between the west and middle
columns, the egress bank the north end of the spine and the east channel, and control, APB and the clock root the
band at the south.

**The block is not signed off.** Run R11 is the closing layout of this stage: R10's tree by plan, shift-mode
hold repaired before routing and the routed ECO, rerun with the ECO keeping the router's patches. It meets setup
(+25.1 ps at SS) and hold in both modes at every corner (+6.3 / +6.6 / +2.0 ps at SS / TT / FF), port register
skew (28.9 ps at worst against 44.45 ps), clock pin slew, LVS and the rest of sign-off's checks, with the mean
clock arrival down from 453 ps (R08) to 408 ps at SS. Still open: one data slew pin at 0.329 ns against 0.32 ns,
39 router spacing markers and 4 DRC markers where the ECO's rerouted wires meet wires it held fixed, and the slew
of 82 clock tree buffer pins that the project's own clock check reads. The whole sign-off run on R11 printed
"SIGNOFF FAIL circle_lde (not signed off): 25 passed; failed: lvs; open: routing, drc, electrical, faults". Its one
failure was the pending row for R10's missing GDS wires, under which nothing fails on R11 and which
`signoff/pending` no longer lists; `signoff run --only lvs,electrical` with the committed list then printed PASS
for LVS and OPEN for electrical. Each miss stands in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen at commit 3158098, the last commit that changed `rtl/`; runs R04 to R11 all
use it. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Figures come from commit 3158098's RTL; the run named in the last column made each one.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Bit-exact on every size 2^4 to 2^11, both cosets | all | all pass on the RTL, the synthesized and the final netlist | R04, R11 bench and gatesim |
| Cycles per 2^11 column times units | at most 40,000 | 8,789 x 4 = 35,156; every size at its schedule back to back | R04, `throughput_tb` |
| Read-to-write latency | at most 13 | 12 (11 for strides 1, 2, 4) | R04, `latency_tb` |
| Butterfly units | 2 to 4 | 4 | R01 |
| Placed cells | about 50,000 | 48,270 placed, 55,158 routed (taps aside) | R03, R11 |
| Setup slack at SS, placed, ideal clocks | at least -44 ps | +10.3 ps | R03 |
| Setup slack, routed, every corner | at least 0 | +25.1 / +147.3 / +193.3 ps at SS / TT / FF | R11 |
| Hold slack, routed, both modes | at least 0 | +6.3 / +6.6 / +2.0 ps at SS / TT / FF | R11 |
| Port registers from the mean clock arrival | at most 44.45 ps | 18.4 / 20.1 / 28.9 ps at SS / TT / FF | R11 |
| Clock pin slew at TT | at most 60 ps | met at every register and macro pin; 82 of 6,870 tree pins over, worst 197.3 ps | R11 |
| Data slew | at most 0.32 ns | one pin at 0.329 ns | R11 |
| Mean clock arrival at the registers (no limit) | | 408.4 / 313.6 / 260.3 ps at SS / TT / FF (R08: 453.0 / 339.3 / 275.5) | R11 |
| Core aspect, utilization | 1.2, 54% | 191.2 x 229.5 um (1.200), 55.70% routed | R03, R11 |
| Die area (outline fixed at RTL freeze) | 45,300 to 46,100 um2 | 45,720 um2 | R11 |
| SLVT share | at most 32% | 0.34% | R11 |
| Idle to full-load standard-cell power | at most 15% | 5.21% idle, 9.54% with a job waiting | R11 |
| Static IR drop per rail | at most 3% | 0.76% (5.35 mV on VSS), fed over every M9 strap | R11 |
| DRC, LVS | clean | LVS passes; DRC 4 markers in 96 windows, router 39 markers | R11 |
| Scan chains | 16, balanced within one flop | 16 of 391 or 392 flops, shift simulation passes | R11 |
| Coverage, lines and branches | at least 90% | 100%, 98.4% | R11 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | R11 |

Idle power and anything that touches the macros rest on the macros' typical-only timing view and 5 mW per macro,
so those figures are estimates.

## What is closed and what is open

Closed: the specification, reference model and test cases; the RTL at full size with four units, frozen; the
benches; constraints for both modes, with shift mode holding both resets inactive as the tester must; the flow
from synthesis to GDS with content-stamped stages, a clock tree built by plan (trunk from the port, root at the
sinks' centroid, branch balance, port registers taken from the timing graph), shift-mode hold repaired after
the tree, hold mended where `repair_timing` stops, and an incremental routed ECO at every corner of both modes in
the chain to finish; scan chains and their shift simulation; the hand-off views and their check; the analyses of
throughput, latency and idle power; the own checks and their faults; CI.

Open: one data slew pin, 39 router and 4 DRC spacing markers where the ECO's rerouted wires meet held ones, and
the slew of 82 clock tree buffer pins that the project's own clock check reads (sign-off reads register and macro
pins only), which also leaves that check's fault unjudged. The tree step's leaf split took 464 data buffers for
clock leaves and typed their nets CLOCK, which left the slew pin unrepaired; the fix is known and has not been
run. The whole sign-off run runs in one process and reached its verdict in 22 min on R10 and R11. Release 1.0
has not been cut. Each miss stands in `signoff/pending` with its figure.

## Using the repository

The tools come with the machine: OpenROAD and ORFS (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the ASAP7 kit in `$PDK_ROOT`. The project's sign-off is the installed `signoff` command,
which the project needs and does not contain; only its SIGNOFF PASS counts as signed off.

| Command | What it does | Time on this machine |
| --- | --- | --- |
| `make ci` | the test command, which `.ci/run` runs on every landing | 9.5 min from a clean clone of commit 8da2524 |
| `make model-check` | the reference model against direct evaluation | 1 s |
| `make sim-checks` | the macro model's directed test and the four-state reset simulation (Icarus) | 10 s |
| `make place report-place THREADS=8` | synthesis through placement | synthesis 1.2 min, floorplan 0.5 min, global placement 6 min, placement 1.2 min |
| `make gds handoff THREADS=8` | scan stitch, clock tree, routing, the routed ECO, GDS and hand-off views | tree 10.4 min, global route with repair 14.2 min, detailed route 32.4 min, ECO 24 min, finish and GDS 1.3 min, views 3.5 min (R10, R11) |
| `make signoff THREADS=8` | all of the above, then the view check, the signoff command whole and the project's own checks | the whole signoff run 22 min (R10, R11), the own checks about 12 min |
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
