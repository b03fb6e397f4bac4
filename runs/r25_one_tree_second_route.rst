R25 One tree for both grades, second routed try
===============================================

R25 routes the development variant ``one_tree`` of commit adc13bb again on both grades, with the error interrupt
ECO on the 1.125 GHz layout, from the same placements as R24. The changes since R24:

* port register leaves fed in up to three rounds at 15 ps (review T1);
* the builder's 309 dummy loads removed before the groups are balanced;
* a chain step that the macros leave longer than 60 um driven by BUFx16f as a crossing;
* the ECO's clock round widening runs over the macros on M6 and M7;
* the variant's ECO repairing to 10 ps of setup and 7 ps of hold, and mending by odb the hold endpoints that
  ``repair_timing`` leaves.

The stages ran as one ``make -j 2 -k handoff report-route eco-handoff eco-report-route grade-handoff
grade-report-route VARIANT=one_tree THREADS=7`` after the two tree stages, in 3 h 01 min. Its largest process
was a detailed route at 23.7 GB; the grade's detailed route waited for the 1.125 GHz one.

==============================================  =====================  =====================
Stage (minutes)                                 1.125 GHz              1.2 GHz
==============================================  =====================  =====================
tree (run on its own, seven threads each)       46                     44
global route with repair                        37                     36
detailed route                                  44                     43
routed ECO (clock round, both modes)            45                     37
error interrupt ECO, apply and repair           11 and 34              n/a
==============================================  =====================  =====================

Tree and global route
---------------------

The tree stage put every port register group within 14.9 ps of the mean on the estimate, on both grades, with
18 and 35 delay buffers ahead of early groups. The group means after the balance lay between 374.5 and 387.3 ps at SS
on the 1.125 GHz tree, against 393.9 to 420.1 ps on R24's (review T4). Global route had no overflow on either
layout. It inserted 734 and 784 hold cells and left setup at +3.9 and +2.6 ps at SS, and hold at +13.6 and
+7.5 ps at FF (1.125 GHz, grade).

Sign-off
--------

``make signoff-released``, ``make signoff-eco`` and ``make grade-signoff`` with ``VARIANT=one_tree``, after the
views were copied to ``views/one_tree/``:

* grade: "SIGNOFF PASS circle_lde_1200mhz: 32 passed; not applicable: antenna, levels".
* 1.125 GHz: "SIGNOFF FAIL circle_lde (not signed off): 28 passed; failed: routing, faults, record".
* ECO: "SIGNOFF FAIL circle_lde_eco_error_irq (not signed off): 29 passed; failed: routing, record".

The misses are these:

* routing: on both 1.125 GHz layouts, three Lef58EolKeepOut markers and one Lef58SpacingEndOfLine marker on M4
  at (67.04, 121.44) um, between ``clock_tap_5_net`` and ``net6199``. The ECO's marker rounds found them. They
  routed ``net6199`` again twice among the held wires, the clock net among them, and it came back to the same
  place each time; the rounds then ended on the repeat.
* faults: the ``clock_leaf_slow_buffer`` fault's command fails without the fault, since ``clock_tree.py`` fails
  on the clean layout (slew, below).
* record: the new tree changes the recorded cell area, power and wire length. A release records them again.

==========================================  ======================  ======================  ======================
Figure (SS unless named)                    1.125 GHz               error interrupt ECO     1.2 GHz
==========================================  ======================  ======================  ======================
func setup SS / TT / FF (ps)                +13.0 / +150.8 / +215.4 +13.0 / +137.1 / +186.6 +10.5 / +94.6 / +142.0
func hold SS / TT / FF (ps)                 +5.5 / +7.5 / +7.2      +19.1 / +15.1 / +7.3    +7.2 / +14.6 / +6.4
shift hold SS / TT / FF (ps)                +5.5 / +7.5 / +7.2      +7.4 / +11.0 / +7.3     +7.2 / +14.6 / +6.4
mean ``core_clk`` register arrival          378.3 ps                378.2 ps                380.0 ps
register spread (min to max)                94.7 (334.8, 429.5)     94.6                    108.6 (344.4, 452.9)
port registers from the mean                25.8 ps                 25.9 ps                 24.0 ps
tree pin slew at TT                         66.3 ps                 within 60 ps            71.9 ps (9 pins over)
hold cells named ``hold*``                  1,555, 158.7 um2        1,558, 159.0 um2        1,568, 160.0 um2
standard-cell area (sign-off)               7,353.4 um2             7,357.3 um2             7,370.2 um2
utilization                                 55.30%                  55.31%                  55.34%
SLVT share of cells                         0.12%                   n/r                     0.16%
static IR drop (sign-off)                   0.81%, 5.67 mV          n/r                     0.84%, 5.89 mV
busy-window standard-cell power at TT       33.21 mW                n/r                     35.39 mW
idle and waiting shares                     4.67%, 9.15%            n/r                     4.64%, 9.33%
sign-off's workload power                   64.81 mW                64.73 mW                66.78 mW
==========================================  ======================  ======================  ======================

