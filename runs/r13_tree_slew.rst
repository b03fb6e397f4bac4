R13 Clock tree by estimated slew, chains from the root, and the build that follows
====================================================================================

R12, the release build, left one class of the specification's open and the project's clock tree check failing:
43 of 541 port registers more than 44.45 ps from the mean clock arrival at FF (53.8 ps at worst), and 41 tree pins
over 60 ps of slew at TT (117.0 ps at worst). R13 reads their causes on R12's layout, changes the tree step
(``flow/circle_lde/repair_after_tree.tcl``) and builds again from the tree.

Causes read on R12
------------------

* **Slew is the wire's, not the driver's.** ``clknet_3_0__leaf_egress_clk`` has 27 ps at its BUFx12f's output
  and 99 ps at ten leaf buffers 35 um away; ``clknet_1_1__leaf_table_write_clk`` 40 ps and 89 ps, over 21 fF of
  wire (extracted at TT). The nine chains fed from ``clock_reach_14_net`` began 70 um from its driver, so that
  net carried 70 um of wire to nine pins: 117 ps. A 60 um reach per net does not bound it.
* **The estimate can find them.** The placement estimate with the clock wires' M5 RC (``set_wire_rc -clock
  -layer M5``), read on R12's routed placement at TT, came within a ratio of 0.76 to 1.39 of the extracted slew
  at the tree pins over 50 ps; every pin over 60 ps extracted is over 45 ps estimated. The flow's session has the
  slow and fast corners only, so the TT slew is taken from the slow one: the driver's own slew over 1.4 (TT
  against SS on R12's tree buffers) and the wire's part as it is. On that figure a bar of 42 ps catches all 41.
* **The estimate had been read before the legalizer moved the chains.** Chain buffers planned on the straight line
  across a macro were moved up to 40 um by the detailed placement after the tree, to the edge of the macro's halo,
  after the balance and the port register search had read their estimates. Placed at the macros' edges before any
  estimate, the egress group's mean came 54 ps later than estimated on R12 (try t9 below): the egress port
  registers, balanced on the estimate, were late on the layout.
* **The egress gate's path zigzagged.** On try t9 the path from the root buffer to the egress gate went through
  eight buffers over 137 um: the reach pass's chains and the slew pass's taps were added to the root net in turns,
  one of them a repeater beside a single load. Every other group was then delayed to match the egress group.

Fixes
-----

* Slew pass: every tree net whose worst load is over 42 ps (the TT figure above) gets a buffer at the centroid of
  each cluster of its loads beyond 10 um of the driver (clusters of at most 20 um; a single far load gets a
  repeater halfway), after the trunk, after the branch balance, and after the tree is legalized, up to three
  rounds.
* New buffers never land on a macro or its halo: each moves to the side that keeps its longer wire shortest.
  Chains are planned buffer by buffer from where the one before landed.
* Chains to late port leaves start beside their source's driver, so the source net gains one pin and no wire.
  An early leaf counts a quarter of its offset in the search (delay buffers correct it later), a late one its whole
  offset; a leaf still over 15 ps late after all feeds is fed again from higher up.
* Trunk in equal steps along its path from the port to the anchor; each group head farther than 20 um from the
  root gets a chain of its own that starts beside the root buffer; a reach chain to a single load ends on the
  repeater before it.
* Group balance adds three quarters of the steps that fit below the target at a time and measures the mean step
  again; the first buffer's step alone had left the ungated registers 30 ps past the target.
* The project's clock check propagates the clocks before its placement estimate: with ideal clocks the estimate
  left the clock nets without wires, and every tree pin read the driver's slew alone (its routed figures come
  from the SPEF and were not affected).

Tries
-----

