R08 Routed layout with the net names fixed, judged by every sign-off check
==========================================================================

R06's flow ran again from the clock tree with commit 6050c00, in which the delay buffers' output nets take a name
of their own, with ``make finish gds THREADS=8``. Clock tree, global route and repair came out as in R06 (the
same 577 hold buffers after the tree, the same +3.2 ps setup and +5.1 ps hold after repair at global route).
Detailed routing took 35.8 minutes on 8 threads to 0 violations, with 519 mm of wire and 558,945 vias.

Sign-off
--------

Every check ran once on this layout, in six ``signoff run --only`` groups side by side, each with its own
``--out`` (timing into ``build/signoff/circle_lde``, the rest under ``build/signoff/r08``), since the whole run
in one process had stopped before its verdict in R05. A ``--record`` run of placement, size, slack and clocks
then wrote ``runs/signoff.csv``.

Passed: lock, design, bench, coverage (lines 100%, branches 98.4%), mutants (29 of 30, control 19 of 20),
gatesim (every bench run on the synthesized and the final netlist, from three random starts and from all ones),
goals, size, equiv, rtl (the final netlist against the RTL, 67 s), structure, crossings, placement, macros, grid,
routing (0 violations, no opens or shorts), power (65.6 mW on the workload at TT, 36.1 mW of it in the macros'
estimate), IR drop (0.72%, 5.0 mV on VSS, fed over every M9 strap), LVS, parasitics, corners, sdc, constrained
and exceptions. DRC found no judged marker in the 96 windows that it drew; its only failures were the two pending
rows for M6.W.2 and V7.M7.EN.1, which the grid's six-row via stacks removed, and which are now gone from
``signoff/pending``. Not applicable: antenna, frozen, rebuilt, levels, faults, record (the first record).

Failed, each with a row in ``signoff/pending``:

==============================  ===============================================  ================================
Item                            Figure                                           Cause
==============================  ===============================================  ================================
hold, func, SS / TT / FF        -0.9 / -2.1 / -5.0 ps, 1 / 1 / 18 endpoints      short paths (m_axis_tready into
                                                                                 its flop, scan inputs of the
                                                                                 twiddle ports) that the global
                                                                                 routes' estimate passed
hold, shift, SS / TT / FF       -55.8 / -41.3 / -34.8 ps, 6 / 7 / 26 endpoints   apb_presetn into its synchronizer
                                                                                 and the synchronizer inputs
                                                                                 between the clocks; the flow
                                                                                 times the functional mode only
data slew, SS / TT / FF         28 / 8 / 33 pins, worst 0.354 ns (0.32)          operand shuffle input, scan
                                                                                 enables in the result shuffle
clock pin slew at TT            62 of 6,261 pins, worst 159.2 ps (60)            port registers hung from a
                                                                                 higher net across up to 80 um
port registers from the mean    73.5 / 53.9 ps at SS / TT (44.45), 2 of 541      two twiddle select registers
                                                                                 that the flow's structural
                                                                                 search does not reach
==============================  ===============================================  ================================

Setup slack is +10.7 ps at SS, +130.6 ps at TT and +172.8 ps at FF in the functional mode, and at least 4.76 ns
in shift mode. The mean clock arrival at the registers is 453 ps at SS (``apb_pclk`` 481 ps).

The project's own checks on ``6_final.odb`` with sign-off's SPEF: scan shift simulation PASS (16 chains of 391
or 392 flops, one lockup latch), utilization PASS (55.39%), Vt mix PASS (SLVT 0.49% of 53,652 cells), idle power
PASS (idle 5.21% and wait 9.61% of full load), clock tree FAIL (``u_twiddle_select_forward/twiddle[33]`` 72.9 ps
from the mean at SS, 53.3 ps at TT), which the pending key ``clock_tree`` lists.

Verdict: not signed off. Next: the shift mode's hold in the flow, and the routed ECO stage for the last
picoseconds; clock slew and port skew need the egress bank and the forward twiddle select near their ports, with
the push path's timing kept (R07).
