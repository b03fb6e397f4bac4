# circle_lde

circle_lde is the Mersenne-31 circle-FFT low-degree extension engine, one of 16 in a STARK proof accelerator. It
takes a trace column of 2^4 to 2^11 M31 elements on its canonical circle domain, runs an inverse circle FFT, scales
by 1/N and evaluates the result on both twin cosets of the blowup-2 domain, and the 2N values leave for the
commitment hash engine. The block is flat on ASAP7 at 1.125 GHz (889 ps), with about 50,000 placed cells and four
butterfly units that work out of six fakeram7_256x256 macros (three tile buffers, three twiddle tables). A 1.2 GHz
speed grade of the same block (833 ps) serves the accelerator's faster bin.

![Routed layout](runs/route.png)

The picture is the routed layout of run R16, release 1.3, drawn by `flow/lib/route_picture.tcl` with the routing
hidden. It is release 1.2's layout with the error interrupt's 37 cells added beside the APB registers at the south
edge (runs/r16_added_cells.png shows them). The input stream enters on the west edge, the output stream leaves on
the east edge, and APB, the job interrupt and scan are on the south edge. The macro columns hold tile buffers C and
W0 in the west, W1 and twiddle table I in the middle, and the forward twiddle tables F0 and F1 in the east.
Butterfly units are cyan, operand and result shuffles magenta, ingress and egress red, twiddle ports and selects
dark green, control dark magenta, clock buffers and gates green, hold buffers yellow and repair buffers blue.

## Targets and results

Figures come from commit 3158098's RTL, each from the run in its column's head or in the last column. The R15
column is sign-off's on release 1.2, with R14's figures on release 1.1 in parentheses, and the R16 column is
sign-off's on release 1.3's ECO layout from the same `make signoff` as a rebuilt R15. Release 1.4's build R17 rebuilt
both layouts byte for byte, and its sign-off runs gave every one of these figures again. The R23 column is
sign-off's on release 1.5 at the grade's limits (833 ps), on a layout byte for byte R20's, with utilization, idle
power, port registers and tree slew from the project's own scripts. Idle power is at SS from release 1.5.1's
build R27, which rebuilt all three layouts from one clean checkout and signed each off at the release bars.
Release 1.5.2's build R28 and release 1.5.3's build R29 rebuilt them byte for byte and signed each off again.

