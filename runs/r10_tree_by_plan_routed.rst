R10 Tree by plan, repair before routing and the routed ECO, taken to sign-off
==============================================================================

R10 is the flow of commit 5965308 through detailed routing, on the RTL of commit 3158098 and R08's placement
and scan stitch (synthesis through scan were checked and kept by their stamps), run with
``make route THREADS=8``. The ECO of commit 84b78e0 followed; its second functional pass failed, so its shift
pass's database was copied to ``5_4_eco.odb`` by hand, which the Makefile has done itself since, and
``make -o eco handoff report-route THREADS=8`` finished the layout. It carries the tree of R09's last try with its branch balance
working, the shift-mode hold step after the tree, hold mended where ``repair_timing`` stops, setup repaired once
more after the hold buffers at global route, and the routed ECO in the chain to finish.

Tree
----

The builder's four cells above the group heads gave way to a trunk of two BUFx16f from the clock port to a root
at (100.6, 129.3) um and a repeater to each of three far heads. Branch balance moved seven branches up a level
in three passes, and the groups were balanced to 402.0 ps at SS (``FLW-0965``, placement parasitics). All 541
port registers lay within 23.1 ps of the mean after 31 delay buffers on early leaves, and hold repair after the
tree needed 463 buffers, against 577 in R08, with nothing left for ``mend_hold``. Shift mode's own hold step added
122 buffers and left shift hold at +22.1 / +15.0 ps at SS / FF.

The routed tree, traced at SS on the flow's SPEF from the port (ps at each pin):

=====================================  ======  =====================================================
Stretch                                R08     R10
=====================================  ======  =====================================================
port to the root buffer's output       123     133 (two BUFx16f, 90 um apart, on the routed layers)
root to the datapath gate              133     99 (three delay buffers that balance the groups)
datapath gate and its tree             241     204 (ICGx4, six stages)
a datapath register                    497     437
=====================================  ======  =====================================================

=====================================  ==============================  ==============================
Mean register arrival (flow's report)  R08                             R10
=====================================  ==============================  ==============================
core_clk at SS / FF                    453.0 / 275.5 ps                408.4 / 260.3 ps
core_clk spread at SS (min to max)     396.6 to 597.0 ps               323.4 to 506.9 ps
port registers from the mean, SS / FF  72.9 / 41.6 ps                  18.3 / 28.9 ps
=====================================  ==============================  ==============================

Repairs and ECO
---------------

==================================  =================================================================
Step                                R10
==================================  =================================================================
tree (621 s)                        463 hold buffers, 185 buffers for slew, 46 cells resized
shift hold (in the tree stage)      122 hold buffers
global route (850 s)                319 hold buffers, 80 buffers, 31 cells resized; setup +6.1 ps
                                    at SS, hold -2.3 ps at FF on the global routes
detailed route (1,945 s)            0 violations, 524.1 mm, 571,972 vias, 23.9 GB peak
ECO, functional pass                229 cells added, 190 nets rerouted and 478 beside the new cells,
                                    detailed route 595 s with 0 violations
ECO, shift pass                     nothing to repair (shift hold +29.5 / +22.6 / +5.1 ps)
ECO, second functional pass         5 cells; its detailed route left one M2 short between two result
                                    shuffle nets and was dropped, as the Makefile now does
==================================  =================================================================

The ECO's own extraction read, before and after its functional pass: setup +12.5 / +148.0 / +193.9 ps to
+22.2 / +147.1 / +193.4 ps, hold +1.0 / -7.4 / -22.2 ps (0 / 2 / 56 endpoints) to +6.3 / +6.6 / +2.0 ps at
SS / TT / FF, and slew from 68 / 22 / 23 pins to 1 at SS.

Sign-off
--------

The whole run, ``make signoff-run SIGNOFF_FLAGS=--record``, reached its verdict in one process in 21 min 57 s:

    SIGNOFF FAIL circle_lde (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, faults;
    open: electrical; not applicable: frozen, antenna, levels, record

========================================  ===============================  ===============================
Figure (sign-off, extracted)              R08                              R10
========================================  ===============================  ===============================
setup, func, SS / TT / FF                 +10.7 / +130.6 / +172.8 ps       +22.8 / +147.1 / +193.3 ps
hold, func, SS / TT / FF                  -0.9 / -2.1 / -5.0 ps            +6.3 / +6.6 / +2.0 ps
hold, shift, SS / TT / FF                 -55.8 / -41.3 / -34.8 ps         +6.3 / +6.6 / +2.0 ps
port registers from the mean              73.5 ps at SS, 2 over            28.9 ps at FF, none over
clock pin slew at TT                      62 pins over, worst 159.2 ps     none over
data slew                                 28 / 8 / 33 pins over            1 pin at SS, 0.329 ns
mean core_clk arrival (clock_latency)     453 ps                           408 ps
power at TT on the workload               65.6 mW                          66.0 mW (clock 4.9 mW)
IR drop                                   0.72%                            0.77% (5.36 mV)
cells, cell area                          53,652, 7,391.7 um2              55,158, 7,528.4 um2
========================================  ===============================  ===============================

Slack and clocks failed only on their pending rows, under which nothing failed any more. Routing, DRC and LVS
failed on the dropped patches: 22,015 M2 and 1,475 M3 minimum-area markers, 3,538 M3 and 539 M2 corner-spacing
markers in the router's rules, 26,490 V1 enclosure and 1,951 M3 corner-spacing markers from the deck, and three
M2 wires of the database missing from the GDS. The note that sign-off printed named the cause: "no wire has a
patch: extract_parasitics drops them, so write the database and the DEF before it". R08's layout, routed without
the ECO, had none of them. Faults caught 6 of 7; the clock tree check's fault could not be judged because the
check misses R10 on its own. The project's own checks on R10: scan shift PASS once the ICGx4 model was added,
view check PASS (1 ps), utilization PASS (55.70%), Vt mix PASS (SLVT 0.34%), clock tree FAIL on tree pin slew.

Found after the run
-------------------

The leaf split of the tree step (``split_far_leaves``) takes every buffer whose loads are all registers for a
leaf, so 464 of its 468 sibling buffers went onto data nets, among them scan enables, and their new nets were
typed CLOCK. Repair then leaves those nets alone, which is where the one slew miss sits
(``u_operand_shuffle/place5851_reach``). The fix is to split only nets that the clock reaches; it changes the
tree and has not been run, so R10's flow keeps the step as it ran. The east branch of the egress tree, moved up a
level by the branch balance, drives its leaves over a long wire: ``clkbuf_leaf_59_egress_clk/A`` sees 197 ps of
slew at TT, and 82 tree pins are over 60 ps.

The scan shift check needed a model of ICGx4, which the tree now uses for the gates of large trees; it was added
to ``tb/models`` after the first try stopped with "no simulation model of ICGx4_ASAP7_75t_L".