The clock figures come from ``clock_tree.py`` on sign-off's parasitics. Setup and hold are the worst slacks of
sign-off's own timing reports. The hold cells are counted by name in ``6_final.odb``. The power figures are
``idle_power.py``'s, from the checks that ran after sign-off. The ECO added 38 cells and removed, resized and
moved none ("added cells: 38, removed: 0, resized: 0, moved: 0"), within its goals.

Power by role
-------------

``idle_power.py --breakdown`` at TT on sign-off's parasitics, busy window, in mW. The "before" columns are
release 1.2's 1.125 GHz layout (R15) and release 1.5's grade (R23), measured the same way in this session. The
hold cells are not a role of their own there: they are in "other logic".

===========================================  ==========  ==========  ==========  ==========
Role (busy window, mW at TT)                 R15         R25         R23 grade   R25 grade
===========================================  ==========  ==========  ==========  ==========
clock tree: root buffers, gates, buffers     6.357       5.200       6.471       5.461
behind the gates (both clocks)
registers                                    10.490      10.525      11.240      11.244
input port buffers                           0.565       0.174       0.184       0.187
other logic, hold cells included             18.033      17.313      18.574      18.496
standard cells                               35.445      33.212      36.469      35.388
===========================================  ==========  ==========  ==========  ==========

On the 1.125 GHz layout the tree has 674 buffers where R15's had 1,111, and the input port buffers are 1,233
where R15 had 2,684, most of which were hold buffers between the stream inputs and the first logic.

Tree slew
---------

Both layouts miss the 60 ps bar on nets that the port register feed made. Its first chain buffer is meant to
stand beside the source net's driver, but ``free_point`` planned it against both ends of the chain. Where the
driver stood inside a macro block's halo box, the buffer was pushed to the far side of the block, towards the
target:

* ``clknet_2_3_0_datapath_clk`` (driver at x = 96.6 um) ran 82.7 um across the middle column to
  ``clock_reach_222``, beside four loads near the driver. It read 76.4 ps at TT before the clock round and
  66.3 ps after.
* ``clknet_3_5__leaf_egress_clk`` (driver at (140.1, 226.5) um) drove eight feed buffers stacked 39 um away at
  the east edge. On the grade it read 53.8 ps before the clock round and 71.9 ps after. The round's double
  spacing, in guides widened only where they ran over the macros, made it longer.

The error interrupt ECO's own clock round routed ``clknet_2_3_0_datapath_clk`` once more, and its layout's tree
pins all read within 60 ps at TT.

Fixes after R25
---------------

Both fixes were tried on R25's inputs. Neither has been routed.

* The chain's first buffer goes to the free point nearest the driver alone. On R25's 1.125 GHz placement, the tree
  stage then left no clock net with more than one load over 60 um from its driver, where R25's tree had two
  (``clknet_2_3_0_datapath_clk``, 82.7 um, five loads; ``clknet_2_1_0_datapath_clk``, 69.3 um, six loads). The
  port register groups stayed within 14.9 ps of the mean. Single-load clock nets over 60 um went from 14 to 24: the ten new ones are feed
  chain steps, which the chain rule drives with BUFx16f.
* A marker round that finds the markers of the round before it routes every net of those markers again, once,
  the held clock nets included, before the rounds end. The router checks no end-of-line rule on a held wire's
  edge. Tried on a copy of R25's routed 1.125 GHz database with ``net6199`` as the ECO's routed net: the first
  round found the four markers and routed ``net6199`` alone, the second found them again and routed it with
  ``clock_tap_5_net`` (FLW-0987), and the third found no marker on either net (a scratch make target that calls
  the rounds; sign-off was not run on the result, and the clock net's slew after it was not read).

What failed or went unchecked
-----------------------------

* ``make update-views VARIANT=one_tree`` copied the variant's views into ``views/``, over release 1.5's. Its
  recipe names ``views`` where it should name the variant's folder. The copies were restored from the commit, and
  the variant's views were copied to ``views/one_tree/`` by the same ``cp`` with that folder. The recipe is an
  input of the released hand-off stage, so its fix waits for the release commit.
* A first test of the marker round's fix was stopped by the kernel's out-of-memory killer. Its checker ran beside
  two sign-off runs and was the process killed. The test ran again once they had finished.
* The grade's forward select ``word_lane`` registers come 50.5 to 51.3 ps after ``twiddle[55]`` (413.6 to
  414.4 ps against 363.1 ps, midway latency at SS on the flow's extraction, ``make grade-classes VARIANT=one_tree``,
  ``register_clock.tsv``), against 206 ps on R23 and the target's 41.65 ps: missed. The forward select's twiddle
  registers themselves spread from 358.2 to 437.7 ps.
* The tree stage's slew estimate (M6 RC) read 42 ps or less on ``clknet_2_3_0_datapath_clk``, which was routed at
  76.4 ps. Long nets over the macros are under-read, so the estimate alone does not judge them.
* Review findings T2 (detour) and T4 (the group balance's overshoot) stay open.

The picture ``runs/r25_one_tree_route.png`` is R25's 1.125 GHz layout, drawn by ``flow/lib/route_picture.tcl``.
