R11 The routed ECO rerun on R10's routing, keeping the router's patches
========================================================================

R10's routed ECO extracted the database it then edited and wrote, and ``extract_parasitics`` drops the router's
patches from every wire it extracts: sign-off found 22,015 M2 minimum-area and 26,490 V1 enclosure markers among
others. Commit dd2d47e extracts the database to be edited in a session of its own (``flow/lib/extract_spef.tcl``)
and writes the ECO's result before extracting it for the report. R11 is ``make eco handoff report-route
THREADS=8`` on R10's routed database, everything before the ECO kept by its stamps.

ECO
---

The passes did what they did on R10, since they saw the same parasitics: the functional pass added 229 cells
(detailed route 564 s, 0 violations) and left setup at +22.2 ps and hold at +2.0 ps at FF in its own extraction,
and the shift pass found nothing to repair. The second functional pass again left one M2 short between two result
shuffle nets after its detailed route, and the Makefile dropped it for the shift pass's database.

Sign-off
--------

The whole run, ``make signoff-run SIGNOFF_FLAGS=--record``, took 21 min 51 s and printed:

    SIGNOFF FAIL circle_lde (not signed off): 25 passed; failed: lvs; open: routing, drc, electrical, faults;
    not applicable: frozen, antenna, levels, record

LVS failed only on its pending row for R10's three missing GDS wires, under which nothing fails on R11; the row
is gone from ``signoff/pending``, and ``signoff run --only lvs,electrical`` with the committed list then printed
PASS for LVS (7 of 7) and OPEN for electrical. The patches are back: against R10, the router's rules fell from about 29,000
markers to 39 and the deck's from about 28,800 judged markers to 4 (M4.S.2). Those that are left sit where a wire
that the ECO rerouted meets one that it held fixed, such as ``g_unit[2].u_butterfly/_00284_`` and ``net8225`` at
(88.17, 125.82) um on M4; the ECO's router doesn't check its held wires against the new ones, and sign-off is
the check that sees them.

========================================  ======================================
Figure (sign-off, extracted)              R11
========================================  ======================================
setup, func, SS / TT / FF                 +25.1 / +147.3 / +193.3 ps
hold, func and shift, SS / TT / FF        +6.3 / +6.6 / +2.0 ps
port registers from the mean              28.9 ps at worst (FF), none over
clock pin slew at TT                      none over
data slew                                 1 pin at SS, 0.329 ns
mean core_clk arrival                     408 ps at SS
power at TT on the workload               66.0 mW (clock 4.9 mW)
IR drop                                   0.76% (5.35 mV on VSS)
mutants                                   29 of 30, 19 of 20
cells, cell area                          55,158, 7,528.4 um2
========================================  ======================================

The project's own checks on R11: scan shift PASS (16 chains, 6,260 flops), view check PASS (1 ps), utilization
PASS (55.70%), Vt mix PASS (SLVT 0.34%), idle power PASS (idle 5.21%, wait 9.54% of busy, on the flow's SPEF),
clock tree FAIL on tree pin slew (82 of 6,870 pins over 60 ps at TT, worst 197.3 ps) with every port register
within 28.9 ps of the mean. Faults caught 6 of 7; the clock tree check's fault stays unjudged while the check
misses without it. ``runs/signoff.csv`` was re-recorded on R11.
