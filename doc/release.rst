circle_lde release 1.0
======================

Release 1.0 is the routed circle_lde block of run R12, built from commit 169eae2 by ``make signoff THREADS=8``
in a clean checkout with an empty build folder. The RTL is that of the RTL freeze (commit 3158098).

Verdict
-------

The whole sign-off run on the release build, from the project's root with ``--record``, printed

    SIGNOFF OPEN circle_lde (not signed off): 28 passed; open: clocks, faults; not applicable: frozen, antenna, levels, record

and the release run, ``signoff run signoff/circle_lde.toml --release``, printed

    SIGNOFF FAIL circle_lde (not signed off): 29 passed; failed: clocks, faults; not applicable: frozen, antenna, levels

**Release 1.0 is not signed off.** Both runs fail or leave open the same two items. The specification holds every
register on a path from or to a port within 5% of the clock period (44.45 ps) of the mean clock arrival; R12
misses that on 1 / 35 / 43 of its 541 port registers at SS / TT / FF, worst ``u_egress/output_data[31]`` at 44.5
/ 49.4 / 53.8 ps. These are the ``m_axis`` output registers of the egress east leaves, fed by chains from one
clock net whose load keeps them late. The project's clock tree check fails on the same registers and on 41 tree
pins over 60 ps of slew at TT, so the fault that should show that check turn from pass to fail cannot be judged.
R11 met the port registers (28.9 ps at worst) with long unbuffered clock wires, which broke the tree pin slew bar
at 82 pins; no layout yet meets both. Everything else passed, including routing, DRC and LVS, which R11 missed.


After release 1.0
-----------------

Run R13 (``runs/r13_tree_slew.rst``) rebuilt the clock tree of the same RTL and placement after the release. It
meets the port register skew that R12 misses (39.8 / 37.8 / 37.8 ps at SS / TT / FF against 44.45 ps), with setup
and hold met at every corner, and is not signed off either: the project's clock check fails on 2 tree pins (95.3
and 68.6 ps at TT) whose wire crosses the middle macros, and the routed ECO left 9 router and 4 deck spacing
markers. The views under ``views/`` at the head of the repository are R13's; release 1.0's are those of its commit,
listed below.


What was checked
----------------

The installed ``signoff`` command judged the block as a whole, with the specification's limits: the testbench on
the RTL and on the synthesized and final netlists, line and branch coverage and mutants, equivalence, clock-domain
crossings, setup and hold in the functional and scan shift modes at SS, TT and FF with extracted parasitics and 5%
OCV, port budgets and the port registers' clock skew, slew, capacitance and fanout, placement, routing, the power
grid, static IR drop, DRC and LVS, the committed views against fresh ones, and the goals on throughput and the
outline. The project's own checks ran
on the same layout: the scan shift simulation through all 16 chains, the four-state reset simulation, utilization,
the Vt mix, the clock tree (latency, port registers and slew at every tree pin), idle power and the view check.

Sign-off's figures on the release build (extracted parasitics, 5% OCV, the SDC's uncertainty):

==============================================  ===========================================================
Figure                                          R12
==============================================  ===========================================================
setup slack, func, SS / TT / FF                 +7.7 / +132.9 / +184.0 ps
hold slack, func, SS / TT / FF                  +13.0 / +11.5 / +5.4 ps (shift: +12.8 / +11.5 / +5.4 ps)
port registers from the mean clock arrival      44.5 / 49.4 / 53.8 ps at SS / TT / FF against 44.45 ps: missed
clock pin slew at TT                            47.4 ps at the worst register or macro clock pin
mean ``core_clk`` arrival, SS / TT / FF         466.4 / 350.4 / 285.1 ps
routing, DRC, LVS                               0 router markers, 0 deck markers, LVS clean
power at TT on the workload                     66.1 mW, 5.1 mW of it the clock, 36.1 mW the macros' estimate
static IR drop                                  0.73% (5.12 mV) against 3%
cells, cell area, utilization                   54,634 without taps, 7,479.6 um2, 55.59%
die                                             195.534 x 233.820 um (45,720 um2)
coverage, mutants                               lines 100%, branches 98.4%; 29 of 30 and 19 of 20 caught
==============================================  ===========================================================

The project's own checks on the same layout: scan shift PASS (16 chains, 6,260 flops), four-state reset simulation
PASS, view check PASS (largest difference 0.67 ps), utilization PASS (55.59%), Vt mix PASS (SLVT 0.33%), idle power
PASS (idle 6.03% and wait 10.45% of busy), and the clock tree check FAIL on the port registers above and on 41 of
6,934 tree pins over 60 ps of slew at TT (worst 117.0 ps at ``clock_reach_86/A``).


Delivered views
---------------

``make handoff`` writes the views into ``build/handoff``, each corner's timing view in an OpenROAD session of its
own. The LEF abstract and the three Liberty files are also committed under ``views/``; sign-off rebuilds and
compares them. The integration notes describe each view and how to use it.

.. include:: release_views.rst


Known limits
------------

* **The macros' timing is typical only.** The kit's fakeram7_256x256 has one Liberty view, at the typical corner.
  The constraints derate its cell delays by 10% early and late, twice the cells' OCV, at every corner; nothing
  measures how far the macro really moves at SS or FF. Power assumes 5 mW for each macro in the busy window, a
  figure of the specification and not a measurement, so every power and idle-power figure that includes the
  macros is an estimate.
* **IR drop is fed at every M9 strap.** Sign-off holds each rail at its ideal voltage on all 18 of its M9 straps
  and loads the grid with the workload's power at TT. The chip's bumps or grid above the block are not modelled:
  a chip grid that reaches fewer strap points, or a drop in the chip grid itself, adds to the block's
  0.73% of the 3% limit.
* **What the decks cover.** ASAP7 has no sign-off decks. DRC runs the flow's KLayout deck, and on a die of this
  size it checks a fifth of the 10 um windows (96 of 480), not every window. LVS holds each cell's layout to its
  library's and traces the GDS's metal and vias to every pin, supplies included; it extracts no devices. The
  macros are black boxes: their pins, spacing and shorts to their metal are checked, not their insides.
* **The Liberty views carry the late clock-to-output only.** The early arrival of an output is 10 to 38 ps earlier
  (R08), so a chip that reads hold at the block's outputs from the Liberty views is optimistic by that much;
  flat timing with the netlist and SPEF is exact.
* **Shift timing on the netlist** needs a copy of the kit's sequential Liberty without the ICG cells' condition
  on their falling arc, as the integration notes describe; the stock files pass no rising clock edge through a
  gate whose SE is held at 1.
* **Scan** covers every flop, not the macros; there are no capture patterns and no ATPG run.


Stage times
-----------

Times of ``make signoff THREADS=8`` from the clean clone on this machine (15 cores), with other runs beside the
tree step:

===============================  ==========
Stage                            Time
===============================  ==========
synthesis                        1.5 min
floorplan                        0.5 min
global placement                 6.4 min
placement with repair            1.2 min
scan stitch                      0.6 min
clock tree with repair           26.8 min
global route with repair         12.8 min
detailed route                   36.0 min
routed ECO with marker rounds    24.7 min
finish and GDS                   1.6 min
hand-off views                   3.8 min
route report and picture         7.3 min
whole sign-off run               17 min in the clone alone, 38 min beside a second whole run and CI
===============================  ==========
