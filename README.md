# circle_lde

circle_lde is the Mersenne-31 circle-FFT low-degree extension engine of a STARK proof accelerator. It takes a
trace column of 2^4 to 2^11 M31 elements on its canonical circle domain, runs an inverse circle FFT, scales by 1/N
and evaluates the result on both twin cosets of the blowup-2 domain, so that 2N values leave for the commitment
hash engine. Four butterfly units work out of six fakeram7_256x256 macros (three tile buffers, three twiddle
tables). The block is flat on ASAP7 at 1.125 GHz (889 ps), with an AXI4-Stream input on the west edge, an
AXI4-Stream output on the east edge and APB, the done interrupt and scan on the south edge.

![Routed layout](runs/route.png)

The picture is the routed layout of run R08. The west column holds tile buffers C and W0, the middle column W1
and twiddle table I, and the east column the forward twiddle tables F0 and F1. The datapath sits in the spine
between the west and middle columns, and control, APB and the clock root in the band at the south.

**The block is not signed off.** The routed layout of R08 meets setup at every corner, capacitance, DRC on the
deck's windows and LVS; it misses hold by at most 5.0 ps in the functional mode and by up to
55.8 ps in shift mode, data slew on 33 pins, clock slew at TT on 62 clock pins, and port register skew on two
registers. Each miss stands in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen at commit 3158098, the last commit that changed `rtl/`; runs R04 to R08 all
use it. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Figures come from commit 3158098's RTL; the run named in the last column made each one.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Bit-exact on every size 2^4 to 2^11, both cosets | all | all pass on the RTL, the synthesized and the final netlist | R04, R08 bench and gatesim |
| Cycles per 2^11 column times units | at most 40,000 | 8,789 x 4 = 35,156 | R04, bench `workload` |
| Read-to-write latency | at most 13 | 12 (11 for strides 1, 2, 4) | R04, `latency_tb` |
| Butterfly units | 2 to 4 | 4 | R01 |
| Placed cells | about 50,000 | 48,270 placed, 53,652 routed (taps aside) | R03, R08 |
| Setup slack at SS, placed, ideal clocks | at least -44 ps | +10.3 ps | R03 |
| Setup slack, routed, every corner | at least 0 | +10.7 ps at SS, +130.6 ps at TT, +172.8 ps at FF | R08 |
| Hold slack, routed, functional mode | at least 0 | -0.9 / -2.1 / -5.0 ps at SS / TT / FF (1 / 1 / 18 endpoints) | R08 |
| Hold slack, routed, shift mode | at least 0 | -55.8 / -41.3 / -34.8 ps at SS / TT / FF | R08 |
| Port registers from the mean clock arrival | at most 44.45 ps | 73.5 ps at SS on 2 of 541 | R08 |
| Clock pin slew at TT | at most 60 ps | 159.2 ps, 62 of 6,261 pins over | R08 |
| Core aspect, utilization | 1.2, 54% | 191.2 x 229.5 um (1.200), 55.39% routed | R03, R08 |
| SLVT share | at most 32% | 0.5% | R08 |
| Idle to full-load standard-cell power | at most 15% | 5.21% idle, 9.61% with a job waiting | R08 |
| Static IR drop per rail | at most 3% | 0.72% (5.0 mV), fed over every M9 strap | R08 |
| DRC, LVS | clean | router 0; kit deck 0 judged markers in 96 drawn windows; LVS passes | R08 |
| Scan chains | 16, balanced within one flop | 16 of 391 or 392 flops, shift simulation passes | R08 |
| Coverage, lines and branches | at least 90% | 100%, 98.4% | R08 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | R08 |

Idle power and anything that touches the macros rest on the macros' typical-only timing view and 5 mW per macro,
so those figures are estimates.

## What is closed and what is open

Closed: the specification, reference model and test cases; the RTL at full size with four units, frozen; the
benches (ten runs, latency, macro model, four-state reset); constraints for both modes; the flow from synthesis
to GDS with content-stamped stages, including clock groups balanced beside their gates and timing repair at
global route; scan chains and their shift simulation; the project's own checks; CI.

Open: hold in shift mode (the flow repairs hold in the functional mode only) and the last picoseconds at FF,
clock slew at TT and the skew of two port registers that the flow's search does not find, data slew on 33 pins,
and a routed ECO stage whose detailed route does not yet stay incremental (`make eco`, off the chain).
Each miss stands in `signoff/pending` with its figure.

## Using the repository

The tools come with the machine: OpenROAD and ORFS (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the ASAP7 kit in `$PDK_ROOT`. The project's sign-off is the installed `signoff` command,
which the project needs and does not contain; only its SIGNOFF PASS counts as signed off.

| Command | What it does | Time on this machine |
| --- | --- | --- |
| `make ci` | the test command, which `.ci/run` runs on every landing | 9.5 min from a clean clone of commit ce90036 |
| `make model-check` | the reference model against direct evaluation | 1 s |
| `make sim-checks` | the macro model's directed test and the four-state reset simulation (Icarus) | 10 s |
| `make place report-place THREADS=8` | synthesis through placement | synthesis 1.5 min, floorplan 0.5 min, global placement 6 min, placement 1.2 min |
| `make gds handoff THREADS=8` | scan stitch, clock tree, routing, GDS and hand-off views | scan 0.5 min, tree 11 min, global route with repair 6.6 min, detailed route 36 min, finish and GDS 1.5 min, views 2.2 min (R08; views R05) |
| `make signoff` | all of the above, then the signoff command whole and the project's own checks | R08 ran the command in six groups side by side: DRC 13.4 min, timing 7.6 min, layout 11.7 min, function 6.6 min, logic and rtl under 2 min each; the own checks about 10 min |

The project's own checks cover what the signoff command does not measure. Each exits non-zero on a miss or when
it cannot run, and each was seen to fail once on a bad input.

| Check | What it holds | Bar |
| --- | --- | --- |
| `tb/scan_shift_check.py` | a shift through all 16 chains of the layout's netlist | every bit |
| `tb/reset_x_check.py` | no control output unknown after reset, four-state, Icarus | 0 or 1 |
| `signoff/scripts/utilization.py` | cells, taps and macros over the core | 54% +- 2 points |
| `signoff/scripts/vt_mix.py` | SLVT share of the standard cells | at most 32% |
| `signoff/scripts/clock_tree.py` | insertion delay and skew per clock, mode and corner, port registers from the mean | 44 ps |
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
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the table of runs and the record of each run that decided something |
