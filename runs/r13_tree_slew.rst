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