Each try ran ``make do-cts`` on R12's placement in a scratch folder; the figures are the tree step's own log and
the project's clock check on the try's tree database with placement estimates (``signoff/scripts/clock_tree.py``
without ``--spef``, clock wires at M5's RC). R12's own tree is read the same way for comparison.

====================================  ========  ========  ====================  ==========  ==========
Try                                   Balanced  Mean at   Port registers from   Worst tree  Hold
                                      to (SS)   SS        the mean, SS/TT/FF    pin, TT     buffers
                                                                                            after tree
====================================  ========  ========  ====================  ==========  ==========
R12's tree                            456.1 ps  465.4 ps  47.0 / 48.9 / 51.7    103.6 ps    1,751
t7: slew pass, feeds from beside      462.6 ps  471.1 ps  47.9 / 43.5 / 41.5    62.9 ps     52
their source
t9: and new buffers off the macros    516.8 ps  530.3 ps  38.4 / 38.9 / 39.6    53.2 ps     394
t11: and chains from the root, trunk  483.6 ps  490.9 ps  66.4 / 55.5 / 52.4    51.9 ps     234
in equal steps
R13: and row halos as obstacles,      505.0 ps  495.8 ps  28.9 / 20.9 / 22.2    48.6 ps     418
legalized before the balance,
balance from below, ungated leaves
====================================  ========  ========  ====================  ==========  ==========

t7 met the slew bar on its estimate but not once legalized: the legalizer moved chain buffers off the macros by up
to 40 um after the estimates were read, and the egress port registers came out as late as on R12. t9 placed new
buffers off the macros first; the egress group, now estimated where it would stand, was the latest by 50 ps, and
every other group was delayed to it. t11 cut the egress gate's path from the root from eight buffers to four and
the balance target by 33 ps, but the balance overshot the ungated registers by 30 ps, their port leaves had no net
to be fed from, and the taps that the last slew pass added after the port register search moved port leaves by up
to 56 ps. t11 also showed detailed placement still moving new buffers 40 um in every round: cells placed in the
row halo beside a macro or in the gap between two macro columns. R13 counts each macro 2.5 um larger and merges
the columns, after which legalizing moved no cell more than 1.5 um. Five single-load nets whose wire crosses the
middle macro block stay over the 42 ps bar at 42.9 to 51.5 ps: a repeater cannot stand on the macros, and a tap
that a macro pushes back to either end is not added.

The build
---------

``make handoff report-route THREADS=8`` in the release clone of R12 (``git pull`` of commit 21757c9): synthesis,
floorplan, placement and scan stitch are R12's stages, whose inputs did not change; every stage from the tree
ran again. Stage times: tree with repair and shift-mode hold 41.4 min (the port register search took about 20 of
them), global route with repair 13.6, detailed route 37.3, routed ECO 41.5, finish and GDS 3.2, views 3.4, route
report 6.1.

* Tree: a trunk of 4 BUFx16f and 32 buffers in chains from the root to the group heads; 60 repeaters in 49 reach
  chains and 12 more after the taps; 32 taps and 6 stronger drivers in the slew passes; legalizing moved no tree
  cell more than 1.5 um. Groups balanced to 505.0 ps at SS (estimated; egress the latest), no branch moved; 18
  late port register leaves fed from higher up, 58 delay buffers at early ones (port leaves then between -14.9
  and +24.0 ps of the mean, estimated). Five single-load nets and one leaf net stayed over the slew bar at 42.9
  to 51.5 ps, estimated. 418 hold buffers after the tree and 110 in shift mode (R12: 1,751 and 101).
* Global route: 1,315 hold buffers (R12: 475); setup +8.0 ps at SS and hold +9.1 ps at FF (flow's estimate), no
  overflow.
* Detailed route: 0 violations, 37 min.
* ECO: the functional pass found setup +23.8 ps at SS, hold -12.5 ps at FF (7 endpoints) and 52 / 46 / 87 slew
  violations at SS / TT / FF in its own extraction; it added 43 cells and routed 34 nets and 106 beside them in
  446 s with 0 violations (setup +23.7 ps at SS, hold +5.1 ps at FF after). Five marker rounds found 10, 2, 1, 1
  and 1 markers; the last three were the same one, between ``u_result_shuffle/net6422`` and ``net6427``. The shift
  pass found hold at -1.8 ps at SS on one endpoint, added 2 cells, and its marker round found none.

Sign-off
--------

The whole sign-off run from the project's root with ``--record``, the build folder linked to the clone's, with
``signoff/pending`` brought to R13 after a ``--only clocks`` run had shown the port register rows stale. Its
groups as they printed: lock, rebuilt, placement, size, structure, design, grid, macros, bench, crossings,
coverage, electrical, parasitics, slack, corners, equiv, LVS, power, gatesim, clocks, constrained, exceptions,
sdc, IR, goals and mutants passed (29 of 30 and 19 of 20 caught; lines 100%, branches 98.4%); it printed

    SIGNOFF FAIL circle_lde (not signed off): 27 passed; failed: routing, drc, faults; not applicable: frozen, antenna, levels, record

Faults: 5 of 7 passed. The clock tree check's fault cannot be judged while the check fails without it (pending).
The idle power check's fault errored because its clean run was ended from outside: a process-name kill meant for
a stray own-check run also ended the fault's copy of ``check-idle-power``. That is this run's fault, not the
check's. The faults group run again on its own (``signoff run --only faults``) printed "OPEN faults 6 of 7 items
passed": the idle power fault turns its check from pass to fail, and only the clock tree check's fault stays open
under its pending row. DRC and routing failed:

* routing: 9 router markers, on M2 one corner spacing between ``g_unit[3].u_butterfly/net7575`` and ``net7487``,
  on M4 six end-of-line keep-out and two end-of-line spacing markers, most between
  ``g_unit[2].u_butterfly/_01866_`` and ``_02192_`` at (84.1, 181.3) um;
* DRC: 4 markers of M4.S.2 (40 nm) at the same places.

These lie where the routed ECO's wires meet others. Its marker rounds reroute only the nets of markers that touch a
net the ECO routed; five rounds left one such marker each time on the same two nets, and the markers above were not
among those it counted.

========================================  ===========================================================
Figure (sign-off, extracted)              R13 (R12)
========================================  ===========================================================
setup, func, SS / TT / FF                 +23.7 / +141.0 / +174.7 ps (+7.7 / +132.9 / +184.0)
hold, func, SS / TT / FF                  +7.1 / +9.1 / +5.1 ps (+13.0 / +11.5 / +5.4)
hold, shift, SS / TT / FF                 +6.0 / +9.1 / +5.1 ps (+12.8 / +11.5 / +5.4)
port registers from the mean              39.8 / 37.8 / 37.8 ps, 0 of 541 over 44.45 (44.5 / 49.4 / 53.8)
clock pin slew at TT                      27.0 ps at the worst register or macro pin (47.4)
mean core_clk arrival, SS / TT / FF       480.6 / 364.4 / 298.2 ps (466.4 / 350.4 / 285.1)
core_clk spread at SS, registers          429.3 to 634.3 ps (423.5 to 542.5)
router and deck markers                   9 and 4 (0 and 0)
power at TT, clock                        67.1 mW, 5.7 mW (66.1, 5.1)
IR drop                                   0.79%, 5.53 mV (0.73%, 5.12 mV)
mutants                                   29 of 30, 19 of 20 (the same)
cells, utilization                        55,561, 55.79% (54,634, 55.59%)
========================================  ===========================================================

The project's own checks on R13: scan shift PASS (16 chains, 6,260 flops), four-state reset simulation PASS, view
check PASS (largest difference 0.69 ps), utilization PASS (55.79%), Vt mix PASS (SLVT 0.34%), idle power PASS (idle
7.36% and wait 11.66% of busy; R12 6.03% and 10.45%, the tree's added buffers), and the clock tree
check FAIL on 2 of 7,054 tree pins over 60 ps of slew at TT: ``clock_reach_100/A`` at 95.3 ps and
``clock_reach_146/A`` at 68.6 ps (R12: 41 pins, 117.0 ps); its port registers are within 39.8 ps.
``clock_reach_100`` is a reach chain's repeater that stands 82 um east of its driver
(``clkbuf_1_1__f_table_write_clk``), across the middle macro block, where no repeater can stand; its wire is routed
around the block, and the 104 registers it clocks (``u_port_twiddle_fwd1`` among them) arrive up to 154 ps after
the mean at SS, which widens the spread above.

What is left
------------

* The chains whose wire crosses the middle macro block need a path around it, with repeaters along the channel,
  rather than a straight line whose repeaters the macros push to either side.
* The routed ECO's marker rounds should take every marker near a net the ECO routed or moved, not only those that
  name one, or end with a full check of the router's and the deck's rules.
