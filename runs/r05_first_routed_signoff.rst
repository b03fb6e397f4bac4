R05 First routed layout and the first whole sign-off run
========================================================

The RTL of commit 3158098 went from synthesis to GDS with ``make gds handoff THREADS=8``: placement, the scan
stitch (16 chains, one lockup latch), the clock tree with repair at SS and FF, global route, detailed route, fill
and the final database. ``signoff run signoff/circle_lde.toml -j 8 --out build/signoff/full`` then judged it whole,
and the project's own checks ran on ``6_final.odb`` with signoff's extracted SPEF.

Route
-----

Global route finished with no overflow (22.2% of the tracks used, at most 34.7% on M3). Detailed routing took
seven iterations (18,863, 2,241, 1,661, ..., 6, 0 violations) and 43 minutes on 8 threads, for 649 mm of wire
and 618,000 vias. The first global route stopped when the stock repair after global route put two buffers onto
macros, which the legalizer could not place (DPL-0036). For this run that repair was turned off
(``SKIP_INCREMENTAL_REPAIR``), so timing repair ends at the clock tree, and most of the misses below come from
that.

Verdict
-------

The whole run stopped before its verdict, so its remaining groups ran again as ``--only`` runs on the same
database (``build/signoff/drc``, ``route``, ``func`` and ``sdc``). Together they passed: lock, design, bench,
gatesim (every run on the synthesized and the final netlist, from three random starts and all ones), coverage,
mutants, goals, placement, size, grid, crossings, macros, LVS, parasitics, corners, equivalence, power, routing
(0 violations, 649 mm of wire, 618,257 vias, no opens or shorts), IR drop (0.76%, 5.3 mV, fed over every M9
strap, so it shows little about the real bumps) and exceptions. One check did not run at all: ``rtl`` (the final
netlist against the RTL), which the whole run had not reached and which takes over an hour alone; the
equivalence of the final netlist with the synthesized one passed. ``runs/signoff.csv`` holds the figures of a
``--record`` run of placement, size, slack and clocks on this layout. Structure failed only on the eight constant bits 31 of the output lanes and 21 unused APB
inputs, both by the specification; they are listed under ``[[allow]]`` now and structure passes on its own rerun.

================================  ================================================  ==============================
Check                             Worst figure                                      Cause
================================  ================================================  ==============================
setup, func, SS                   -225.9 ps, 211 endpoints, TNS -20.2 ns            m_axis_tready to the output
                                                                                    registers; no repair after the
                                                                                    tree's estimate
output setup, func, SS            -322.6 ps, 45 of 302 outputs                      egress output registers late
                                                                                    on the tree (up to 197 ps)
setup and output setup, func, TT  -52.3 ps and -111.8 ps                            as above
hold, func, SS / TT / FF          -108.5 / -117.2 / -125.4 ps, up to 908 endpoints  table write register into
                                                                                    table I's write data; macro
                                                                                    clocks late on the routed tree
hold, shift, SS / TT / FF         -251.2 / -209.5 / -188.2 ps, up to 961 endpoints  the flow repairs hold in the
                                                                                    functional mode only
slew and capacitance              1,490 pins over at SS (1.29 ns against 0.32 ns),  port registers moved after the
                                  12 pins over capacitance                          placement's buffering
port registers from the mean      197.3 ps at SS (bar 44.45 ps), 43 of 540          egress bank split between the
                                                                                    spine and the east channel
DRC                               333 M6.W.2 (M6 over 640 nm), 70 V7.M7.EN.1        the grid's via stacks from M5
                                                                                    to M8 in the spine
crossings bound                   15 scan-input paths between the clocks with no    the SDC cut them with full
                                  bound                                             false paths; now bounded
record                            no ``runs/signoff.csv`` yet                       recorded after this run
================================  ================================================  ==============================

The project's own checks on the routed database:

==============================  =========================================  ======
Check                           Figure                                     Result
==============================  =========================================  ======
scan shift simulation           16 chains of 391 or 392 flops, all pass    pass
utilization                     55.25% (cells, taps and macros)            pass
Vt mix                          SLVT 270 of 52,948 cells, 0.51%            pass
idle power (TT, signoff SPEF)   busy 34.83 mW, wait 3.25 mW (9.32%),       pass
                                idle 1.81 mW (5.20%)
clock insertion and skew        core_clk 287 to 547 ps at SS, mean 348 ps  fail
==============================  =========================================  ======

Figures for DR2 to DR7 on this layout: DR2 (gates forced on in reset) holds in the netlist that equivalence
proved and in the bench; DR4 fails, the egress output registers are up to 197 ps from the mean arrival; DR6
passes, the wait window draws 9.32% of full load; DR7 fails at this stage, but the worst paths are the ports and
the macro hold, not the multiplier, whose stages met at placement.

Next
----

In order: run ``repair_design`` before timing repair after the tree (a two-line change to
``flow/circle_lde/repair_after_tree.tcl``, not committed because it has not run yet), bring back the repair after global route with the
macro-buffer problem solved, add a shift-mode hold repair, fence the whole egress bank into the east channel at
global placement, and build the tree to the 60 ps clock slew bar at TT.