| Target (the specification's) | Limit | 1.125 GHz block, release 1.2 (R15) | Error interrupt ECO, release 1.3 (R16, R17) | 1.2 GHz grade, release 1.5 (R23) | Runs |
| --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS circle_lde, 31 passed | SIGNOFF PASS circle_lde_eco_error_irq, 31 passed | SIGNOFF PASS circle_lde_1200mhz, 32 passed | release runs of R15, R16, R17, R23, R27, R28 and R29 |
| Bit-exact on every size 2^4 to 2^11, both cosets | all | all pass on the RTL, the synthesized and the final netlist | the same, on the patched RTL and its netlists | the locked bench passes at 833 ps on the RTL, the synthesized and the final netlist | R04, R15 and R16 bench and gatesim |
| Cycles per 2^11 column times units | at most 40,000 | 8,789 x 4 = 35,156, every size at its schedule back to back | 8,789 x 4 | 8,789 x 4 = 35,156 (136,600 columns per second, against 128,000 at 889 ps) | R04, R12, `throughput_tb`, R15 and R16 bench |
| Read-to-write latency | at most 13 | 12 (11 for strides 1, 2, 4) | unchanged | 12, release 1.2's RTL | R04, `latency_tb` |
| Butterfly units | 2 to 4 | 4 | 4 | 4 | R01 |
| Placed cells | about 50,000 | 48,364 synthesized, 55,971 routed (taps aside) | 48,368 resynthesized, 56,008 routed | 48,364 synthesized, 52,860 routed | R15, R16 |
| Setup slack at SS, placed, ideal clocks | at least -44 ps | +1.1 ps (R03: +10.3) | not placed again | not measured | R15 |
| Setup slack, routed, every corner | at least 0 | +8.3 / +142.7 / +182.0 ps at SS / TT / FF (R14: +24.8 at SS) | +8.3 / +142.7 / +182.0 ps | +7.1 / +116.1 / +161.1 ps at 833 ps | R15, R16 |
| Hold slack, routed, both modes | at least 0 | +23.1 / +16.0 / +5.9 ps at SS / TT / FF (shift +19.6 / +16.0 / +5.9) | +20.9 / +11.9 / +5.3 ps (shift +18.3 / +11.9 / +5.3) | +2.3 / +11.1 / +4.5 ps in func and shift | R15, R16 |
| Port registers from the mean clock arrival | at most 44.45 ps | 30.4 / 22.1 / 24.2 ps at SS / TT / FF (R14: 40.0 / 38.0 / 37.9) | 30.4 ps at worst | 36.9 / 24.2 / 24.9 ps against 41.65 ps (5% of 833 ps) | R15, R16 |
| Clock pin slew at TT | at most 60 ps | 26.2 ps at the worst register or macro pin, every tree pin within 46.0 ps (R14: 55.8 ps) | 26.2 ps, clock tree check passes | every tree pin within 50.6 ps | R15, R16 |
| Data slew, capacitance, fanout | Liberty's and the SDC's | met, worst data slew 251 ps at SS and 215 ps at FF (a build of 5dc2869: 71 pins over 320 ps, 372 ps) | met | met | R15, R16 |
| Mean clock arrival at the registers | none | 514.0 / 390.9 / 320.3 ps at SS / TT / FF (R14: 479.7 / 363.7 / 297.5) | 514.0 / 320.3 ps at SS / FF (flow report) | 430.6 / 327.8 / 269.2 ps | R15, R16 |
| Core aspect, utilization | 1.2, 54% | 191.2 x 229.5 um (1.200), 55.98% routed | 55.99% | release 1.2's core, 55.61% routed | R03, R15, R16 |
| Die area (outline fixed at RTL freeze) | 45,300 to 46,100 um2 | 45,720 um2 | 45,720 um2 | 45,720 um2, release 1.2's die (195.534 x 233.820 um), held by the grade's goals | R15, R16 |
| SLVT share | at most 32% | 0.51% | 0.51% | 0.50% | R15, R16 |
| Idle to full-load standard-cell power at SS, 0.63 V, 100 C | at most 15% | 9.96% idle, 14.38% with a job waiting (7.09%, 11.62% at TT) | 9.96%, 14.38% | 7.57% idle, 11.95% with a job waiting (4.92%, 9.40% at TT) | R27 |
| Static IR drop per rail | at most 3% | 0.79% (5.54 mV), fed over every M9 strap | 0.79% (5.54 mV) | 0.85% (5.93 mV) | R15, R16 |
| DRC, LVS, routing | clean | 0 deck and 0 router markers, LVS passes | the same | 0 deck and 0 router markers, LVS passes | R15, R16 |
| Scan chains | 16, balanced within one flop | 16 of 391 or 392 flops, shift simulation passes | 16 of 391 or 392 flops (6,262), passes | release 1.2's 16 ports and lengths, shift simulation passes | R15, R16 |
| Coverage, lines and branches | at least 90% | 100%, 98.4% | 100%, 98.4% | passes, release 1.2's RTL | R15, R16 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | passes, release 1.2's RTL | R15, R16 |
| ECO cells added, moved, removed (the ECO's own goals) | at most 60, 0, 0 | n/a | 37, 0, 0 (none resized, 132 nets routed again) | n/a | R16 |

Idle power and anything that touches the macros rest on the macros' typical-only timing view and 5 mW per macro,
so those figures are estimates. The RTL is frozen at commit 3158098, the last commit that changed `rtl/`. Runs R04
to R18 all use it, the ECO layouts of R16 and R17 with the ECO's patch on a copy. An RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

## Open items and limits

The release notes give each item in full under the known limits of its release.

* **The grade's tree misses two of its own targets**, which are not limits of the specification. One table-write
  register below six reach repeaters puts the register spread at SS at 327.9 ps against 170 ps, and the forward
  twiddle select's word registers arrive 206 ps after the twiddle registers, on the grade's worst path (+7.1 ps).
  This holds on R20, R21 and R23. R22's tree over the macros was not routed, and its scripts are not in release 1.5.
* **The wait window's idle share at SS is 14.38%** on release 1.2 and its ECO, 0.62 points under the 15% bar
  (R27). Leakage is a third of the idle window at SS, and the input port buffers toggle with the testbench's
  random bus while no beat is offered.
* **The flow variant `one_tree`**, planned as release 1.6 with one clock tree for both grades (`make signoff
  grade-signoff VARIANT=one_tree`), is not released. Its second routed try, R25, signed off the 1.2 GHz grade;
  the 1.125 GHz layout and its ECO failed on four deck markers beside a clock net, and both grades missed the 60 ps
  tree slew target. The released stages keep their stamps, and `make` without `VARIANT` builds release 1.5.3.
* The marker rounds' repeat rule (release 1.4) has acted only in a scratch trial, not in R17's build.
* Utilization is 55.98% on release 1.2 and 55.99% on release 1.3, against the check's 54% +- 2, so a repair or
  ECO that adds cells needs a larger outline, which the locked die area allows only up to 46,100 um2.
* On release 1.3 the worst hold at TT and FF is the ECO path from `apb_paddr[0]` (+11.9 and +5.3 ps).
* The ECO's netlist is added logic on the released nets, held by equivalence to the resynthesized netlist.
* Rebuilds have been compared at eight threads on this machine only, and release 1.3's ECO was built at eight
  threads only (its four-thread tries were not compared byte for byte).
* Setup at SS is +8.3 ps on release 1.2, against R14's +24.8 ps, on a path through three fanout-bar buffers.
* The routed ECO's `repair_design` sizes repeaters on its own wire estimate, not on the extracted parasitics, and
  its rounds route on the detailed route's guides, since the global router writes none on a routed database.
* The slowest registers arrive 140 ps after the mean at SS (654.4 against 514.0 ps) on release 1.2.

## Using the repository

The tools come with the machine: OpenROAD and ORFS (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the ASAP7 kit in `$PDK_ROOT`. The project's sign-off is the installed `signoff` command, which
the project needs and does not contain. Only its SIGNOFF PASS counts as signed off. The test command is `make ci`,
which `.ci/run` calls on every landing.

| Command | What it does | Time on this machine |
| --- | --- | --- |
| `make ci` | the test command: the bench, coverage and mutants on the released RTL and on the ECO's patched copy, the bench at the 1.2 GHz grade's period, and the flow through placement and the scan stitch under `-j 2`, with the floorplan and scan targets held on the stitched database and two damaged copies of it that must fail the chain check | 15 min 11 s from a clean clone of commit c4c6a5b with an empty HOME, beside the release build (R27); 17 min 31 s at 025ca8a without the scan stitch (R23) |
| `make model-check` | the reference model against direct evaluation | 1 s |
| `make sim-checks` | the macro model's directed test and the four-state reset simulation (Icarus) | 10 s |
| `make place report-place THREADS=8` | synthesis through placement | synthesis 1.4 min, floorplan 0.5 min, global placement 4.5 min, placement 1.1 min (R17) |
| `make gds handoff THREADS=8` | scan stitch, clock tree, routing, the routed ECO with its clock and marker rounds, GDS and hand-off views | scan 0.4 min, tree 36.2 min, global route with repair 12.9 min, detailed route 35.4 min, ECO 28.7 min, finish and GDS 1.5 min, views 3.7 min and route report 6.9 min (R17, beside another build) |
| `make signoff THREADS=8` | all of the above, the view check, the signoff command and the project's own checks, then the same for the ECO layout after its stages | 4 h 3 min for both layouts from an empty build folder in a clean clone, with other runs beside it (R17); 2 h 41 min for release 1.2 alone (R15) |
| `make eco-handoff eco-report-route THREADS=8` | the ECO on the released routed database: resynthesis of the patched copy, added logic, apply, repair, finish, GDS, views | 40 min after release 1.2's route (R17, beside other runs) |
| `make grade-signoff THREADS=8` | the 1.2 GHz grade: release 1.2 first, then the grade's floorplan from release 1.2's layout, placement, scan, tree, routing, ECO, views and checks | 3 h 26 min after release 1.2's build, beside `make signoff` (R23) |
| `make grade-ci` | the grade's constraints and design description, and the locked bench at 833 ps | 0.5 min |
| `make update-views`, `make eco-update-views`, `make grade-update-views` | copy each layout's hand-off LEF and Liberty views from the build into `views/`, `views/error_irq/` and `views/grade_1200mhz/` | not timed |
| `make analyses` | throughput, latency and idle power analyses into `build/analyses`, after building the routed layout where there is none | 7.3 min on a routed build |

Each command runs from an empty build folder and builds what it needs, also under `make -j` apart from the two
goals named above. The flow's stages follow one another, so `-j` gains nothing inside the flow, and the hand-off
stage writes its three corners side by side at any `-j`. Under `make -j 2 signoff` the released layout's checks and
sign-off run (33 min in R17's serial run) go beside the ECO's stages, and R17 did not time a `-j 2` run. `THREADS`
sets each tool's threads, so `-j 2` with `THREADS=8` asks for up to 16 cores. CI builds its flow part under `-j 2`.

The project's own checks (scan shift, four-state reset, utilization, Vt mix, clock tree, view check and idle power)
cover what the signoff command does not measure. Each exits non-zero on a miss or when it cannot run, and each has
a fault in the sign-off configuration that must turn it from pass to fail. The release notes, section Project
checks of release 1.5, give each check with its bar, and release 1.5.1 measures idle power at SS.

## Documents and folders

The documents are in `doc/`. They are circle_lde architecture (the architecture specification), circle_lde
interface (everything visible at the ports), circle_lde integration notes (outline, pins, supplies, clocks, budgets,
scan, macros and hand-off views for the chip), the release notes (titled by the newest release, newest first),
circle_lde design review (the review table) and circle_lde throughput, latency and idle power (the analyses). The
table of runs, circle_lde runs, and the record of each run that decided something are in `runs/`.

`rtl/` holds the RTL, one module per file, `tb/` the benches and the project's models of the macro and the
clock-gate cell, `model/` the Python reference model with its self-check and case generator, `tests/cases/` the test
inputs and expected outputs that `model/gen_cases.py` writes, `tests/faults/` the own checks' deliberate faults, and
`constraints/` the SDC for both modes. `flow/` holds the flow's Tcl and Python by stage (the grade's outline, pin
and scan scripts in `flow/circle_lde/grade/`), `signoff/` the sign-off configurations, the specification's limits,
the open items and the own checks, and `views/` the committed hand-off views of each layout. `eco/error_irq/` holds
the ECO of release 1.3 (patches, added logic, mapping, apply script, picture and cell comparison), and `make/` the
Makefile's parts for views, analyses, the ECO and the grade (`make grade-miss` and `make grade-classes` among them).
